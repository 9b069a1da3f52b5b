# Partition directed bench

.PHONY: group-bench group-bench-frozen

GROUP_BENCH_BUILD ?= build/group_bench
GROUP_BENCH_JOBS ?= 2
GROUP_BENCH_SEED ?= 1

# The RTL before the mend of the refill underflow, the overflow counts lost ahead of a flush and
# the one-cycle exit from a flush on a mac reset. Every test must fail on it.
GROUP_BENCH_FROZEN ?= 1b4b325

GROUP_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ccm_group.json"))["files"]))' 2>/dev/null)
GROUP_BENCH_MODELS := formal/formal_cells.sv tb/fakeregfile_64x64.sv
GROUP_BENCH_VERILATOR := verilator --binary --timing --assert --timescale 1ps/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(GROUP_BENCH_JOBS) --top-module ccm_group_tb -o bench
GROUP_BENCH_PLUSARGS := +verilator+seed+$(GROUP_BENCH_SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000

# Prefetch depth and test of each run
GROUP_BENCH_RUNS := 3:refill 4:refill 4:overflow_flush 4:flush_reset_skew

# Build one bench: folder, prefetch depth, RTL files
define group_bench_build
	@test -n "$(GROUP_BENCH_RTL)" || { echo "group-bench: FAIL, no sources read from designs/ccm_group.json"; exit 1; }
	@mkdir -p $(1)
	@echo "group-bench: building $(1) with verilator, PREFETCH_DEPTH $(2), $(GROUP_BENCH_JOBS) jobs"
	@$(GROUP_BENCH_VERILATOR) -GPREFETCH_DEPTH=$(2) --Mdir $(1) $(GROUP_BENCH_MODELS) $(3) tb/ccm_group_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "group-bench: FAIL, the build in $(1) stopped"; exit 1; }
endef

# Run every test on one variant's benches. A test fails on a FAIL result, on a failed
# assertion or on a run that stops without a result.
define group_bench_run
	@for run in $(GROUP_BENCH_RUNS); do \
	  depth=$${run%%:*}; test=$${run#*:}; name=$$test; \
	  if [ $$test = refill ]; then name=refill_depth$$depth; fi; \
	  log=$(1)/$$name.log; \
	  echo "$(2): running $$name, +test=$$test at PREFETCH_DEPTH $$depth"; \
	  status=0; \
	  timeout 300 $(1)/depth$$depth/bench +test=$$test $(GROUP_BENCH_PLUSARGS) > $$log 2>&1 || status=$$?; \
	  { grep -E "^\[[0-9]+\] $$name: " $$log | grep -v " ERROR " || true; } | sed "s/^/  /"; \
	  asserts=$$(grep -c "Assertion failed" $$log || true); \
	  if grep -q "^RESULT $$name PASS" $$log && [ $$status -eq 0 ] && [ $$asserts -eq 0 ]; then \
	    echo "$$name PASS" >> $(1)/results.txt; echo "$(2): $$name PASS"; \
	  elif grep -q "^RESULT $$name \(PASS\|FAIL\)" $$log && [ $$status -eq 0 ]; then \
	    { grep -E " ERROR |Assertion failed" $$log || true; } | head -n 4 | sed "s/^/  /"; \
	    echo "$$name FAIL" >> $(1)/results.txt; \
	    echo "$(2): $$name FAIL, $$(sed -n "s/^RESULT $$name FAIL, //p" $$log), $$asserts failed assertions, log $$log"; \
	  else \
	    tail -n 4 $$log | sed "s/^/  /"; \
	    echo "$$name NO RESULT" >> $(1)/results.txt; \
	    echo "$(2): $$name FAIL, the run stopped without a result (exit status $$status), log $$log"; \
	  fi; \
	done
endef

# Benches of the current RTL
$(GROUP_BENCH_BUILD)/current/depth%/bench: $(GROUP_BENCH_MODELS) $(GROUP_BENCH_RTL) tb/ccm_group_tb.sv flow/group_bench.mk
	$(call group_bench_build,$(@D),$*,$(GROUP_BENCH_RTL))

group-bench: $(GROUP_BENCH_BUILD)/current/depth3/bench $(GROUP_BENCH_BUILD)/current/depth4/bench
	@rm -f $(GROUP_BENCH_BUILD)/current/results.txt
	$(call group_bench_run,$(GROUP_BENCH_BUILD)/current,group-bench)
	@failed=$$(grep -cv " PASS$$" $(GROUP_BENCH_BUILD)/current/results.txt || true); \
	if [ $$failed -eq 0 ]; then \
	  echo "group-bench: PASS"; \
	else \
	  echo "group-bench: FAIL, $$failed of $(words $(GROUP_BENCH_RUNS)) tests failed"; exit 1; \
	fi

# Benches of the RTL before the mend, from copies of its files. The copies are rewritten
# only when their content changes, so the benches rebuild only then.
GROUP_BENCH_FROZEN_RTL := $(addprefix $(GROUP_BENCH_BUILD)/frozen/,$(GROUP_BENCH_RTL))

$(GROUP_BENCH_BUILD)/frozen/rtl.stamp: FORCE
	@test -n "$(GROUP_BENCH_RTL)" || { echo "group-bench-frozen: FAIL, no sources read from designs/ccm_group.json"; exit 1; }
	@mkdir -p $(@D)/rtl
	@for file in $(GROUP_BENCH_RTL); do \
	  git show $(GROUP_BENCH_FROZEN):$$file > $(@D)/$$file.new || { echo "group-bench-frozen: FAIL, no $$file at $(GROUP_BENCH_FROZEN)"; exit 1; }; \
	  if cmp -s $(@D)/$$file.new $(@D)/$$file; then rm $(@D)/$$file.new; else mv $(@D)/$$file.new $(@D)/$$file; fi; \
	done
	@cd $(@D) && sha256sum $(GROUP_BENCH_RTL) > rtl.stamp.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "group-bench-frozen: RTL copied from $(GROUP_BENCH_FROZEN)"; fi

$(GROUP_BENCH_BUILD)/frozen/depth%/bench: $(GROUP_BENCH_BUILD)/frozen/rtl.stamp $(GROUP_BENCH_MODELS) tb/ccm_group_tb.sv flow/group_bench.mk
	$(call group_bench_build,$(@D),$*,$(GROUP_BENCH_FROZEN_RTL))

# Every test must fail on the RTL before the mend, with a result of its own
group-bench-frozen: $(GROUP_BENCH_BUILD)/frozen/depth3/bench $(GROUP_BENCH_BUILD)/frozen/depth4/bench
	@rm -f $(GROUP_BENCH_BUILD)/frozen/results.txt
	$(call group_bench_run,$(GROUP_BENCH_BUILD)/frozen,group-bench-frozen)
	@passed=$$(grep -c " PASS$$" $(GROUP_BENCH_BUILD)/frozen/results.txt || true); \
	stopped=$$(grep -c " NO RESULT$$" $(GROUP_BENCH_BUILD)/frozen/results.txt || true); \
	if [ $$passed -eq 0 ] && [ $$stopped -eq 0 ]; then \
	  echo "group-bench-frozen: PASS, every test fails on the RTL of $(GROUP_BENCH_FROZEN)"; \
	else \
	  echo "group-bench-frozen: FAIL, $$passed tests pass and $$stopped stop without a result on the RTL of $(GROUP_BENCH_FROZEN)"; exit 1; \
	fi
