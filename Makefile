# turracher-ccm build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= ccm_group
THREADS ?= 6
PREFETCH_DEPTH ?=
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(CURDIR)/flow
export THREADS

.PHONY: synth floorplan place cts route final ci-flow check-floorplan FORCE
.PHONY: ccm_group-synth ccm_group-floorplan ccm_group-gplace ccm_group-place ccm_group-check ccm_group-clean
.PHONY: ccm_group-cts ccm_group-groute ccm_group-route ccm_group-eco ccm_group-final

synth: $(LEVEL)-synth
floorplan: $(LEVEL)-floorplan
place: $(LEVEL)-place
cts: $(LEVEL)-cts
route: $(LEVEL)-route
final: $(LEVEL)-final

# Partition sources
# The design file lists the partition's RTL; the SRAM model under tb/ is left to its Liberty view.
GROUP_BUILD ?= build/ccm_group
GROUP_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/ccm_group.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
ifeq ($(strip $(GROUP_RTL)),)
GROUP_RTL := $(wildcard rtl/*.sv)
endif
GROUP_SDC := constraints/ccm_group.func.sdc
COMMON_TCL := flow/common/kit.tcl flow/common/openroad.tcl flow/common/scan.tcl

OPENROAD := openroad -exit -no_init -threads $(THREADS)
GROUP_ENV := BUILD_DIR=$(CURDIR)/$(GROUP_BUILD) SDC_FILE=$(CURDIR)/$(GROUP_SDC)

# Record a stage's inputs by content
# The stamp file is rewritten only when the hash of the inputs changes, so a stage
# reruns on a change of content and never on a change of date alone. Sign-off's steps
# run several makes at once that check the same stamps, so each writes its own
# temporary file, named by its shell's process number, and renames it into place.
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@new=$@.new.$$$$; sha256sum $(1) > $$new; echo "$(2)" >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Apply the threshold swaps that a level's ECO session listed to its routed database as the router left it
define apply_swaps
	@test -f $(1)/5_2_eco_swaps.txt
	ECO_SOURCE=$(1)/5_route.odb ECO_SWAPS=$(1)/5_2_eco_swaps.txt ECO_TARGET=$(1)/5_2_eco.odb \
	  openroad -exit -no_init flow/common/apply_swaps.tcl 2>&1 | tee $(1)/logs/5_2_eco_swaps.log | \
	  { grep -E "^swaps:|ERROR" || true; }
	@test -s $(1)/5_2_eco.odb
endef

# Partition stages
ccm_group-synth: $(GROUP_BUILD)/1_synth.v
ccm_group-floorplan: $(GROUP_BUILD)/2_floorplan.odb
ccm_group-gplace: $(GROUP_BUILD)/3_1_gplace.odb
ccm_group-place: $(GROUP_BUILD)/3_place.odb

$(GROUP_BUILD)/synth.stamp: FORCE
	$(call stamp,$(GROUP_RTL) flow/common/kit.tcl flow/ccm_group/synth.tcl,PREFETCH_DEPTH=$(PREFETCH_DEPTH))

$(GROUP_BUILD)/1_synth.v: $(GROUP_BUILD)/synth.stamp
	$(GROUP_ENV) RTL_FILES="$(addprefix $(CURDIR)/,$(GROUP_RTL))" PREFETCH_DEPTH=$(PREFETCH_DEPTH) \
	  yosys -c flow/ccm_group/synth.tcl -l $(GROUP_BUILD)/logs/1_synth.log | { grep "^synth:" || true; }

$(GROUP_BUILD)/floorplan.stamp: $(GROUP_BUILD)/1_synth.v FORCE
	$(call stamp,$(GROUP_BUILD)/1_synth.v $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/floorplan.tcl flow/ccm_group/pdn.tcl)

$(GROUP_BUILD)/2_floorplan.odb: $(GROUP_BUILD)/floorplan.stamp
	@rm -f $@
	$(GROUP_ENV) $(OPENROAD) flow/ccm_group/floorplan.tcl 2>&1 | tee $(GROUP_BUILD)/logs/2_floorplan.log | { grep -E "^(floorplan|scan|supply|constraints):|ERROR" || true; }
	@test -s $@

$(GROUP_BUILD)/gplace.stamp: $(GROUP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(GROUP_BUILD)/2_floorplan.odb $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/global_place.tcl)

$(GROUP_BUILD)/3_1_gplace.odb: $(GROUP_BUILD)/gplace.stamp
	@rm -f $@
	$(GROUP_ENV) $(OPENROAD) flow/ccm_group/global_place.tcl 2>&1 | tee $(GROUP_BUILD)/logs/3_1_gplace.log | { grep -E "^(3_1_gplace|scan|supply|constraints):|ERROR" || true; }
	@test -s $@

$(GROUP_BUILD)/place.stamp: $(GROUP_BUILD)/3_1_gplace.odb FORCE
	$(call stamp,$(GROUP_BUILD)/3_1_gplace.odb $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/place.tcl)

$(GROUP_BUILD)/3_place.odb: $(GROUP_BUILD)/place.stamp
	@rm -f $@
	$(GROUP_ENV) $(OPENROAD) flow/ccm_group/place.tcl 2>&1 | tee $(GROUP_BUILD)/logs/3_place.log | { grep -E "^(3_place|supply|constraints):|ERROR" || true; }
	@test -s $@

# Partition back end
# Clock tree, routing and the final database run on 12 threads. Each stage adds its wall time to logs/times.log.
BACKEND_THREADS ?= 12
BACKEND_OPENROAD := openroad -exit -no_init -threads $(BACKEND_THREADS)
GROUP_SHIFT_SDC := constraints/ccm_group.shift.sdc
BACKEND_ENV := $(GROUP_ENV) THREADS=$(BACKEND_THREADS) SHIFT_SDC_FILE=$(CURDIR)/$(GROUP_SHIFT_SDC)
PYTHON_EXE ?= python3
KIT_DIR := $(FLOW_HOME)/platforms/asap7

define timed
	start=$$(date +%s); $(1); echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(GROUP_BUILD)/logs/times.log
endef

ccm_group-cts: $(GROUP_BUILD)/4_cts.odb
ccm_group-groute: $(GROUP_BUILD)/5_1_groute.odb
ccm_group-route: $(GROUP_BUILD)/5_route.odb
ccm_group-eco: $(GROUP_BUILD)/5_2_eco.odb
ccm_group-final: $(GROUP_BUILD)/6_final.odb $(GROUP_BUILD)/6_final.gds

$(GROUP_BUILD)/cts.stamp: $(GROUP_BUILD)/3_place.odb FORCE
	$(call stamp,$(GROUP_BUILD)/3_place.odb $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/cts.tcl)

$(GROUP_BUILD)/4_1_cts.odb: $(GROUP_BUILD)/cts.stamp
	@rm -f $@
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/cts.tcl 2>&1 | tee $(GROUP_BUILD)/logs/4_1_cts.log | \
	  { grep -E "^(cts|4_1_cts|supply|constraints):|ERROR" || true; },4_1_cts)
	@test -s $@

$(GROUP_BUILD)/cts_shift.stamp: $(GROUP_BUILD)/4_1_cts.odb FORCE
	$(call stamp,$(GROUP_BUILD)/4_1_cts.odb $(GROUP_SHIFT_SDC) $(COMMON_TCL) flow/common/shift.tcl flow/ccm_group/cts_shift.tcl)

$(GROUP_BUILD)/4_cts.odb: $(GROUP_BUILD)/cts_shift.stamp
	@rm -f $@
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/cts_shift.tcl 2>&1 | tee $(GROUP_BUILD)/logs/4_cts.log | \
	  { grep -E "^(4_cts_shift|supply|constraints):|ERROR" || true; },4_cts)
	@test -s $@

$(GROUP_BUILD)/groute.stamp: $(GROUP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(GROUP_BUILD)/4_cts.odb $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/global_route.tcl)

$(GROUP_BUILD)/5_1_groute.odb: $(GROUP_BUILD)/groute.stamp
	@rm -f $@
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/global_route.tcl 2>&1 | tee $(GROUP_BUILD)/logs/5_1_groute.log | \
	  { grep -E "^(5_1_groute|supply|constraints):|^Total +[0-9]|ERROR" || true; },5_1_groute)
	@test -s $@

# Detailed route in two stages: the router's passes, then the mending of what they left, so that a change to
# the mending reruns only that
$(GROUP_BUILD)/route_first.stamp: $(GROUP_BUILD)/5_1_groute.odb FORCE
	$(call stamp,$(GROUP_BUILD)/5_1_groute.odb $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/route.tcl flow/common/violations.tcl)

$(GROUP_BUILD)/5_route_first.odb: $(GROUP_BUILD)/route_first.stamp
	@rm -f $@
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/route.tcl 2>&1 | tee $(GROUP_BUILD)/logs/5_route_first.log | \
	  { grep -E "^(5_route|supply):|DRT-0199|ERROR" || true; },5_route_first)
	@test -s $@

$(GROUP_BUILD)/route.stamp: $(GROUP_BUILD)/5_route_first.odb FORCE
	$(call stamp,$(GROUP_BUILD)/5_route_first.odb $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/route_mend.tcl \
	  flow/common/violations.tcl)

$(GROUP_BUILD)/5_route.odb: $(GROUP_BUILD)/route.stamp
	@rm -f $@
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/route_mend.tcl 2>&1 | tee $(GROUP_BUILD)/logs/5_route.log | \
	  { grep -E "^(5_route|supply):|DRT-0199|ERROR" || true; },5_route)
	@test -s $@

# Mend setup and hold on the routed block by threshold swaps, decided on its extracted wires in each mode
$(GROUP_BUILD)/eco.stamp: $(GROUP_BUILD)/5_route.odb FORCE
	$(call stamp,$(GROUP_BUILD)/5_route.odb $(GROUP_SDC) $(GROUP_SHIFT_SDC) $(COMMON_TCL) flow/ccm_group/eco.tcl \
	  flow/ccm_group/eco_shift.tcl flow/common/eco.tcl flow/common/shift.tcl flow/common/apply_swaps.tcl)

$(GROUP_BUILD)/5_2_eco.odb: $(GROUP_BUILD)/eco.stamp
	@rm -f $@ $(GROUP_BUILD)/5_2_eco_swaps.txt
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/eco.tcl 2>&1 | tee $(GROUP_BUILD)/logs/5_2_eco.log | \
	  { grep -E "^(5_2_eco[a-z_]*|supply|constraints):|ERROR" || true; },5_2_eco)
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/eco_shift.tcl 2>&1 | tee $(GROUP_BUILD)/logs/5_2_eco_shift.log | \
	  { grep -E "^(5_2_eco_shift[a-z_]*|supply|constraints):|ERROR" || true; },5_2_eco_shift)
	$(call apply_swaps,$(GROUP_BUILD))

$(GROUP_BUILD)/final.stamp: $(GROUP_BUILD)/5_2_eco.odb FORCE
	$(call stamp,$(GROUP_BUILD)/5_2_eco.odb $(GROUP_SDC) $(COMMON_TCL) flow/ccm_group/final.tcl)

$(GROUP_BUILD)/6_final.odb: $(GROUP_BUILD)/final.stamp
	@rm -f $@ $(GROUP_BUILD)/6_final.def
	@$(call timed,$(BACKEND_ENV) $(BACKEND_OPENROAD) flow/ccm_group/final.tcl 2>&1 | tee $(GROUP_BUILD)/logs/6_final.log | \
	  { grep -E "^(6_final|supply|constraints):|ERROR" || true; },6_final)
	@test -s $@ && test -s $(GROUP_BUILD)/6_final.def

# Stream the final DEF with the cell layouts of the three threshold flavours
# The fakeregfile SRAMs have no layout in the kit and are kept as empty cells.
$(GROUP_BUILD)/gds.stamp: $(GROUP_BUILD)/6_final.odb FORCE
	$(call stamp,$(GROUP_BUILD)/6_final.def flow/ccm_group/gds.py)

$(GROUP_BUILD)/6_final.gds: $(GROUP_BUILD)/gds.stamp
	@rm -f $@
	@$(call timed,$(PYTHON_EXE) flow/ccm_group/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --def $(GROUP_BUILD)/6_final.def --top ccm_group --out $@ --allow-empty "fakeregfile_64x64" \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(KIT_DIR)/lef/fakeregfile_64x64.lef \
	  --gds $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) 2>&1 | tee $(GROUP_BUILD)/logs/6_final_gds.log,6_final_gds)
	@test -s $@

# Hold a placed database to the floorplan and scan targets
# CI checks the global placement; CHECK_STAGE=3_place checks the detailed one.
CHECK_STAGE ?= 3_1_gplace
ccm_group-check: $(GROUP_BUILD)/$(CHECK_STAGE).odb
	$(GROUP_ENV) CHECK_ODB=$(CURDIR)/$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(GROUP_BUILD)/logs/check_$(CHECK_STAGE).log | { grep -E "^check" || true; }

check-floorplan: ccm_group-check

# CI: the partition through global placement, then its early sign-off
ci-flow: ccm_group-check
	signoff run signoff/ccm_group.toml --early $(GROUP_BUILD)/3_1_gplace.odb

ccm_group-clean:
	rm -rf $(GROUP_BUILD)

FORCE:

-include flow/ccm/ccm.mk

# Continuous integration
# The function checks draw mutants at both levels. The flow takes the partition through
# global placement; the top is judged early on its synthesized netlist, over views of
# that placement.
.PHONY: ci ci-model ci-function ci-sub-x1 ci-top-early ci-views-early ci-refill
SIGNOFF_JOBS ?= 8

ci: ci-model ci-flow ci-top-early ci-sub-x1 ci-views-early ci-function ci-refill

ci-model:
	python3 -m pytest -q tests/test_model.py

# The partition's directed bench on the current RTL, on the RTL before the refill, overflow and flush
# mends and on the RTL before the power-up overflow mend, and the refill cycle model
ci-refill:
	$(MAKE) group-bench
	$(MAKE) group-bench-frozen
	$(MAKE) group-bench-power-up-frozen
	$(MAKE) refill-model

ci-function:
	signoff run signoff/ccm_group.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccm_group
	signoff run signoff/ccm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_ccm

ci-top-early: ccm_group-gplace
	$(MAKE) ccm-synth EARLY_SOURCE=$(GROUP_BUILD)/3_1_gplace.odb EARLY_VIEWS=$(GROUP_VIEWS) VIEW_SOURCE=$(GROUP_BUILD)/3_1_gplace.odb
	signoff run signoff/ccm.toml --early $(TOP_BUILD)/1_synth.v --out build/signoff/ci_ccm_early

# The top's early derate on the partition copies against the early views that CI wrote, and its bad inputs
ci-views-early: ci-top-early
	$(MAKE) views-early VIEWS_EARLY_DIRS=$(GROUP_VIEWS)
	$(MAKE) views-early-cases

ci-sub-x1: ci-top-early
	python3 scripts/count_sub_x1.py $(GROUP_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v
	@echo "sub_x1: the count must fail on a netlist with a sub-x1 cell"
	! python3 scripts/count_sub_x1.py tests/cases/sub_x1_bad.v

# Formal proofs of the partition's control logic, run outside CI
.PHONY: formal
formal:
	$(MAKE) -f formal/formal.mk formal

# Sign-off of every level, from a clean checkout to GDS
# Each step is a target of its own that writes its outcome and log under build/signoff/steps and never stops
# make, so that independent steps run side by side (SIGNOFF_PARALLEL at a time) and every step runs even when
# another has failed. The target fails at the end if any step failed or left no outcome. The partition's
# steps start as soon as its layout and views are built, beside the top's layout, which is a step of its own.
# A step waits for another where it reads that one's result: the top's run reads the partition's (levels),
# the top ECO's run the partition ECO's, and the IR sum both frozen runs. The top's run, the top ECO's run
# and the flat run (two sessions of 19 GB) take turns: a top ECO run beside the top's was killed for memory
# on this 47 GB machine. A turn starts once the run before it has reported the checks that load the whole
# design into timing sessions (TURN_CHECKS) and TURN_MEMORY_GB are free (the flat run: FLAT_TURN_MEMORY_GB),
# or once that run has ended: what a run does after those checks (DRC, simulation) needs far less memory.
# The release runs of the top levels start after the flat run, and the top's release run after both record
# runs have recorded.
# The partition's run goes to the default folder, where the top's levels check reads it.
# SIGNOFF_KEEP_PASSED = 1 keeps the outcome of every step that passed in an earlier call in the same build,
# so that a call cut short (a session's end) goes on from the steps that had not passed. The top's layout
# step always runs, and make redoes its stages only where their inputs changed. A kept outcome holds only
# while no layout input changed between the calls: after such a change, call without it.
-include flow/checks.mk flow/flat.mk flow/kit_update.mk flow/docs.mk flow/eco.mk flow/bench.mk
include flow/group_bench.mk
.PHONY: signoff signoff-layout-group signoff-steps release
SIGNOFF_PARALLEL ?= 5
TURN_MEMORY_GB ?= 26
FLAT_TURN_MEMORY_GB ?= 40
TURN_CHECKS := placement grid lvs electrical parasitics slack corners equiv constrained clocks exceptions sdc \
  power macros ir crossings routing
SIGNOFF_KEEP_PASSED ?= 0
STEP_DIR := build/signoff/steps
SIGNOFF_STEPS := layout-top group group-eco formal four-state group-check top top-eco group-eco-banned \
  group-eco-signoff top-eco-banned top-eco-signoff flat ir-total top-check sub-x1 banned scan-shift handoff \
  bench-underflow group-bench refill-model views-early

# Cores for each sign-off run: the partition's beside other steps, the top's alone among the runs
GROUP_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# The release: 'make release' is 'make signoff' whose four sign-off runs record their figures in
# runs/signoff.csv, then 'signoff run --release' on each of the four configurations, which compares its
# figures with that record (signoff refuses --release and --record in one run). The release runs go to
# build/signoff/release_NAME, and take the same turns for memory as the sign-off runs.
RELEASE ?= 0
ifeq ($(RELEASE),1)
SIGNOFF_STEPS += release-group release-group-eco release-top release-top-eco
endif
release_run = signoff run signoff/$(1).toml --release -j $(2) --out build/signoff/release_$(1)

signoff-layout-group:
	$(MAKE) ccm_group-final
	$(MAKE) ccm_group-views

# $(1) step, $(2) command
run_step = @mkdir -p $(STEP_DIR); \
  if [ "$(SIGNOFF_KEEP_PASSED)" = 1 ] && [ "$(1)" != layout-top ] \
      && [ "$$(cat $(STEP_DIR)/$(1).status 2>/dev/null)" = pass ]; then \
    touch $(STEP_DIR)/$(1).status; echo "signoff: $(1) kept: passed in an earlier call"; exit 0; fi; \
  rm -f $(STEP_DIR)/$(1).status; echo "signoff: $(1) started $$(date -u +%H:%M)"; \
  if { $(2); } > $(STEP_DIR)/$(1).log 2>&1; then echo pass > $(STEP_DIR)/$(1).status; \
  else echo fail > $(STEP_DIR)/$(1).status; fi; \
  echo "signoff: $(1) $$(cat $(STEP_DIR)/$(1).status) $$(date -u +%H:%M): $$(grep -v '^ *$$' $(STEP_DIR)/$(1).log | tail -1 | cut -c1-160)"

signoff-step-layout-top: signoff-layout-group
	$(call run_step,layout-top,$(MAKE) ccm-gds LEVEL=ccm)
signoff-step-group: signoff-layout-group
	$(call run_step,group,signoff run signoff/ccm_group.toml -j $(GROUP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
signoff-step-top: signoff-step-layout-top signoff-step-group
	$(call run_step,top,signoff run signoff/ccm.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
signoff-step-group-check: signoff-layout-group
	$(call run_step,group-check,$(MAKE) ccm_group-check CHECK_STAGE=6_final)
signoff-step-top-check: signoff-step-layout-top
	$(call run_step,top-check,$(MAKE) ccm-check LEVEL=ccm)
signoff-step-sub-x1: signoff-step-layout-top
	$(call run_step,sub-x1,python3 scripts/count_sub_x1.py $(GROUP_BUILD)/6_final.v $(TOP_BUILD)/6_final.v)
signoff-step-banned: signoff-step-layout-top
	$(call run_step,banned,$(MAKE) banned-count)
signoff-step-scan-shift: signoff-step-layout-top
	$(call run_step,scan-shift,$(MAKE) scan-shift)
signoff-step-four-state: signoff-layout-group
	$(call run_step,four-state,$(MAKE) four-state)
signoff-step-flat: signoff-step-top signoff-step-top-eco
	@scripts/wait_turn.sh $(STEP_DIR) top-eco-signoff $(FLAT_TURN_MEMORY_GB) $(TURN_CHECKS)
	$(call run_step,flat,$(MAKE) flat-timing)
signoff-step-ir-total: signoff-step-group signoff-step-top
	$(call run_step,ir-total,$(MAKE) ir-total)
signoff-step-formal:
	$(call run_step,formal,$(MAKE) formal)
signoff-step-views-early: signoff-step-top-eco signoff-layout-group
	$(call run_step,views-early,$(MAKE) views-early VIEWS_EARLY_DIRS="$(GROUP_VIEWS) $(ECO_VIEWS)")
signoff-step-bench-underflow:
	$(call run_step,bench-underflow,$(MAKE) bench-underflow)
signoff-step-group-bench:
	$(call run_step,group-bench,$(MAKE) group-bench && $(MAKE) group-bench-frozen && $(MAKE) group-bench-power-up-frozen)
signoff-step-refill-model:
	$(call run_step,refill-model,$(MAKE) refill-model)
signoff-step-group-eco: signoff-layout-group
	$(call run_step,group-eco,$(MAKE) ccm_group_eco)
signoff-step-group-eco-banned: signoff-step-group-eco
	$(call run_step,group-eco-banned,$(MAKE) ccm_group_eco-banned)
signoff-step-group-eco-signoff: signoff-step-group-eco
	$(call run_step,group-eco-signoff,signoff run signoff/ccm_group_eco.toml -j $(GROUP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
signoff-step-top-eco: signoff-step-group-eco signoff-step-layout-top
	$(call run_step,top-eco,$(MAKE) ccm_eco)
signoff-step-top-eco-banned: signoff-step-top-eco
	$(call run_step,top-eco-banned,$(MAKE) ccm_eco-banned)
signoff-step-top-eco-signoff: signoff-step-top-eco signoff-step-group-eco-signoff signoff-step-layout-top
	@scripts/wait_turn.sh $(STEP_DIR) top $(TURN_MEMORY_GB) $(TURN_CHECKS)
	$(call run_step,top-eco-signoff,signoff run signoff/ccm_eco.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
signoff-step-handoff: signoff-step-top-eco
	$(call run_step,handoff,$(MAKE) handoff)

signoff-step-release-group: signoff-step-group
	$(call run_step,release-group,$(call release_run,ccm_group,$(GROUP_SIGNOFF_JOBS)))
signoff-step-release-group-eco: signoff-step-group-eco-signoff
	$(call run_step,release-group-eco,$(call release_run,ccm_group_eco,$(GROUP_SIGNOFF_JOBS)))
signoff-step-release-top: signoff-step-top signoff-step-flat
	@scripts/wait_turn.sh $(STEP_DIR) top-eco-signoff $(TURN_MEMORY_GB) $(TURN_CHECKS)
	$(call run_step,release-top,$(call release_run,ccm,$(TOP_SIGNOFF_JOBS)))
signoff-step-release-top-eco: signoff-step-top-eco-signoff signoff-step-layout-top
	@scripts/wait_turn.sh $(STEP_DIR) release-top $(TURN_MEMORY_GB) $(TURN_CHECKS)
	$(call run_step,release-top-eco,$(call release_run,ccm_eco,$(TOP_SIGNOFF_JOBS)))

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@[ "$(SIGNOFF_KEEP_PASSED)" = 1 ] || rm -rf $(STEP_DIR)
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  [ "$$(cat $(STEP_DIR)/$$step.status 2>/dev/null)" = pass ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed (logs in $(STEP_DIR))"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record RELEASE=1

include flow/handoff.mk
