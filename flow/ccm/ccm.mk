# ccm top and the partition's hand-off views

.PHONY: views ccm-synth ccm-floorplan ccm-gplace ccm-place ccm-cts ccm-groute ccm-route ccm-eco ccm-final ccm-gds ccm-check \
  ccm-early ccm-clean ccm_group-views ccm-rc-correlation

views: $(LEVEL)-views

TOP_BUILD ?= build/ccm
TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_SDC := constraints/ccm.func.sdc
TOP_TCL := flow/ccm/setup.tcl
TOP_OPENROAD := openroad -exit -no_init -threads 4

# Partition views
# Every stage of the top reads the views of the partition's final database. Built on the views of its
# global-route database instead, the top repaired its shift hold against a partition that the final
# database does not match, and missed it by 22 ps at SS (signoff-top-6). EARLY_VIEWS and EARLY_SOURCE
# still let a run start the top from another stage: CI starts it from the partition's global placement.
GROUP_VIEWS ?= $(GROUP_BUILD)/views
VIEW_SOURCE ?= $(GROUP_BUILD)/6_final.odb
EARLY_VIEWS ?= $(GROUP_VIEWS)
EARLY_SOURCE ?= $(VIEW_SOURCE)
view_files = $(1)/ccm_group.lef $(1)/ccm_group_SS.lib $(1)/ccm_group_TT.lib $(1)/ccm_group_FF.lib
view_env = GROUP_LEF=$(CURDIR)/$(1)/ccm_group.lef GROUP_LIB_SLOW=$(CURDIR)/$(1)/ccm_group_SS.lib \
  GROUP_LIB_FAST=$(CURDIR)/$(1)/ccm_group_FF.lib
VIEW_FILES := $(call view_files,$(GROUP_VIEWS))
EARLY_FILES := $(call view_files,$(EARLY_VIEWS))

TOP_ENV := BUILD_DIR=$(CURDIR)/$(TOP_BUILD) SDC_FILE=$(CURDIR)/$(TOP_SDC) THREADS=4 $(call view_env,$(EARLY_VIEWS))
FINAL_ENV := BUILD_DIR=$(CURDIR)/$(TOP_BUILD) SDC_FILE=$(CURDIR)/$(TOP_SDC) THREADS=4 $(call view_env,$(GROUP_VIEWS))

ccm_group-views: $(VIEW_FILES)

# One openroad session for each corner
define view_rules
$(1)/views.stamp: $(2) FORCE
	$$(call stamp,$(2) $$(wildcard $$(basename $(2))*.spef) flow/common/kit.tcl flow/common/view_budgets.tcl flow/common/view_early.tcl flow/ccm_group/views.tcl \
	  constraints/ccm_group.func.sdc)

$(call view_files,$(1)) &: $(1)/views.stamp
	@rm -f $(1)/ccm_group*
	for corner in SS TT FF; do \
	  CORNER=$$$$corner VIEW_SOURCE=$(CURDIR)/$(2) VIEW_DIR=$(CURDIR)/$(1) THREADS=4 \
	    $$(TOP_OPENROAD) flow/ccm_group/views.tcl > $(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(1)/logs/views_$$$$corner.log; exit 1; }; \
	  echo "views: $(1)/ccm_group_$$$$corner.lib"; \
	done
	@test -s $(1)/ccm_group.lef
endef
$(eval $(call view_rules,$(GROUP_VIEWS),$(VIEW_SOURCE)))
ifneq ($(EARLY_VIEWS),$(GROUP_VIEWS))
$(eval $(call view_rules,$(EARLY_VIEWS),$(EARLY_SOURCE)))
endif

# Top stages
ccm-synth: $(TOP_BUILD)/1_synth.v
ccm-floorplan: $(TOP_BUILD)/2_floorplan.odb
ccm-gplace: $(TOP_BUILD)/3_1_gplace.odb
ccm-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/synth.stamp: $(EARLY_VIEWS)/ccm_group_SS.lib FORCE
	$(call stamp,$(TOP_RTL) $(EARLY_VIEWS)/ccm_group_SS.lib flow/common/kit.tcl flow/ccm/synth.tcl)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	$(TOP_ENV) RTL_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL))" \
	  yosys -c flow/ccm/synth.tcl -l $(TOP_BUILD)/logs/1_synth.log > /dev/null
	@grep -A2 "Chip area" $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v $(EARLY_FILES) FORCE
	$(call stamp,$(TOP_BUILD)/1_synth.v $(EARLY_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/floorplan.tcl flow/ccm/pdn.tcl)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/ccm/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log | \
	  { grep -E "^(floorplan|scan|supply|constraints):|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/gplace.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_floorplan.odb $(EARLY_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/global_place.tcl)

$(TOP_BUILD)/3_1_gplace.odb: $(TOP_BUILD)/gplace.stamp
	@rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/ccm/global_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_1_gplace.log | \
	  { grep -E "^(scan|supply|constraints):|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/3_1_gplace.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_1_gplace.odb $(EARLY_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/place.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/ccm/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^Design area|ERROR" || true; }
	@test -s $@

# Back end of the top
# Six threads beside the partition's sign-off runs, and twelve for detailed route, most of the run.
# The GDS takes the partition's own GDS.
TOP_BACK_END := openroad -exit -no_init -threads 6
TOP_ROUTE := openroad -exit -no_init -threads 12
GROUP_GDS ?= $(GROUP_BUILD)/6_final.gds
PYTHON_EXE ?= python3

ccm-cts: $(TOP_BUILD)/4_cts.odb
ccm-groute: $(TOP_BUILD)/5_1_groute.odb
ccm-route: $(TOP_BUILD)/5_route.odb
ccm-eco: $(TOP_BUILD)/5_2_eco.odb
ccm-final: $(TOP_BUILD)/6_final.odb
ccm-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_place.odb $(EARLY_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/cts.tcl)

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/cts.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_1_cts.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^(cts|keep|4_1_cts_tree|4_cts):|ERROR" || true; }
	@test -s $@

# Repair hold in shift mode
TOP_SHIFT_SDC := constraints/ccm.shift.sdc

$(TOP_BUILD)/cts_shift.stamp: $(TOP_BUILD)/4_1_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_1_cts.odb $(EARLY_FILES) $(TOP_SHIFT_SDC) $(COMMON_TCL) $(TOP_TCL) flow/common/shift.tcl \
	  flow/ccm/cts_shift.tcl)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts_shift.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=6 SHIFT_SDC_FILE=$(CURDIR)/$(TOP_SHIFT_SDC) $(TOP_BACK_END) flow/ccm/cts_shift.tcl 2>&1 | \
	  tee $(TOP_BUILD)/logs/4_cts.log | { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^(keep|4_cts_shift):|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/groute.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_cts.odb $(EARLY_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/global_route.tcl)

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/groute.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/global_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_groute.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^(clock|keep|5_1_groute[a-z_]*):|^Total |ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_1_groute.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_1_groute.odb $(COMMON_TCL) $(TOP_TCL) flow/ccm/route.tcl)

# The partition's sign-off runs, which share the machine with the top's earlier stages, end about when
# detailed route starts.
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=12 $(TOP_ROUTE) flow/ccm/route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_route.log | \
	  { grep -E "^route:|ERROR" || true; }
	@test -s $@

# Balance the register tree and mend setup and hold by threshold swaps, decided on the extracted wires
# A second session takes shift-mode hold on the same wires.
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb $(VIEW_FILES) FORCE
	$(call stamp,$(TOP_BUILD)/5_route.odb $(VIEW_FILES) $(TOP_SDC) $(TOP_SHIFT_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/eco.tcl \
	  flow/ccm/eco_shift.tcl flow/common/eco.tcl flow/common/shift.tcl flow/common/apply_swaps.tcl)

$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/eco.stamp
	@rm -f $@ $(TOP_BUILD)/5_2_eco_swaps.txt
	$(FINAL_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_eco.log | \
	  { grep -E "^(clock|core_clk|mac_clk_0|cells) |^5_2_eco[a-z_]*:|ERROR" || true; }
	$(FINAL_ENV) THREADS=6 SHIFT_SDC_FILE=$(CURDIR)/$(TOP_SHIFT_SDC) $(TOP_BACK_END) flow/ccm/eco_shift.tcl 2>&1 | \
	  tee $(TOP_BUILD)/logs/5_2_eco_shift.log | { grep -E "^(clock|core_clk|mac_clk_0|cells) |^5_2_eco_shift[a-z_]*:|ERROR" || true; }
	$(call apply_swaps,$(TOP_BUILD))

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_2_eco.odb $(VIEW_FILES) FORCE
	$(call stamp,$(TOP_BUILD)/5_2_eco.odb $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/final.tcl)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.stamp
	@rm -f $@
	$(FINAL_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/final.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_final.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^6_final:|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/6_final.odb $(GROUP_GDS) FORCE
	$(call stamp,$(TOP_BUILD)/6_final.def $(GROUP_VIEWS)/ccm_group.lef $(GROUP_GDS) flow/ccm/gds.py)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp
	@rm -f $@
	$(FINAL_ENV) GROUP_GDS=$(CURDIR)/$(GROUP_GDS) $(PYTHON_EXE) flow/ccm/gds.py 2>&1 | \
	  tee $(TOP_BUILD)/logs/6_gds.log | { grep -E "^gds:" || true; }
	@test -s $@

# Floorplan targets of the top, and its early sign-off
ccm-check: $(TOP_BUILD)/3_1_gplace.odb
	$(TOP_ENV) $(TOP_OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/check_top_floorplan.log | \
	  { grep -E "^check" || true; }

ccm-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/ccm.toml --early $(TOP_BUILD)/3_place.odb

ccm-clean:
	rm -rf $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/2_floorplan.* $(TOP_BUILD)/3_* $(TOP_BUILD)/4_* $(TOP_BUILD)/5_* \
	  $(TOP_BUILD)/6_* $(TOP_BUILD)/*.stamp $(TOP_BUILD)/reports \
	  $(TOP_BUILD)/logs

# Wire estimate against extraction on a routed top (see flow/ccm/setup.tcl, correlate_wire_rc)
RC_SOURCE ?= $(TOP_BUILD)/5_1_groute.odb
RC_SPEF ?= $(TOP_BUILD)/5_2_eco_before.spef
RC_SETTINGS ?= {1 1} {1 1.11} {1.35 1.11} {1.5 1.11}
ccm-rc-correlation:
	$(FINAL_ENV) RC_SOURCE=$(CURDIR)/$(RC_SOURCE) RC_SPEF=$(CURDIR)/$(RC_SPEF) RC_SETTINGS="$(RC_SETTINGS)" \
	  $(TOP_OPENROAD) flow/ccm/rc_correlation.tcl 2>&1 | tee $(TOP_BUILD)/logs/rc_correlation.log | { grep -E "^rc:|ERROR" || true; }
