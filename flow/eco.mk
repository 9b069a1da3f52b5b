# ccm_group kit-update ECO

.PHONY: ccm_group_eco ccm_group_eco-banned

FROZEN_ODB ?= $(GROUP_BUILD)/6_final.odb
ECO_BUILD ?= build/ccm_group_eco
ECO_THREADS ?= 4
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
ECO_ENV = FLOW_DIR=$(CURDIR)/flow THREADS=$(ECO_THREADS) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE)) \
  SDC_FILE=$(abspath $(GROUP_SDC)) FROZEN_ODB=$(abspath $(FROZEN_ODB)) ECO_BUILD=$(abspath $(ECO_BUILD))

# Take the kit update on the frozen database, then write the final views and the GDS
# The frozen build is only read: the swaps are applied to a copy written into the ECO folder.
ccm_group_eco: kit-update
	@test -s $(FROZEN_ODB) || { echo "eco: no frozen database $(FROZEN_ODB)"; exit 1; }
	@eco=$$(realpath -m $(ECO_BUILD)); \
	for frozen in $$(realpath -m $(GROUP_BUILD)) $$(realpath -m $$(dirname $(FROZEN_ODB))); do \
	  if [ "$$eco" = "$$frozen" ]; then echo "eco: ECO_BUILD $(ECO_BUILD) is the frozen build folder"; exit 1; fi; \
	done
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $(ECO_BUILD)/5_2_eco_swaps.txt $(ECO_BUILD)/5_2_eco.odb $(ECO_BUILD)/6_final.*

	@echo "eco: deciding the swaps on $(FROZEN_ODB) with the updated kit"
	$(ECO_ENV) $(ECO_OPENROAD) eco/ccm_group_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/5_2_eco.log | \
	  { grep -E "^(eco|5_2_eco[a-z_]*|supply|constraints):|ERROR" || true; }
	@test -f $(ECO_BUILD)/5_2_eco_swaps.txt

	@echo "eco: applying the swaps to an untouched copy of $(FROZEN_ODB)"
	ECO_SOURCE=$(abspath $(FROZEN_ODB)) ECO_SWAPS=$(abspath $(ECO_BUILD))/5_2_eco_swaps.txt \
	  ECO_TARGET=$(abspath $(ECO_BUILD))/5_2_eco.odb $(ECO_OPENROAD) flow/common/apply_swaps.tcl 2>&1 | \
	  tee $(ECO_BUILD)/logs/5_2_eco_swaps.log | { grep -E "^swaps:|ERROR" || true; }
	@test -s $(ECO_BUILD)/5_2_eco.odb

	@echo "eco: writing the final database, netlist and SPEF into $(ECO_BUILD)"
	$(ECO_ENV) ECO_KIT_DIR=$(abspath $(KIT_UPDATE)) BUILD_DIR=$(abspath $(ECO_BUILD)) $(ECO_OPENROAD) \
	  flow/ccm_group/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log | { grep -E "^(6_final|supply|constraints):|ERROR" || true; }
	@test -s $(ECO_BUILD)/6_final.odb && test -s $(ECO_BUILD)/6_final.def && test -s $(ECO_BUILD)/6_final.spef

	@echo "eco: streaming $(ECO_BUILD)/6_final.gds"
	$(PYTHON_EXE) flow/ccm_group/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --def $(ECO_BUILD)/6_final.def --top ccm_group --out $(ECO_BUILD)/6_final.gds --allow-empty "fakeregfile_64x64" \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(KIT_DIR)/lef/fakeregfile_64x64.lef \
	  --gds $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) 2>&1 | tee $(ECO_BUILD)/logs/6_final_gds.log
	@test -s $(ECO_BUILD)/6_final.gds
	@cat $(ECO_BUILD)/reports/5_2_eco_table.rpt

# Count banned instances in the ECO netlist
ccm_group_eco-banned:
	python3 scripts/count_banned.py $(ECO_BUILD)/6_final.v

# Views of the partition's ECO database
# The frozen views' rules serve, one openroad session for each corner. views.tcl reads the SPEF beside the
# database, which the ECO's final stage extracted with the updated rules.
.PHONY: ccm_group_eco-views
ECO_VIEWS ?= $(ECO_BUILD)/views
ECO_VIEW_FILES = $(call view_files,$(ECO_VIEWS))

ccm_group_eco-views: $(ECO_VIEW_FILES)

$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_BUILD)/6_final.odb))

# ccm kit-update ECO on the partition's ECO views
# The frozen top is only read. The swaps and buffers are decided on it with the updated kit, the swaps
# applied to an untouched copy, and the buffers placed and routed on that copy. The top's own final stage
# then extracts with the updated rules, and the GDS takes the partition's ECO layout.
.PHONY: ccm_eco ccm_eco-banned
FROZEN_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
TOP_ECO_BUILD ?= build/ccm_eco
GROUP_ECO_GDS ?= $(ECO_BUILD)/6_final.gds

# Hand the final stage its input under the name it reads from its build folder
TOP_ECO_SOURCE := 5_2_eco.odb

# Buffers that one pin may get, for hold or on its register's clock. Zero, the default, leaves the ECO to
# threshold swaps: the buffered ECO's detailed route of the whole top needs about 25 GB and has not yet
# run to its end, and the [frozen] table of signoff/ccm_eco.toml then needs the fill cells excepted.
ECO_BUFFER_LIMIT ?= 0
TOP_ECO_ENV = FLOW_DIR=$(CURDIR)/flow THREADS=$(ECO_THREADS) BUILD_DIR=$(abspath $(TOP_ECO_BUILD)) \
  SDC_FILE=$(abspath $(TOP_SDC)) FROZEN_ODB=$(abspath $(FROZEN_TOP_ODB)) ECO_KIT_DIR=$(abspath $(KIT_UPDATE)) \
  ECO_BUFFER_LIMIT=$(ECO_BUFFER_LIMIT) \
  GROUP_LEF=$(abspath $(ECO_VIEWS))/ccm_group.lef GROUP_LIB_SLOW=$(abspath $(ECO_VIEWS))/ccm_group_SS.lib \
  GROUP_LIB_FAST=$(abspath $(ECO_VIEWS))/ccm_group_FF.lib

ccm_eco: kit-update $(ECO_VIEW_FILES)
	@test -s $(FROZEN_TOP_ODB) || { echo "eco: no frozen database $(FROZEN_TOP_ODB)"; exit 1; }
	@test -s $(GROUP_ECO_GDS) || { echo "eco: no partition GDS $(GROUP_ECO_GDS)"; exit 1; }
	@eco=$$(realpath -m $(TOP_ECO_BUILD)); \
	for frozen in $$(realpath -m $(TOP_BUILD)) $$(realpath -m $$(dirname $(FROZEN_TOP_ODB))); do \
	  if [ "$$eco" = "$$frozen" ]; then echo "eco: TOP_ECO_BUILD $(TOP_ECO_BUILD) is the frozen build folder"; exit 1; fi; \
	done
	@mkdir -p $(TOP_ECO_BUILD)/logs $(TOP_ECO_BUILD)/reports
	@rm -f $(TOP_ECO_BUILD)/5_2_eco* $(TOP_ECO_BUILD)/5_3_eco* $(TOP_ECO_BUILD)/$(TOP_ECO_SOURCE) $(TOP_ECO_BUILD)/6_final.*

	@echo "eco: deciding the swaps and buffers on $(FROZEN_TOP_ODB) with the updated kit"
	$(TOP_ECO_ENV) ECO_STEP=decide $(ECO_OPENROAD) eco/ccm_eco.tcl 2>&1 | tee $(TOP_ECO_BUILD)/logs/5_2_eco.log | \
	  { grep -E "^(eco|keep|constraints):|ERROR" || true; }
	@test -f $(TOP_ECO_BUILD)/5_2_eco_swaps.txt && test -f $(TOP_ECO_BUILD)/5_2_eco_buffers.txt && \
	  test -f $(TOP_ECO_BUILD)/5_2_eco_widened.txt

	@echo "eco: applying the swaps to an untouched copy of $(FROZEN_TOP_ODB)"
	ECO_SOURCE=$(abspath $(FROZEN_TOP_ODB)) ECO_SWAPS=$(abspath $(TOP_ECO_BUILD))/5_2_eco_swaps.txt \
	  ECO_TARGET=$(abspath $(TOP_ECO_BUILD))/5_2_eco_swapped.odb $(ECO_OPENROAD) flow/common/apply_swaps.tcl 2>&1 | \
	  tee $(TOP_ECO_BUILD)/logs/5_2_eco_swaps.log | { grep -E "^swaps:|ERROR" || true; }
	@test -s $(TOP_ECO_BUILD)/5_2_eco_swapped.odb

	@echo "eco: widening the listed clock drivers into the fill beside them"
	ECO_SOURCE=$(abspath $(TOP_ECO_BUILD))/5_2_eco_swapped.odb ECO_WIDENED=$(abspath $(TOP_ECO_BUILD))/5_2_eco_widened.txt \
	  ECO_TARGET=$(abspath $(TOP_ECO_BUILD))/5_2_eco_widened.odb $(ECO_OPENROAD) eco/apply_widened.tcl 2>&1 | \
	  tee $(TOP_ECO_BUILD)/logs/5_2_eco_widened.log | { grep -E "^widen:|ERROR" || true; }
	@test -s $(TOP_ECO_BUILD)/5_2_eco_widened.odb

	@echo "eco: placing and routing the buffers on the copy"
	$(TOP_ECO_ENV) ECO_STEP=place ECO_SOURCE=$(abspath $(TOP_ECO_BUILD))/5_2_eco_widened.odb \
	  ECO_TARGET=$(abspath $(TOP_ECO_BUILD))/$(TOP_ECO_SOURCE) $(ECO_OPENROAD) eco/ccm_eco.tcl 2>&1 | \
	  tee $(TOP_ECO_BUILD)/logs/5_3_eco.log | { grep -E "^(eco|constraints):|ERROR" || true; }
	@test -s $(TOP_ECO_BUILD)/$(TOP_ECO_SOURCE)

	@echo "eco: writing the final database, netlist and SPEF into $(TOP_ECO_BUILD)"
	$(TOP_ECO_ENV) $(ECO_OPENROAD) flow/ccm/final.tcl 2>&1 | tee $(TOP_ECO_BUILD)/logs/6_final.log | \
	  { grep -E "^(clock|core_clk|cells) |^6_final:|ERROR" || true; }
	@test -s $(TOP_ECO_BUILD)/6_final.odb && test -s $(TOP_ECO_BUILD)/6_final.def && test -s $(TOP_ECO_BUILD)/6_final.spef

	@echo "eco: timing the final database against the frozen one"
	$(TOP_ECO_ENV) ECO_STEP=table $(ECO_OPENROAD) eco/ccm_eco.tcl 2>&1 | tee $(TOP_ECO_BUILD)/logs/6_final_table.log | \
	  { grep -E "^eco:|ERROR" || true; }
	@test -s $(TOP_ECO_BUILD)/reports/5_2_eco_table.rpt

	@echo "eco: streaming $(TOP_ECO_BUILD)/6_final.gds with $(GROUP_ECO_GDS)"
	$(TOP_ECO_ENV) GROUP_GDS=$(abspath $(GROUP_ECO_GDS)) $(PYTHON_EXE) flow/ccm/gds.py 2>&1 | \
	  tee $(TOP_ECO_BUILD)/logs/6_gds.log | { grep -E "^gds:" || true; }
	@test -s $(TOP_ECO_BUILD)/6_final.gds
	@cat $(TOP_ECO_BUILD)/reports/5_2_eco_table.rpt

# Count banned instances in the top's ECO netlist
ccm_eco-banned:
	python3 scripts/count_banned.py $(TOP_ECO_BUILD)/6_final.v

# Bad inputs of the widening step (eco/apply_widened.tcl), on the top ECO's swapped database
# fill_kept leaves the fill beside the widened driver in place, master_mismatch names a master that the
# swaps did not give it; the step must stop on each. The cases name cells of release 1.1's top.
.PHONY: eco-widen-cases
ECO_WIDEN_CASES ?= $(wildcard tests/cases/eco_widen/*.txt)
eco-widen-cases:
	@[ -n "$(strip $(ECO_WIDEN_CASES))" ] || { echo "eco-widen-cases: FAIL, no case in tests/cases/eco_widen"; exit 1; }
	@test -s $(TOP_ECO_BUILD)/5_2_eco_swapped.odb || { echo "eco-widen-cases: FAIL, no swapped database in $(TOP_ECO_BUILD)"; exit 1; }
	@for case in $(ECO_WIDEN_CASES); do \
	  target=$$(mktemp -d)/case.odb; \
	  if ECO_SOURCE=$(abspath $(TOP_ECO_BUILD))/5_2_eco_swapped.odb ECO_WIDENED=$(abspath $$case) ECO_TARGET=$$target \
	      $(ECO_OPENROAD) eco/apply_widened.tcl > $$target.log 2>&1; then \
	    echo "eco-widen-cases: FAIL, $$case was taken"; exit 1; \
	  fi; \
	  grep -q "^Error: apply_widened.tcl.*widen:" $$target.log || { echo "eco-widen-cases: FAIL, $$case stopped elsewhere"; cat $$target.log; exit 1; }; \
	  echo "eco-widen-cases: $$case stopped: $$(grep -o 'widen: .*' $$target.log | tail -1)"; \
	  rm -rf $$(dirname $$target); \
	done; echo "eco-widen-cases: PASS, every case stopped"
