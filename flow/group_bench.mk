# Partition directed bench

.PHONY: group-bench group-bench-frozen

GROUP_BENCH_BUILD ?= build/group_bench
GROUP_BENCH_JOBS ?= 2
GROUP_BENCH_SEED ?= 1

# The RTL before the mend of the refill underflow, the overflow counts lost ahead of a flush and
# the one-cycle exit from a flush on a mac reset. Every test of GROUP_BENCH_FROZEN_RUNS must fail on it.
GROUP_BENCH_FROZEN ?= 1b4b325
# The RTL before the mend of the overflow counted from the write side's state at power-up. The
# test of GROUP_BENCH_POWER_UP_RUNS must fail on it.
GROUP_BENCH_POWER_UP_FROZEN ?= d382ae5

GROUP_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ccm_group.json"))["files"]))' 2>/dev/null)
GROUP_BENCH_MODELS := formal/formal_cells.sv tb/fakeregfile_64x64.sv
GROUP_BENCH_VERILATOR := verilator --binary --timing --assert --timescale 1ps/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(GROUP_BENCH_JOBS) --top-module ccm_group_tb -o bench
GROUP_BENCH_PLUSARGS := +verilator+seed+$(GROUP_BENCH_SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000

# Prefetch depth and test of each run
GROUP_BENCH_FROZEN_RUNS := 3:refill 4:refill 4:overflow_flush 4:flush_reset_skew
GROUP_BENCH_POWER_UP_RUNS := 4:power_up_overflow
GROUP_BENCH_RUNS := $(GROUP_BENCH_FROZEN_RUNS) $(GROUP_BENCH_POWER_UP_RUNS)

# The power-up test runs once for each start state: seeds 1 to 32 of random flop states and one
# of all-one states, each with the four reset patterns of the bench's +power_up
GROUP_BENCH_POWER_UP_SEEDS := $(shell seq 1 32)
GROUP_BENCH_POWER_UP_STARTS := $(foreach p,0 1 2 3,$(foreach s,$(GROUP_BENCH_POWER_UP_SEEDS),$(p):$(s):2) $(p):1:1)

# Build one bench: folder, prefetch depth, RTL files
define group_bench_build
	@test -n "$(GROUP_BENCH_RTL)" || { echo "group-bench: FAIL, no sources read from designs/ccm_group.json"; exit 1; }
	@mkdir -p $(1)
	@echo "group-bench: building $(1) with verilator, PREFETCH_DEPTH $(2), $(GROUP_BENCH_JOBS) jobs"
	@$(GROUP_BENCH_VERILATOR) -GPREFETCH_DEPTH=$(2) --Mdir $(1) $(GROUP_BENCH_MODELS) $(3) tb/ccm_group_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "group-bench: FAIL, the build in $(1) stopped"; exit 1; }
endef

# Run one bench: log, bench, plusargs. Prints PASS, FAIL or NO RESULT. A run fails on a FAIL
# result or a failed assertion, and has no result when it stops without one.
group_bench_one = \
	status=0; timeout 300 $(2) $(3) > $(1) 2>&1 || status=$$?; \
	asserts=$$(grep -c "Assertion failed" $(1) || true); \
	if grep -q "^RESULT [a-z0-9_]* PASS" $(1) && [ $$status -eq 0 ] && [ $$asserts -eq 0 ]; then echo PASS; \
	elif grep -q "^RESULT [a-z0-9_]* \(PASS\|FAIL\)" $(1) && [ $$status -eq 0 ]; then echo FAIL; \
	else echo "NO RESULT"; fi

# Run the tests of a list on one variant's benches: folder, make target, list
define group_bench_run
	@for run in $(3); do \
	  depth=$${run%%:*}; test=$${run#*:}; name=$$test; \
	  if [ $$test = refill ]; then name=refill_depth$$depth; fi; \
	  log=$(1)/$$name.log; \
	  if [ $$test = power_up_overflow ]; then \
	    echo "$(2): running $$name, +test=$$test at PREFETCH_DEPTH $$depth from $(words $(GROUP_BENCH_POWER_UP_STARTS)) start states"; \
	    mkdir -p $(1)/$$name; fails=0; stops=0; : > $$log; \
	    for start in $(GROUP_BENCH_POWER_UP_STARTS); do \
	      pattern=$${start%%:*}; rest=$${start#*:}; seed=$${rest%%:*}; fill=$${rest#*:}; \
	      one=$(1)/$$name/p$${pattern}_s$${seed}_r$${fill}.log; \
	      result=$$($(call group_bench_one,$$one,$(1)/depth$$depth/bench,+test=$$test +power_up=$$pattern +verilator+seed+$$seed +verilator+rand+reset+$$fill +verilator+error+limit+1000000)); \
	      echo "pattern $$pattern seed $$seed reset $$fill: $$result" >> $$log; \
	      if [ "$$result" = FAIL ]; then fails=$$((fails + 1)); grep -E " ERROR " $$one | head -n 1 | sed "s/^/  pattern $$pattern seed $$seed reset $$fill:/"; fi; \
	      if [ "$$result" = "NO RESULT" ]; then stops=$$((stops + 1)); fi; \
	    done; \
	    if [ $$stops -ne 0 ]; then result="NO RESULT"; elif [ $$fails -ne 0 ]; then result=FAIL; else result=PASS; fi; \
	    echo "RESULT $$name $$result, $$fails failed and $$stops stopped of $(words $(GROUP_BENCH_POWER_UP_STARTS))" >> $$log; \
	    echo "$$name $$result" >> $(1)/results.txt; \
	    echo "$(2): $$name $$result, $$fails failed and $$stops stopped without a result of $(words $(GROUP_BENCH_POWER_UP_STARTS)) runs, log $$log"; \
	    continue; \
	  fi; \
	  echo "$(2): running $$name, +test=$$test at PREFETCH_DEPTH $$depth"; \
	  result=$$($(call group_bench_one,$$log,$(1)/depth$$depth/bench,+test=$$test $(GROUP_BENCH_PLUSARGS))); \
	  { grep -E "^\[[0-9]+\] $$name: " $$log | grep -v " ERROR " || true; } | sed "s/^/  /"; \
	  if [ "$$result" = PASS ]; then \
	    echo "$$name PASS" >> $(1)/results.txt; echo "$(2): $$name PASS"; \
	  elif [ "$$result" = FAIL ]; then \
	    { grep -E " ERROR |Assertion failed" $$log || true; } | head -n 4 | sed "s/^/  /"; \
	    echo "$$name FAIL" >> $(1)/results.txt; \
	    echo "$(2): $$name FAIL, $$(sed -n "s/^RESULT $$name FAIL, //p" $$log), $$(grep -c "Assertion failed" $$log || true) failed assertions, log $$log"; \
	  else \
	    tail -n 4 $$log | sed "s/^/  /"; \
	    echo "$$name NO RESULT" >> $(1)/results.txt; \
	    echo "$(2): $$name FAIL, the run stopped without a result, log $$log"; \
	  fi; \
	done
endef

# Benches of the current RTL
$(GROUP_BENCH_BUILD)/current/depth%/bench: $(GROUP_BENCH_MODELS) $(GROUP_BENCH_RTL) tb/ccm_group_tb.sv flow/group_bench.mk
	$(call group_bench_build,$(@D),$*,$(GROUP_BENCH_RTL))

group-bench: $(GROUP_BENCH_BUILD)/current/depth3/bench $(GROUP_BENCH_BUILD)/current/depth4/bench
	@rm -f $(GROUP_BENCH_BUILD)/current/results.txt
	$(call group_bench_run,$(GROUP_BENCH_BUILD)/current,group-bench,$(GROUP_BENCH_RUNS))
	@failed=$$(grep -cv " PASS$$" $(GROUP_BENCH_BUILD)/current/results.txt || true); \
	if [ $$failed -eq 0 ]; then \
	  echo "group-bench: PASS"; \
	else \
	  echo "group-bench: FAIL, $$failed of $(words $(GROUP_BENCH_RUNS)) tests failed"; exit 1; \
	fi

# Benches of an RTL before a mend, from copies of its files in a folder of their own: folder,
# commit, make target, list of runs. The copies are rewritten only when their content changes,
# so the benches rebuild only then. Every test of the list must fail on that RTL, with a result
# of its own.
define group_bench_frozen_variant
$(GROUP_BENCH_BUILD)/$(1)/rtl.stamp: FORCE
	@test -n "$(GROUP_BENCH_RTL)" || { echo "$(3): FAIL, no sources read from designs/ccm_group.json"; exit 1; }
	@mkdir -p $$(@D)/rtl
	@for file in $(GROUP_BENCH_RTL); do \
	  git show $(2):$$$$file > $$(@D)/$$$$file.new || { echo "$(3): FAIL, no $$$$file at $(2)"; exit 1; }; \
	  if cmp -s $$(@D)/$$$$file.new $$(@D)/$$$$file; then rm $$(@D)/$$$$file.new; else mv $$(@D)/$$$$file.new $$(@D)/$$$$file; fi; \
	done
	@cd $$(@D) && sha256sum $(GROUP_BENCH_RTL) > rtl.stamp.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(3): RTL copied from $(2)"; fi

$(GROUP_BENCH_BUILD)/$(1)/depth%/bench: $(GROUP_BENCH_BUILD)/$(1)/rtl.stamp $(GROUP_BENCH_MODELS) tb/ccm_group_tb.sv flow/group_bench.mk
	$$(call group_bench_build,$$(@D),$$*,$(addprefix $(GROUP_BENCH_BUILD)/$(1)/,$(GROUP_BENCH_RTL)))

$(3): $(sort $(foreach run,$(4),$(GROUP_BENCH_BUILD)/$(1)/depth$(firstword $(subst :, ,$(run)))/bench))
	@rm -f $(GROUP_BENCH_BUILD)/$(1)/results.txt
	$$(call group_bench_run,$(GROUP_BENCH_BUILD)/$(1),$(3),$(4))
	@passed=$$$$(grep -c " PASS$$$$" $(GROUP_BENCH_BUILD)/$(1)/results.txt || true); \
	stopped=$$$$(grep -c " NO RESULT$$$$" $(GROUP_BENCH_BUILD)/$(1)/results.txt || true); \
	if [ $$$$passed -eq 0 ] && [ $$$$stopped -eq 0 ]; then \
	  echo "$(3): PASS, every test fails on the RTL of $(2)"; \
	else \
	  echo "$(3): FAIL, $$$$passed tests pass and $$$$stopped stop without a result on the RTL of $(2)"; exit 1; \
	fi
endef

.PHONY: group-bench-power-up-frozen
$(eval $(call group_bench_frozen_variant,frozen,$(GROUP_BENCH_FROZEN),group-bench-frozen,$(GROUP_BENCH_FROZEN_RUNS)))
$(eval $(call group_bench_frozen_variant,frozen_power_up,$(GROUP_BENCH_POWER_UP_FROZEN),group-bench-power-up-frozen,$(GROUP_BENCH_POWER_UP_RUNS)))
