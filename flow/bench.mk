# Directed bench runs

.PHONY: bench-underflow

BENCH_UNDERFLOW_BUILD ?= build/bench_underflow
BENCH_UNDERFLOW_SEED ?= 1
BENCH_JOBS ?= 4

# The partition's RTL and bench files in design order, then the clock gate model of the proofs,
# because the RTL instantiates the kit's ICG cell and the kit's model is a UDP that Verilator cannot read.
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("designs/ccm_group.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
BENCH_MODELS := formal/formal_cells.sv
BENCH_VERILATOR := verilator --timing --timescale 1ns/1fs -DFUNCTIONAL --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --cc --main --exe --build -j $(BENCH_JOBS) --top-module ccm_tb -o bench -Irtl -Itb

# Build the bench from the partition's RTL
$(BENCH_UNDERFLOW_BUILD)/obj/bench: $(BENCH_MODELS) $(BENCH_SOURCES) flow/bench.mk
	@test -n "$(BENCH_SOURCES)" || { echo "bench-underflow: FAIL, no sources read from designs/ccm_group.json"; exit 1; }
	@mkdir -p $(BENCH_UNDERFLOW_BUILD)
	@echo "bench-underflow: building with verilator, $(BENCH_JOBS) jobs, in $(BENCH_UNDERFLOW_BUILD)"
	@$(BENCH_VERILATOR) --Mdir $(BENCH_UNDERFLOW_BUILD)/obj $(BENCH_MODELS) $(BENCH_SOURCES) \
	  > $(BENCH_UNDERFLOW_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_UNDERFLOW_BUILD)/build.log; echo "bench-underflow: FAIL, the build stopped"; exit 1; }

# Run the refill underflow test on its own, at any seed
bench-underflow: $(BENCH_UNDERFLOW_BUILD)/obj/bench
	@echo "bench-underflow: running +test=refill_underflow with seed $(BENCH_UNDERFLOW_SEED)"
	@status=0; \
	$< +test=refill_underflow +verilator+seed+$(BENCH_UNDERFLOW_SEED) +period_ns=0.941 \
	  > $(BENCH_UNDERFLOW_BUILD)/run.log 2>&1 || status=$$?; \
	{ grep -E "refill_underflow: " $(BENCH_UNDERFLOW_BUILD)/run.log || true; } | tail -n 4; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_UNDERFLOW_BUILD)/run.log; then \
	  echo "bench-underflow: PASS"; \
	else \
	  { grep -E "BENCH ERROR|%Error|watchdog|BENCH FAIL" $(BENCH_UNDERFLOW_BUILD)/run.log || tail -n 6 $(BENCH_UNDERFLOW_BUILD)/run.log; } | tail -n 6; \
	  echo "bench-underflow: FAIL, exit status $$status, log in $(BENCH_UNDERFLOW_BUILD)/run.log"; exit 1; \
	fi

# Refill cycle model
# The current refill and deletion rules at depths 3 and 4 over up to four channels must leave every slot a
# head at an occupancy of three or more, and must never hold back a deletion for a channel paced at its
# nominal share in each mode. The frozen rules are run as the bad input and must lose a slot.
.PHONY: refill-model
REFILL_MODEL_BUILD ?= build/refill_model

$(REFILL_MODEL_BUILD)/refill_model: scripts/refill_model.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -o $@ $<

refill-model: $(REFILL_MODEL_BUILD)/refill_model
	$< --depth 3 --channels 4
	$< --depth 4 --channels 4
	$< --depth 3 --channels 3 --pace 10
	$< --depth 4 --channels 3 --pace 10
	$< --depth 3 --channels 2 --pace 5
	$< --depth 4 --channels 2 --pace 5
	$< --depth 3 --channels 1 --pace 2
	$< --depth 4 --channels 1 --pace 2
	@echo "refill-model: the frozen rules must lose a slot"
	! $< --depth 4 --channels 2 --frozen
	! $< --depth 3 --channels 2 --frozen
	@echo "refill-model: PASS"
