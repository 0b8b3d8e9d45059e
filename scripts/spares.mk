# Spare cell checks of the ECO databases

SPARES_DIR ?= build/checks/spares
SPARES_PERIOD_PS ?= 1300
SPARES_OPENROAD = timeout 900 openroad -no_init -exit -threads 4
SPARES_ENV = BUILD_DIR=$(dir $(DB)) CORE_PERIOD_PS=$(SPARES_PERIOD_PS)

.PHONY: spares_place spares_check spares_check-bad spares_clock_slew spares_clock_slew-bad

# Place the groups on a start database apart from the ECO stage, legalize and write $(SPARES_DIR)/spares.odb
# The start database's parasitics stand in for the spares database's, whose tie nets alone are new and unrouted.
SPARES_START ?= build/tme/final.odb

spares_place:
	@mkdir -p $(SPARES_DIR)
	@echo "spares_place: $(SPARES_START), log in $(SPARES_DIR)/place.log"
	@BUILD_DIR=$(dir $(SPARES_START)) CORE_PERIOD_PS=$(SPARES_PERIOD_PS) SPARES_START_ODB=$(SPARES_START) \
	  SPARES_OUT=$(SPARES_DIR) $(SPARES_OPENROAD) tests/cases/spares_place.tcl > $(SPARES_DIR)/place.log 2>&1 \
	  || (grep -v "^\[INFO ODB" $(SPARES_DIR)/place.log | tail -20; echo "spares_place: FAILED"; exit 1)
	@grep -E "^spares: [0-9]+ groups|^spares: worst|^spares_place:" $(SPARES_DIR)/place.log
	@for corner in slow fast; do \
	  ln -sf $(abspath $(basename $(SPARES_START)))_$$corner.spef $(SPARES_DIR)/spares_$$corner.spef; \
	done
	@echo "spares_place: linked the start database's parasitics to $(SPARES_DIR)/spares_slow.spef and _fast.spef"

# Groups, register distance, ties, open outputs and dont_touch of the spare cells in DB
spares_check:
	@[ -n "$(DB)" ] || { echo "SPARES FAIL: set DB to the database"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	@echo "spares_check: $(DB), log in $(SPARES_DIR)/check.log"
	@$(SPARES_ENV) SPARES_DB=$(DB) $(SPARES_OPENROAD) scripts/check_spares.tcl > $(SPARES_DIR)/check.log 2>&1; \
	  status=$$?; \
	  grep -E "^(spares:|PASS|FAIL|SPARES)" $(SPARES_DIR)/check.log; \
	  if [ $$status -eq 124 ]; then echo "SPARES FAIL: openroad timed out"; fi; \
	  if [ $$status -ne 0 ] && ! grep -q "^SPARES FAIL" $(SPARES_DIR)/check.log; then \
	    tail -5 $(SPARES_DIR)/check.log; echo "SPARES FAIL: the check did not finish"; fi; \
	  exit $$status

# Show that the check fails on a spares database (DB) with the group removed whose loss leaves a register farthest
# from the rest, and on one with a spare flop's scan enable left open
$(SPARES_DIR)/bad_%.odb: FORCE_SPARES
	@mkdir -p $(SPARES_DIR)
	@$(SPARES_ENV) SPARES_CASE=$* SPARES_CASE_ODB=$(DB) SPARES_CASE_OUT=$@ $(SPARES_OPENROAD) tests/cases/spares_bad.tcl \
	  > $(SPARES_DIR)/bad_$*.log 2>&1 || (tail -20 $(SPARES_DIR)/bad_$*.log; echo "spares_check-bad: FAILED, no $@"; exit 1)
	@grep "^spares_case:" $(SPARES_DIR)/bad_$*.log

.PHONY: FORCE_SPARES
FORCE_SPARES:

spares_check-bad: $(SPARES_DIR)/bad_remove_group.odb $(SPARES_DIR)/bad_open_input.odb
	@echo "spares_check-bad: one group removed, which must fail on register distance alone"
	@if $(MAKE) -s -f scripts/spares.mk spares_check DB=$(SPARES_DIR)/bad_remove_group.odb \
	  SPARES_DIR=$(SPARES_DIR)/remove_group > $(SPARES_DIR)/remove_group.log 2>&1; \
	  then echo "spares_check-bad: FAILED, the check passed a missing group"; exit 1; fi
	@grep -E "^(FAIL|SPARES)" $(SPARES_DIR)/remove_group.log
	@grep -q -E "^FAIL spares distance: [0-9]+ registers farther than 25.0 um from a group" $(SPARES_DIR)/remove_group.log \
	  && [ $$(grep -c "^FAIL" $(SPARES_DIR)/remove_group.log) -eq 1 ] \
	  || (echo "spares_check-bad: FAILED, the missing group failed for another reason"; exit 1)
	@echo "spares_check-bad: one spare flop input open, which must fail on its tie alone"
	@if $(MAKE) -s -f scripts/spares.mk spares_check DB=$(SPARES_DIR)/bad_open_input.odb \
	  SPARES_DIR=$(SPARES_DIR)/open_input > $(SPARES_DIR)/open_input.log 2>&1; \
	  then echo "spares_check-bad: FAILED, the check passed an open spare input"; exit 1; fi
	@grep -E "^(FAIL|SPARES)" $(SPARES_DIR)/open_input.log
	@grep -q "^FAIL spares ties: 1 spare input pins .*, first: spare_0_0_flop0/SE (open)$$" $(SPARES_DIR)/open_input.log \
	  && grep -q "^FAIL spares flops: 1 spare flop pins .*, first: spare_0_0_flop0/SE$$" $(SPARES_DIR)/open_input.log \
	  && [ $$(grep -c "^FAIL" $(SPARES_DIR)/open_input.log) -eq 2 ] \
	  || (echo "spares_check-bad: FAILED, the open input failed for another reason"; exit 1)
	@echo "spares_check-bad: passed, the check failed on the missing group and on the open input"

# Clock slew check of DB in func at the slow corner with the spare flops of SPARES_FLOPS left out
SPARES_FLOPS ?= $(SPARES_DIR)/spare_flops.txt
SPARES_LIMITS ?= signoff/tme_eco1.limits.toml
SPARES_SLEW_LIMIT = python3 -c 'import sys, tomllib; limits = tomllib.load(open(sys.argv[1], "rb")); \
  print(limits.get("limits", {}).get("clock_slew_ps", {"asap7": 60}.get(limits["kit"], "")))'

# $(call spares_clock_slew,SKIP_LIST,FOLDER) runs the check once and keeps its log in FOLDER
define spares_clock_slew
mkdir -p $(2); limit=$$($(SPARES_SLEW_LIMIT) $(SPARES_LIMITS)); \
[ -n "$$limit" ] || { echo "CLOCK SLEW FAIL: no clock slew limit in $(SPARES_LIMITS)"; exit 1; }; \
$(SPARES_ENV) CLOCK_SLEW_ODB=$(DB) CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=slow CLOCK_SLEW_LIMIT_PS=$$limit \
  CLOCK_SLEW_WORK=$(2) CLOCK_SLEW_SKIP_LIST=$(1) timeout 1800 openroad -no_init -exit -threads 4 scripts/clock_slew.tcl \
  > $(2)/func_slow.log 2>&1
endef

spares_clock_slew:
	@[ -n "$(DB)" ] && [ -f "$(SPARES_FLOPS)" ] || { echo "CLOCK SLEW FAIL: set DB and SPARES_FLOPS"; exit 1; }
	@echo "spares_clock_slew: $(DB) with the flops of $(SPARES_FLOPS) left out, log in $(SPARES_DIR)/clock_slew"
	@$(call spares_clock_slew,$(SPARES_FLOPS),$(SPARES_DIR)/clock_slew); status=$$?; \
	  grep -E "^clock_slew: .* left out|^(FAIL|CLOCK SLEW)|^Error" $(SPARES_DIR)/clock_slew/func_slow.log; exit $$status

# Show that the check fails on the spares database without the list, and names the spare flops alone
spares_clock_slew-bad:
	@[ -n "$(DB)" ] && [ -f "$(SPARES_FLOPS)" ] || { echo "spares_clock_slew-bad: FAILED, set DB and SPARES_FLOPS"; exit 1; }
	@echo "spares_clock_slew-bad: $(DB) with an empty list, which must fail at the $$(wc -l < $(SPARES_FLOPS)) spare flops"
	@if $(call spares_clock_slew,,$(SPARES_DIR)/clock_slew_bad); \
	  then echo "spares_clock_slew-bad: FAILED, the check passed tied clock pins"; exit 1; fi
	@grep -E "^(FAIL|CLOCK SLEW)|^Error" $(SPARES_DIR)/clock_slew_bad/func_slow.log
	@grep "^FAIL" $(SPARES_DIR)/clock_slew_bad/func_slow.log | sed -n 's/^FAIL clock slew func slow: no rising clock arrival at \(.*\)\/CLK$$/\1/p' \
	  > $(SPARES_DIR)/clock_slew_bad/failed_flops.txt
	@[ -s $(SPARES_DIR)/clock_slew_bad/failed_flops.txt ] \
	  && [ $$(grep -c "^FAIL" $(SPARES_DIR)/clock_slew_bad/func_slow.log) -eq $$(wc -l < $(SPARES_DIR)/clock_slew_bad/failed_flops.txt) ] \
	  && ! grep -v -x -F -f $(SPARES_FLOPS) $(SPARES_DIR)/clock_slew_bad/failed_flops.txt \
	  && grep -q "^CLOCK SLEW FAIL: func slow, 0 of [0-9]* register clock pins over .*, 0 pins without a slew, $$(wc -l < $(SPARES_FLOPS)) register clock pins without a rising arrival$$" \
	    $(SPARES_DIR)/clock_slew_bad/func_slow.log \
	  || (echo "spares_clock_slew-bad: FAILED, the check did not fail at the spare flops alone"; exit 1)
	@echo "spares_clock_slew-bad: passed, the check failed at the $$(wc -l < $(SPARES_FLOPS)) spare flops without a clock"
