# Scan shift and four-state reset checks

.PHONY: scan-shift scan-shift-ccm_group scan-shift-ccm scan-shift-cases
.PHONY: four-state four-state-rtl four-state-netlist four-state-power-up four-state-cases

CHECKS_BUILD ?= build/checks
GROUP_BUILD ?= build/ccm_group
TOP_BUILD ?= build/ccm
GROUP_NETLIST ?= $(GROUP_BUILD)/6_final.v
TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SCAN_SHIFT := python3 scripts/scan_shift.py
FOUR_STATE := python3 scripts/four_state.py

# Shift every chain of each level's netlist
# The top loads the partition's netlist for its eight ccm_group instances, so its chains run through them.
scan-shift: scan-shift-ccm_group scan-shift-ccm
	@echo "scan-shift: PASS, every chain of ccm_group and ccm shifts"

scan-shift-ccm_group:
	$(SCAN_SHIFT) --level ccm_group --netlist $(GROUP_NETLIST) --out $(CHECKS_BUILD)/scan_ccm_group

scan-shift-ccm:
	$(SCAN_SHIFT) --level ccm --netlist $(TOP_NETLIST) --group-netlist $(GROUP_NETLIST) --out $(CHECKS_BUILD)/scan_ccm

# Break one partition chain in a copy of the netlist for each case, and expect a failure
scan-shift-cases:
	@for fault in tests/cases/scan_shift/*.fault; do \
	  name=$$(basename $$fault .fault); \
	  if $(SCAN_SHIFT) --level ccm_group --netlist $(GROUP_NETLIST) --out $(CHECKS_BUILD)/scan_case_$$name \
	      --fault $$fault; then \
	    echo "scan-shift-cases: FAIL, $$name passed"; exit 1; \
	  fi; \
	  grep -q "FAIL, ccm_group" $(CHECKS_BUILD)/scan_case_$$name/result.txt \
	    || { echo "scan-shift-cases: FAIL, $$name stopped before the chain check"; exit 1; }; \
	done
	@echo "scan-shift-cases: PASS, every case fails"

# Reset from unknown registers: the top's RTL with its partitions, and the partition's netlist
# The netlist is run as well because the cell models carry an unknown through the logic, where an RTL
# if statement on an unknown condition quietly takes its else branch. The models can also keep an unknown
# that silicon never holds, so the netlist is run again from known power-up states, and both runs count.
# Every run goes ahead when an earlier one fails, and the target fails at the end if any did.
four-state:
	@failed=""; \
	for run in four-state-rtl four-state-power-up four-state-netlist; do \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "four-state: FAIL,$$failed"; \
	  case "$$failed" in *four-state-netlist*) \
	    grep -q "^four_state " signoff/pending \
	      && echo "four-state: four-state-netlist is a listed miss, see four_state in signoff/pending" \
	      || echo "four-state: four-state-netlist is not listed in signoff/pending";; \
	  esac; \
	  exit 1; \
	fi; \
	echo "four-state: PASS, no control signal unknown after reset in the RTL or the partition's netlist, from any start"

four-state-rtl:
	$(FOUR_STATE) --out $(CHECKS_BUILD)/four_state_rtl

four-state-netlist:
	$(FOUR_STATE) --out $(CHECKS_BUILD)/four_state_netlist --netlist $(GROUP_NETLIST)

# All-zero, all-one and random power-up states of the partition's netlist, which must agree after reset
four-state-power-up:
	$(FOUR_STATE) --out $(CHECKS_BUILD)/four_state_power_up --netlist $(GROUP_NETLIST) --power-up

four-state-cases:
	@for patch in tests/cases/four_state/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  if $(FOUR_STATE) --out $(CHECKS_BUILD)/four_state_case_$$name --patch $$patch; then \
	    echo "four-state-cases: FAIL, $$name passed"; exit 1; \
	  fi; \
	  cat $(CHECKS_BUILD)/four_state_case_$$name/reset_*.log | grep -q "RESULT FAIL" \
	    || { echo "four-state-cases: FAIL, $$name stopped before the check"; exit 1; }; \
	done
	@for fault in tests/cases/four_state/*.fault; do \
	  name=$$(basename $$fault .fault); \
	  if $(FOUR_STATE) --out $(CHECKS_BUILD)/four_state_case_$$name --netlist $(GROUP_NETLIST) --fault $$fault; then \
	    echo "four-state-cases: FAIL, $$name passed"; exit 1; \
	  fi; \
	  grep -q "RESULT FAIL" $(CHECKS_BUILD)/four_state_case_$$name/reset_4.log \
	    || { echo "four-state-cases: FAIL, $$name stopped before the check"; exit 1; }; \
	done
	@for fault in tests/cases/four_state/*.power_up; do \
	  name=$$(basename $$fault .power_up); \
	  if $(FOUR_STATE) --out $(CHECKS_BUILD)/four_state_case_$$name --netlist $(GROUP_NETLIST) --power-up \
	      --fault $$fault; then \
	    echo "four-state-cases: FAIL, $$name passed"; exit 1; \
	  fi; \
	  grep -q "differs from start zero" $(CHECKS_BUILD)/four_state_case_$$name/result.txt \
	    || { echo "four-state-cases: FAIL, $$name stopped before the starts were compared"; exit 1; }; \
	done
	@echo "four-state-cases: PASS, every case fails"

# The top's early derate on the partition copies against the partition's views
# Each views folder holds, beside each corner's model, the early ratio of the partition's outputs; the top's
# factor must be at most the partition's own early derate times the smallest ratio (scripts/check_views_early.py).
.PHONY: views-early views-early-cases
VIEWS_EARLY_DIRS ?= $(GROUP_BUILD)/views
VIEWS_EARLY = python3 scripts/check_views_early.py --partition-sdc constraints/ccm_group.func.sdc \
  constraints/ccm_group.shift.sdc
VIEWS_EARLY_TOP = --top-sdc constraints/ccm.func.sdc constraints/ccm.shift.sdc

views-early:
	$(VIEWS_EARLY) $(VIEWS_EARLY_TOP) --views $(VIEWS_EARLY_DIRS)

# The committed ratios pass, and each bad input fails for its own reason
views-early-cases:
	@cases=tests/cases/views_early; out=$(CHECKS_BUILD)/views_early_cases; mkdir -p $$out; \
	$(VIEWS_EARLY) $(VIEWS_EARLY_TOP) --views $$cases/good > $$out/good.log \
	  || { cat $$out/good.log; echo "views-early-cases: FAIL, the good ratios failed"; exit 1; }; \
	for name in low_ratio:"is kinder than" missing_corner:"ccm_group_FF.early is missing" \
	    no_derate.sdc:"0 lines of the early derate"; do \
	  input=$${name%%:*}; says=$${name#*:}; \
	  if [ "$$input" = no_derate.sdc ]; then \
	    args="--top-sdc $$cases/$$input --views $$cases/good"; \
	  else \
	    args="$(VIEWS_EARLY_TOP) --views $$cases/$$input"; \
	  fi; \
	  if $(VIEWS_EARLY) $$args > $$out/$$input.log; then \
	    echo "views-early-cases: FAIL, $$input passed"; exit 1; \
	  fi; \
	  grep -q "FAIL, .*$$says" $$out/$$input.log \
	    || { cat $$out/$$input.log; echo "views-early-cases: FAIL, $$input failed for another reason"; exit 1; }; \
	done
	@echo "views-early-cases: PASS, the good ratios pass and every bad input fails"
