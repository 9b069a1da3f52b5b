# Flat timing of both levels, and their IR drops added

.PHONY: flat-timing flat-timing-cases ir-total ir-total-test

GROUP_BUILD ?= build/ccm_group
TOP_BUILD ?= build/ccm
FLAT_BUILD ?= build/flat
FLAT_THREADS ?= 4
FLAT_SESSIONS := func_slow shift_slow func_fast shift_fast

# Netlists and parasitics
# Any stage other than 6_final is timed as an estimate, without parasitics and with ideal clocks.
FLAT_STAGE ?= 6_final
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/$(FLAT_STAGE).v
FLAT_GROUP_NETLIST ?= $(GROUP_BUILD)/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
FLAT_GROUP_SPEF ?= $(GROUP_BUILD)/6_final.spef
FLAT_ESTIMATE := $(if $(filter 6_final,$(FLAT_STAGE)),0,1)
FLAT_COPY_SPEF ?=
# Delay of scan_en's changes after a core_clk edge at its port, in ps (the check's default: half a shift period)
FLAT_SCAN_EN_DELAY ?=
# Clock transition budgets of the partition views, checked at every copy's clock pins (default: the views' own)
FLAT_BUDGETS ?=

FLAT_ENV = FLAT_DIR=$(CURDIR)/$(FLAT_BUILD) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
  TOP_NETLIST=$(CURDIR)/$(FLAT_TOP_NETLIST) GROUP_NETLIST=$(CURDIR)/$(FLAT_GROUP_NETLIST) \
  TOP_SPEF=$(CURDIR)/$(FLAT_TOP_SPEF) GROUP_SPEF=$(CURDIR)/$(FLAT_GROUP_SPEF) COPY_SPEF="$(FLAT_COPY_SPEF)" \
  $(if $(FLAT_SCAN_EN_DELAY),SCAN_EN_DELAY=$(FLAT_SCAN_EN_DELAY)) \
  $(if $(FLAT_BUDGETS),FLAT_BUDGETS=$(CURDIR)/$(FLAT_BUDGETS))

# One sta session for the mode and corner in the shell variable session
# Its log, exit status and wall time stay in the build folder for the summary.
define flat_session
mode=$${session%_*}; corner=$${session#*_}; start=$$(date +%s); status=0; \
  echo "flat: $$mode $$corner started"; \
  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_SDC=$(CURDIR)/constraints/ccm.$$mode.sdc \
    GROUP_SDC=$(CURDIR)/constraints/ccm_group.$$mode.sdc \
    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$$session.log 2>&1 \
    || status=$$?; \
  echo $$(( $$(date +%s) - start )) > $(FLAT_BUILD)/$$session.seconds; \
  echo $$status > $(FLAT_BUILD)/$$session.status
endef

# Run the sessions two at a time, then print one line for each
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(addprefix $(FLAT_BUILD)/,$(addsuffix .status,$(FLAT_SESSIONS)) $(addsuffix .seconds,$(FLAT_SESSIONS)))
	@set -- $(FLAT_SESSIONS); \
	while [ $$# -gt 0 ]; do \
	  for session in $$1 $${2:-}; do ( $(flat_session) ) & done; \
	  wait; shift; [ $$# -gt 0 ] && shift; \
	done; true
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  line=$$(grep -E "^flat: $$mode $$corner (PASS|FAIL)" $(FLAT_BUILD)/$$session.log | tail -1 || true); \
	  status=$$(cat $(FLAT_BUILD)/$$session.status 2>/dev/null || echo none); \
	  seconds=$$(cat $(FLAT_BUILD)/$$session.seconds 2>/dev/null || echo "?"); \
	  if [ -z "$$line" ]; then \
	    line="flat: $$mode $$corner FAIL, no verdict in $(FLAT_BUILD)/$$session.log"; \
	    tail -5 $(FLAT_BUILD)/$$session.log 2>/dev/null || true; \
	  fi; \
	  echo "$$line, $$seconds s"; \
	  if [ "$$status" != 0 ] || [[ "$$line" != *" PASS "* ]]; then failed=1; fi; \
	done; \
	exit $$failed

# Time each case with one partition copy's SPEF edited, and expect that copy's setup to fail
# A case file names the copy, a sed expression for the SPEF and the slack its worst inner path must fall
# below. The flat run already fails on the design itself, so a case passes only when the edited copy's
# own path is the one that fails. Only func at the slow corner is timed, about 14 minutes a case.
# A case with a scan_en_delay line instead times shift at the slow corner with scan_en changing that late,
# and expects the scan_en setup check to fail.
FLAT_CASES ?= $(wildcard tests/cases/flat_timing/*.case)
flat-timing-cases:
	@[ -n "$(strip $(FLAT_CASES))" ] || { echo "flat-timing-cases: FAIL, no case in tests/cases/flat_timing"; exit 1; }
	@for case in $(FLAT_CASES); do \
	  name=$$(basename $$case .case); out=$(FLAT_BUILD)/case_$$name; \
	  scan_en_delay=$$(awk '$$1 == "scan_en_delay" {print $$2}' $$case); \
	  if [ -n "$$scan_en_delay" ]; then \
	    echo "flat-timing-cases: $$name, scan_en changing $$scan_en_delay ps after a core_clk edge"; \
	    if $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=shift_slow FLAT_BUILD=$$out \
	        FLAT_SCAN_EN_DELAY=$$scan_en_delay; then \
	      echo "flat-timing-cases: FAIL, $$name passed"; exit 1; \
	    fi; \
	    slack=$$(awk '$$1 == "scan_en" && $$2 == "setup" && $$3 == "WNS" {print $$4}' $$out/shift_slow.rpt 2>/dev/null); \
	    if [ -z "$$slack" ]; then \
	      echo "flat-timing-cases: FAIL, $$name stopped before scan_en was timed"; exit 1; \
	    fi; \
	    if ! awk -v slack=$$slack 'BEGIN {exit !(slack < 0)}'; then \
	      echo "flat-timing-cases: FAIL, $$name failed, but scan_en met setup ($$slack ps)"; exit 1; \
	    fi; \
	    echo "flat-timing-cases: $$name fails, scan_en setup at $$slack ps"; \
	    continue; \
	  fi; \
	  budgets=$$(awk '$$1 == "budgets" {print $$2}' $$case); \
	  if [ -n "$$budgets" ]; then \
	    echo "flat-timing-cases: $$name, the copies' clock pins against $$budgets"; \
	    if $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=func_slow FLAT_BUILD=$$out FLAT_BUDGETS=$$budgets; then \
	      echo "flat-timing-cases: FAIL, $$name passed"; exit 1; \
	    fi; \
	    misses=$$(grep -c "^flat: clock pin outside the views' budget" $$out/func_slow.log 2>/dev/null || true); \
	    if [ "$${misses:-0}" -eq 0 ]; then \
	      echo "flat-timing-cases: FAIL, $$name failed, but no clock pin fell outside $$budgets"; exit 1; \
	    fi; \
	    echo "flat-timing-cases: $$name fails, $$misses clock pins outside $$budgets"; \
	    continue; \
	  fi; \
	  copy=$$(awk '$$1 == "copy" {print $$2}' $$case); \
	  edit=$$(sed -n 's/^edit //p' $$case); \
	  limit=$$(awk '$$1 == "slack_below" {print $$2}' $$case); \
	  if [ -z "$$copy" ] || [ -z "$$edit" ] || [ -z "$$limit" ]; then \
	    echo "flat-timing-cases: FAIL, $$case needs copy, edit and slack_below lines"; exit 1; \
	  fi; \
	  echo "flat-timing-cases: $$name, $$copy with its SPEF edited by $$edit"; \
	  mkdir -p $$out; \
	  sed "$$edit" $(FLAT_GROUP_SPEF) > $$out/$$copy.spef; \
	  if cmp -s $(FLAT_GROUP_SPEF) $$out/$$copy.spef; then \
	    echo "flat-timing-cases: FAIL, $$name leaves $(FLAT_GROUP_SPEF) unchanged"; exit 1; \
	  fi; \
	  if $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=func_slow FLAT_BUILD=$$out \
	      FLAT_COPY_SPEF="$$copy $(CURDIR)/$$out/$$copy.spef"; then \
	    echo "flat-timing-cases: FAIL, $$name passed"; exit 1; \
	  fi; \
	  slack=$$(awk -v copy=$$copy '/^Worst setup path inside each copy/ {inside = 1; next} \
	    inside && /^$$/ {exit} inside && $$2 == copy && $$4 == copy {print $$1}' $$out/func_slow.rpt 2>/dev/null); \
	  if [ -z "$$slack" ]; then \
	    echo "flat-timing-cases: FAIL, $$name stopped before the inner paths of $$copy were timed"; exit 1; \
	  fi; \
	  if ! awk -v slack=$$slack -v limit=$$limit 'BEGIN {exit !(slack < limit)}'; then \
	    echo "flat-timing-cases: FAIL, $$name failed, but inside $$copy the worst setup is $$slack ps, not below $$limit"; \
	    exit 1; \
	  fi; \
	  echo "flat-timing-cases: $$name fails, worst setup path inside $$copy at $$slack ps"; \
	done
	@echo "flat-timing-cases: PASS, every case fails"

# Add the worst static drops of the two levels' sign-off runs, per rail
IR_TOP ?= build/signoff/ccm
IR_GROUP ?= build/signoff/ccm_group

ir-total:
	python3 scripts/ir_total.py $(IR_TOP) $(IR_GROUP)

ir-total-test:
	@echo "ir_total: the sum must fail on a made-up pair of runs over 2%"
	! python3 scripts/ir_total.py tests/cases/ir_total_over_limit/ccm tests/cases/ir_total_over_limit/ccm_group
