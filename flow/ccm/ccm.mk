# ccm top and the partition's hand-off views

.PHONY: views ccm-synth ccm-floorplan ccm-gplace ccm-place ccm-cts ccm-groute ccm-route ccm-eco ccm-final ccm-gds ccm-check \
  ccm-early ccm-clean ccm_group-views

views: $(LEVEL)-views

TOP_BUILD ?= build/ccm
TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_SDC := constraints/ccm.func.sdc
TOP_TCL := flow/ccm/setup.tcl
TOP_OPENROAD := openroad -exit -no_init -threads 4

# Partition views
# Written from the partition's final database when it exists, else from its placed one.
# Set GROUP_VIEWS and VIEW_SOURCE to write and use views of an earlier stage in a folder of their own.
GROUP_VIEWS ?= $(GROUP_BUILD)/views
VIEW_SOURCE ?= $(firstword $(wildcard $(GROUP_BUILD)/6_final.odb) $(GROUP_BUILD)/3_place.odb)
VIEW_FILES := $(GROUP_VIEWS)/ccm_group.lef $(GROUP_VIEWS)/ccm_group_SS.lib $(GROUP_VIEWS)/ccm_group_TT.lib \
  $(GROUP_VIEWS)/ccm_group_FF.lib

TOP_ENV := BUILD_DIR=$(CURDIR)/$(TOP_BUILD) SDC_FILE=$(CURDIR)/$(TOP_SDC) THREADS=4 \
  GROUP_LEF=$(CURDIR)/$(GROUP_VIEWS)/ccm_group.lef GROUP_LIB_SLOW=$(CURDIR)/$(GROUP_VIEWS)/ccm_group_SS.lib \
  GROUP_LIB_FAST=$(CURDIR)/$(GROUP_VIEWS)/ccm_group_FF.lib

ccm_group-views: $(VIEW_FILES)

$(GROUP_VIEWS)/views.stamp: $(VIEW_SOURCE) FORCE
	$(call stamp,$(VIEW_SOURCE) $(wildcard $(basename $(VIEW_SOURCE))*.spef) flow/common/kit.tcl flow/ccm_group/views.tcl)

# One openroad session for each corner
$(VIEW_FILES) &: $(GROUP_VIEWS)/views.stamp
	@rm -f $(GROUP_VIEWS)/ccm_group*
	for corner in SS TT FF; do \
	  CORNER=$$corner VIEW_SOURCE=$(CURDIR)/$(VIEW_SOURCE) VIEW_DIR=$(CURDIR)/$(GROUP_VIEWS) THREADS=4 \
	    $(TOP_OPENROAD) flow/ccm_group/views.tcl > $(GROUP_VIEWS)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(GROUP_VIEWS)/logs/views_$$corner.log; exit 1; }; \
	  echo "views: ccm_group_$$corner.lib"; \
	done
	@test -s $(GROUP_VIEWS)/ccm_group.lef

# Top stages
ccm-synth: $(TOP_BUILD)/1_synth.v
ccm-floorplan: $(TOP_BUILD)/2_floorplan.odb
ccm-gplace: $(TOP_BUILD)/3_1_gplace.odb
ccm-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/synth.stamp: $(GROUP_VIEWS)/ccm_group_SS.lib FORCE
	$(call stamp,$(TOP_RTL) $(GROUP_VIEWS)/ccm_group_SS.lib flow/common/kit.tcl flow/ccm/synth.tcl)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	$(TOP_ENV) RTL_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL))" \
	  yosys -c flow/ccm/synth.tcl -l $(TOP_BUILD)/logs/1_synth.log > /dev/null
	@grep -A2 "Chip area" $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v $(VIEW_FILES) FORCE
	$(call stamp,$(TOP_BUILD)/1_synth.v $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/floorplan.tcl flow/ccm/pdn.tcl)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/ccm/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log | \
	  { grep -E "^(floorplan|scan|supply|constraints):|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/gplace.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_floorplan.odb $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/global_place.tcl)

$(TOP_BUILD)/3_1_gplace.odb: $(TOP_BUILD)/gplace.stamp
	@rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/ccm/global_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_1_gplace.log | \
	  { grep -E "^(scan|supply|constraints):|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/3_1_gplace.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_1_gplace.odb $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/place.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@rm -f $@
	$(TOP_ENV) $(TOP_OPENROAD) flow/ccm/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^Design area|ERROR" || true; }
	@test -s $@

# Back end of the top
# Six threads, because detailed routing is most of the run. The GDS takes the partition's own GDS when
# it exists, and keeps the partition as its abstract otherwise.
TOP_BACK_END := openroad -exit -no_init -threads 6
GROUP_GDS ?= $(wildcard $(GROUP_BUILD)/6_final.gds)
PYTHON_EXE ?= python3

ccm-cts: $(TOP_BUILD)/4_cts.odb
ccm-groute: $(TOP_BUILD)/5_1_groute.odb
ccm-route: $(TOP_BUILD)/5_route.odb
ccm-eco: $(TOP_BUILD)/5_2_eco.odb
ccm-final: $(TOP_BUILD)/6_final.odb
ccm-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_place.odb $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/cts.tcl)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_cts.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^(cts|keep|4_1_cts_tree|4_cts):|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/groute.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_cts.odb $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/global_route.tcl)

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/groute.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/global_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_groute.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^(clock|keep|5_1_groute[a-z_]*):|^Total |ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_1_groute.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_1_groute.odb $(COMMON_TCL) $(TOP_TCL) flow/ccm/route.tcl)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_route.log | \
	  { grep -E "^route:|ERROR" || true; }
	@test -s $@

# Balance the register tree and mend setup and hold by threshold swaps, decided on the extracted wires
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_route.odb $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/eco.tcl \
	  flow/common/eco.tcl flow/common/apply_swaps.tcl)

$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/eco.stamp
	@rm -f $@ $(TOP_BUILD)/5_2_eco_swaps.txt
	$(TOP_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_eco.log | \
	  { grep -E "^(clock|core_clk|mac_clk_0|cells) |^5_2_eco[a-z_]*:|ERROR" || true; }
	$(call apply_swaps,$(TOP_BUILD))

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_2_eco.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_2_eco.odb $(VIEW_FILES) $(TOP_SDC) $(COMMON_TCL) $(TOP_TCL) flow/ccm/final.tcl)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.stamp
	@rm -f $@
	$(TOP_ENV) THREADS=6 $(TOP_BACK_END) flow/ccm/final.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_final.log | \
	  { grep -E "^(clock|core_clk|mac_clk_[0-7]|cells) |^6_final:|ERROR" || true; }
	@test -s $@

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_final.def $(GROUP_VIEWS)/ccm_group.lef $(GROUP_GDS) flow/ccm/gds.py)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp
	@rm -f $@
	$(TOP_ENV) GROUP_GDS=$(if $(GROUP_GDS),$(CURDIR)/$(GROUP_GDS)) $(PYTHON_EXE) flow/ccm/gds.py 2>&1 | \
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
