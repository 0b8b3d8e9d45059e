# Own checks of tme_w6

W6_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
W6_BUILD_DIR ?= build/tme_w6
W6_CHECKS_DIR ?= $(W6_BUILD_DIR)/checks
W6_DESIGN_JSON ?= design_w6.json
W6_SLICE ?= u_slice
W6_WAYS ?= 6
W6_PERIOD_PS ?= 1300
W6_DB ?= $(W6_BUILD_DIR)/final.odb
W6_SCAN_CHAINS ?= $(W6_BUILD_DIR)/scan_chains.txt
W6_TOP := $(shell python3 -c 'import json; print(json.load(open("$(W6_DESIGN_JSON)"))["top"])')
W6_LIMITS ?= signoff/tme_w6.limits.toml
W6_OPENROAD = timeout 1800 openroad -no_init -exit -threads 4

.PHONY: xcheck_w6 gating_w6 proof_w6 scan_shift_w6 slvt_w6 idle_power_w6 clock_report_w6 clock_slew_w6 clock_slew_w6-bad \
  own_checks_w6

# Four-state reset check of the RTL
xcheck_w6:
	@XCHECK_DESIGN=$(W6_DESIGN_JSON) bash tests/xcheck/run_xcheck.sh . $(W6_CHECKS_DIR)/xcheck

# Clock gating check on the testbench, which the design file sets to the wrapper and its ways
gating_w6:
	@GATING_DESIGN=$(W6_DESIGN_JSON) GATING_SLICE=$(W6_SLICE) bash tests/gating/run_gating.sh . $(W6_CHECKS_DIR)/gating

# Strict gate write-back proof with the harness at six ways
proof_w6:
	@PROOF_WAYS=$(W6_WAYS) bash tests/formal/run_proof.sh . $(W6_CHECKS_DIR)/proof

# Walker firmware bit proof at six ways, then at four
.PHONY: walker_proof_w6 walker_proof_w6-bad

walker_proof_w6:
	@failed=""; \
	for ways in $(W6_WAYS) 4; do \
	  echo "walker_proof_w6: WAYS = $$ways"; \
	  PROOF_WAYS=$$ways bash tests/formal/run_walker_proof.sh . $(W6_CHECKS_DIR)/walker_proof_$$ways \
	    || failed="$$failed $$ways"; \
	done; \
	if [ -n "$$failed" ]; then echo "walker_proof_w6: FAIL at WAYS =$$failed"; exit 1; fi; \
	echo "walker_proof_w6: PASS"

# Show that the proof fails when strict operations carry the firmware bit
walker_proof_w6-bad:
	@rm -rf $(W6_CHECKS_DIR)/walker_proof_bad
	@mkdir -p $(W6_CHECKS_DIR)/walker_proof_bad/copy/tests
	@cp -r rtl macros $(W6_CHECKS_DIR)/walker_proof_bad/copy/
	@cp -r tests/formal $(W6_CHECKS_DIR)/walker_proof_bad/copy/tests/
	@patch -s -d $(W6_CHECKS_DIR)/walker_proof_bad/copy -p1 < tests/cases/walker_firmware_strict_op.patch
	@echo "walker_proof_w6-bad: walker_firmware_strict_op, which must fail with a counterexample"
	@if PROOF_WAYS=$(W6_WAYS) PROOF_TASKS=bmc bash tests/formal/run_walker_proof.sh \
	  $(W6_CHECKS_DIR)/walker_proof_bad/copy $(W6_CHECKS_DIR)/walker_proof_bad \
	  > $(W6_CHECKS_DIR)/walker_proof_bad.log 2>&1; \
	  then echo "walker_proof_w6-bad: FAIL, the proof passed strict operations with the firmware bit"; exit 1; fi
	@grep "^walker proof: \|^WALKER PROOF FAIL" $(W6_CHECKS_DIR)/walker_proof_bad.log
	@grep -q "^WALKER PROOF FAIL: task bmc returned FAIL" $(W6_CHECKS_DIR)/walker_proof_bad.log \
	  || (echo "walker_proof_w6-bad: FAIL, the proof failed for another reason"; exit 1)
	@grep -q "^walker proof: Output [0-9]* of miter .* was asserted" $(W6_CHECKS_DIR)/walker_proof_bad.log \
	  || (echo "walker_proof_w6-bad: FAIL, no assertion was broken"; exit 1)
	@echo "walker_proof_w6-bad: PASS, the proof failed on the bad strict operations with a counterexample"

# Shift through every chain of the stitched database
scan_shift_w6:
	@[ -n "$(W6_TOP)" ] || { echo "SCAN SHIFT FAIL: no top in $(W6_DESIGN_JSON)"; exit 1; }
	@SCAN_TOP=$(W6_TOP) $(MAKE) --no-print-directory -f scripts/scan.mk scan_shift SCAN_DB=$(W6_DB) \
	  SCAN_CHAINS=$(W6_SCAN_CHAINS) SCAN_WORK=$(W6_CHECKS_DIR)/scan_shift

# SLVT share of the standard cells against the specification's 32%
slvt_w6:
	@$(MAKE) --no-print-directory -f scripts/checks.mk slvt DB=$(W6_DB) LIMIT=32 CHECKS_DIR=$(W6_CHECKS_DIR)

# Standard-cell idle power against the workload at 1300 ps, on the testbench of the wrapper
idle_power_w6:
	@IDLE_POWER_DESIGN=$(W6_DESIGN_JSON) IDLE_POWER_WORK=$(W6_CHECKS_DIR)/idle_power \
	  IDLE_POWER_PERIOD_PS=$(W6_PERIOD_PS) bash scripts/idle_power/run_idle_power.sh $(W6_DB) 15

# Insertion delay and skew of each gated clock, with the unit gates and SRAMs found under the slice's prefix
clock_report_w6:
	@mkdir -p $(W6_CHECKS_DIR)
	@echo "clock_report_w6: $(W6_DB), log in $(W6_CHECKS_DIR)/clock_report.log"
	@[ -f $(W6_DB) ] || { echo "clock_report_w6: FAILED, $(W6_DB) is missing"; exit 1; }
	@BUILD_DIR=$(W6_BUILD_DIR) CORE_PERIOD_PS=$(W6_PERIOD_PS) CLOCK_REPORT_ODB=$(W6_DB) \
	  CLOCK_REPORT_PREFIX=$(W6_SLICE). $(W6_OPENROAD) scripts/clock_tree_report.tcl \
	  > $(W6_CHECKS_DIR)/clock_report.log 2>&1; status=$$?; \
	  sed -n '/^Insertion delay/,/^SRAM clock pins/p' $(W6_CHECKS_DIR)/clock_report.log; \
	  grep "^clock tree report: found" $(W6_CHECKS_DIR)/clock_report.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(W6_CHECKS_DIR)/clock_report.log; \
	    echo "clock_report_w6: FAILED with exit status $$status"; exit 1; fi; \
	  echo "clock_report_w6: passed"

# Slew at every pin of the clock tree, insertion delay and skew, in each mode at both corners, one session each
# The register clock pins are held to clock_slew_ps of the limits file, or to sign-off's bar for ASAP7 (60 ps) where
# the file sets none.
CLOCK_SLEW_LIMIT = python3 -c 'import sys, tomllib; limits = tomllib.load(open(sys.argv[1], "rb")); \
  print(limits.get("limits", {}).get("clock_slew_ps", {"asap7": 60}.get(limits["kit"], "")))'

# $(call clock_slew_w6,DATABASE,MODE,CORNER,LIMIT,FOLDER) runs the check once and keeps its log in FOLDER
define clock_slew_w6
BUILD_DIR=$(W6_BUILD_DIR) CORE_PERIOD_PS=$(W6_PERIOD_PS) CLOCK_SLEW_ODB=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3) \
  CLOCK_SLEW_LIMIT_PS=$(4) CLOCK_SLEW_WORK=$(5) $(W6_OPENROAD) scripts/clock_slew.tcl > $(5)/$(2)_$(3).log 2>&1
endef

clock_slew_w6:
	@mkdir -p $(W6_CHECKS_DIR)/clock_slew
	@limit=$$($(CLOCK_SLEW_LIMIT) $(W6_LIMITS)); \
	[ -n "$$limit" ] || { echo "clock_slew_w6: FAILED, no clock slew limit in $(W6_LIMITS)"; exit 1; }; \
	failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "clock_slew_w6: $(W6_DB), $$mode at $$corner, log in $(W6_CHECKS_DIR)/clock_slew/$${mode}_$$corner.log"; \
	    $(call clock_slew_w6,$(W6_DB),$${mode},$${corner},$$limit,$(W6_CHECKS_DIR)/clock_slew) \
	      || failed="$$failed $$mode/$$corner"; \
	    sed -n '/^Clock slew in mode/,/^$$/p;/^Insertion delay/,/^$$/p' $(W6_CHECKS_DIR)/clock_slew/$${mode}_$$corner.log; \
	    grep -E "^(FAIL|CLOCK SLEW)|^Error" $(W6_CHECKS_DIR)/clock_slew/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock_slew_w6: FAILED at$$failed"; exit 1; fi; \
	echo "clock_slew_w6: passed"

# Show that it fails on a database whose busiest leaf clock buffer is swapped for the smallest buffer, and that it
# names the register clock pins behind that buffer alone
clock_slew_w6-bad:
	@rm -rf $(W6_CHECKS_DIR)/clock_slew_bad
	@mkdir -p $(W6_CHECKS_DIR)/clock_slew_bad
	@echo "clock_slew_w6-bad: weakening one leaf clock buffer of $(W6_DB)"
	@CLOCK_SLEW_CASE_ODB=$(W6_DB) CLOCK_SLEW_CASE_OUT=$(W6_CHECKS_DIR)/clock_slew_bad $(W6_OPENROAD) \
	  tests/cases/clock_slew_weak_buffer.tcl > $(W6_CHECKS_DIR)/clock_slew_bad/case.log 2>&1 \
	  || (tail -20 $(W6_CHECKS_DIR)/clock_slew_bad/case.log; echo "clock_slew_w6-bad: FAILED, no bad database"; exit 1)
	@grep "^clock_slew_case:" $(W6_CHECKS_DIR)/clock_slew_bad/case.log
	@ln -s $(abspath $(basename $(W6_DB))_slow.spef) $(W6_CHECKS_DIR)/clock_slew_bad/final_slow.spef
	@echo "clock_slew_w6-bad: checking func at the slow corner, which must fail"
	@limit=$$($(CLOCK_SLEW_LIMIT) $(W6_LIMITS)); \
	if $(call clock_slew_w6,$(W6_CHECKS_DIR)/clock_slew_bad/final.odb,func,slow,$$limit,$(W6_CHECKS_DIR)/clock_slew_bad); \
	then echo "clock_slew_w6-bad: FAILED, the check passed a weak clock buffer"; exit 1; fi
	@grep -E "^(FAIL|CLOCK SLEW)" $(W6_CHECKS_DIR)/clock_slew_bad/func_slow.log
	@grep "^FAIL clock slew func slow: .* ps at " $(W6_CHECKS_DIR)/clock_slew_bad/func_slow.log | sed 's/.* ps at //' \
	  > $(W6_CHECKS_DIR)/clock_slew_bad/failed_pins.txt
	@[ -s $(W6_CHECKS_DIR)/clock_slew_bad/failed_pins.txt ] \
	  && ! grep -v -x -F -f $(W6_CHECKS_DIR)/clock_slew_bad/sinks.txt $(W6_CHECKS_DIR)/clock_slew_bad/failed_pins.txt \
	  || (echo "clock_slew_w6-bad: FAILED, the check did not name the weak buffer's register clock pins alone"; exit 1)
	@echo "clock_slew_w6-bad: passed, the check failed on the register clock pins behind the weak buffer"

# Show that it fails where a tighter slew limit of 100 ps puts the leaf buffer inputs and SRAM clock pins over their
# Liberty limit, and that it names them
.PHONY: clock_slew_w6-bad-limit
clock_slew_w6-bad-limit:
	@rm -rf $(W6_CHECKS_DIR)/clock_slew_bad_limit
	@mkdir -p $(W6_CHECKS_DIR)/clock_slew_bad_limit
	@echo "clock_slew_w6-bad-limit: func at the slow corner with tests/cases/clock_slew_tight_limit.sdc, which must fail"
	@limit=$$($(CLOCK_SLEW_LIMIT) $(W6_LIMITS)); \
	if CLOCK_SLEW_EXTRA_SDC=tests/cases/clock_slew_tight_limit.sdc \
	  $(call clock_slew_w6,$(W6_DB),func,slow,$$limit,$(W6_CHECKS_DIR)/clock_slew_bad_limit); \
	then echo "clock_slew_w6-bad-limit: FAILED, the check passed clock pins over their Liberty limit"; exit 1; fi
	@grep -E "^CLOCK SLEW" $(W6_CHECKS_DIR)/clock_slew_bad_limit/func_slow.log
	@grep -q "^FAIL clock slew func slow: buffer or inverter .* over its Liberty limit of 100.00 ps" \
	  $(W6_CHECKS_DIR)/clock_slew_bad_limit/func_slow.log \
	  && grep -q "^CLOCK SLEW FAIL: func slow, 0 of [0-9]* register clock pins over" $(W6_CHECKS_DIR)/clock_slew_bad_limit/func_slow.log \
	  || (echo "clock_slew_w6-bad-limit: FAILED, the check failed for another reason"; exit 1)
	@echo "clock_slew_w6-bad-limit: passed, the check named the clock tree pins over the tighter limit"

# Every check above in series, each run even when another fails
# The database checks take W6_DB, the final database unless it is set, and the settings above pass to each run.
W6_CHECKS = xcheck_w6 gating_w6 proof_w6 walker_proof_w6 scan_shift_w6 slvt_w6 idle_power_w6 clock_report_w6
W6_SETTINGS = $(foreach name,W6_BUILD_DIR W6_CHECKS_DIR W6_DESIGN_JSON W6_SLICE W6_WAYS W6_PERIOD_PS W6_DB \
  W6_SCAN_CHAINS,$(name)=$($(name)))

own_checks_w6:
	@failed=""; \
	for check in $(W6_CHECKS); do \
	  echo "own_checks_w6: make $$check"; \
	  $(MAKE) --no-print-directory -f $(W6_CHECKS_MK) $$check $(W6_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own_checks_w6: FAILED:$$failed"; exit 1; fi; \
	echo "own_checks_w6: all passed"
