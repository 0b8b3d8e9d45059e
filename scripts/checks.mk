# Own checks of tme

CHECKS_DIR ?= build/checks
CHECKS_OPENROAD = openroad -no_init -exit -threads 4

.PHONY: rotation rotation_w6 rotation-bad xcheck xcheck-bad slvt slvt-bad slvt-bad-empty checks-bad gating gating-bad gating-probe proof proof-bad

# Four-state reset check of the RTL
xcheck:
	@bash tests/xcheck/run_xcheck.sh . $(CHECKS_DIR)/xcheck

# Show that it fails on a match queue whose count has lost its reset
xcheck-bad:
	@rm -rf $(CHECKS_DIR)/xcheck_bad
	@mkdir -p $(CHECKS_DIR)/xcheck_bad/copy/tests
	@cp -r design.json rtl macros $(CHECKS_DIR)/xcheck_bad/copy/
	@cp -r tests/xcheck $(CHECKS_DIR)/xcheck_bad/copy/tests/
	@echo "xcheck-bad: applying tests/cases/xcheck_no_reset.patch to a copy of the RTL"
	@patch -s -d $(CHECKS_DIR)/xcheck_bad/copy -p1 < tests/cases/xcheck_no_reset.patch
	@bash tests/xcheck/run_xcheck.sh $(CHECKS_DIR)/xcheck_bad/copy $(CHECKS_DIR)/xcheck_bad

# SLVT share of the standard cells against the specification's 32%
DB ?= build/tme/final.odb
LIMIT ?= 32

slvt:
	@mkdir -p $(CHECKS_DIR)
	@echo "slvt: $(DB) against $(LIMIT)%, log in $(CHECKS_DIR)/slvt.log"
	@SLVT_DB=$(DB) SLVT_LIMIT_PCT=$(LIMIT) timeout 600 $(CHECKS_OPENROAD) scripts/slvt_share.tcl \
	  > $(CHECKS_DIR)/slvt.log 2>&1; status=$$?; \
	  grep -v -E "^(OpenROAD |Features included|This program is licensed|Components of this program)" $(CHECKS_DIR)/slvt.log; \
	  if [ $$status -eq 124 ]; then echo "FAIL slvt: openroad timed out"; fi; \
	  exit $$status

# Show that it fails on ten cells with three SLVT (30%) against a limit of 24%, and on a database without cells
$(CHECKS_DIR)/slvt_mix.odb $(CHECKS_DIR)/slvt_none.odb: $(CHECKS_DIR)/%.odb: tests/cases/slvt_case.v tests/cases/slvt_case.tcl
	@mkdir -p $(CHECKS_DIR)
	@SLVT_CASE_TOP=$* SLVT_CASE_DB=$@ $(CHECKS_OPENROAD) tests/cases/slvt_case.tcl > $(CHECKS_DIR)/$*.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/$*.log; exit 1)

slvt-bad: $(CHECKS_DIR)/slvt_mix.odb
	@$(MAKE) -s -f scripts/checks.mk slvt DB=$< LIMIT=24

slvt-bad-empty: $(CHECKS_DIR)/slvt_none.odb
	@$(MAKE) -s -f scripts/checks.mk slvt DB=$<

# Run every bad input and require each check to fail for its own reason
checks-bad:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks-bad: xcheck on a lost reset"
	@! $(MAKE) -s -f scripts/checks.mk xcheck-bad > $(CHECKS_DIR)/xcheck_bad.log 2>&1
	@grep -q "^xcheck: first failure: match_valid is unknown" $(CHECKS_DIR)/xcheck_bad.log
	@echo "checks-bad: slvt with the limit below the share"
	@! $(MAKE) -s -f scripts/checks.mk slvt-bad > $(CHECKS_DIR)/slvt_bad.log 2>&1
	@grep -q "^FAIL slvt: share 30.00% is above the limit of 24.00%" $(CHECKS_DIR)/slvt_bad.log
	@echo "checks-bad: slvt on a database without standard cells"
	@! $(MAKE) -s -f scripts/checks.mk slvt-bad-empty > $(CHECKS_DIR)/slvt_bad_empty.log 2>&1
	@grep -q "^FAIL slvt: .* holds no standard cells" $(CHECKS_DIR)/slvt_bad_empty.log
	@echo "checks-bad: every check failed on its bad input for the expected reason"

# Clock gating check: no gated clock pulses once the ports have been quiet, every gate opens under test_mode
gating:
	@bash tests/gating/run_gating.sh . $(CHECKS_DIR)/gating

# Show that it fails on three gates that stay open in idle: the exception queue's busy term inverted, the FIFO read
# side's enable stuck at 1 and the context gate's test enable stuck at 1. Each case is PATCH:REASON, where REASON is
# what the check must print. These are three of the four mutants that survive the sign-off's draw.
GATING_BAD = "gating_exc_out_busy:+test=idle: the exc_out gate pulsed in" \
  "gating_post_fifo_open:+test=idle: the post_fifo gate pulsed in" \
  "gating_context_test_enable:+test=idle: the context gate pulsed in"

gating-bad-%:
	@rm -rf $(CHECKS_DIR)/gating_bad/$*
	@mkdir -p $(CHECKS_DIR)/gating_bad/$*/copy/tests
	@cp -r design.json rtl macros model tb $(CHECKS_DIR)/gating_bad/$*/copy/
	@cp -r tests/gating $(CHECKS_DIR)/gating_bad/$*/copy/tests/
	@patch -s -d $(CHECKS_DIR)/gating_bad/$*/copy -p1 < tests/cases/$*.patch
	@bash tests/gating/run_gating.sh $(CHECKS_DIR)/gating_bad/$*/copy $(CHECKS_DIR)/gating_bad/$*

gating-bad:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(GATING_BAD); do \
	  patch=$${case%%:*}; reason=$${case#*:}; \
	  echo "gating-bad: $$patch, which must fail with: $$reason"; \
	  if $(MAKE) -s -f scripts/checks.mk gating-bad-$$patch > $(CHECKS_DIR)/$$patch.log 2>&1; then \
	    echo "gating-bad: FAILED, the check passed $$patch"; exit 1; fi; \
	  grep "^GATING FAIL" $(CHECKS_DIR)/$$patch.log; \
	  grep -q -F "GATING FAIL: $$reason" $(CHECKS_DIR)/$$patch.log \
	    || { echo "gating-bad: FAILED, $$patch failed for another reason"; exit 1; }; \
	done; \
	echo "gating-bad: passed, the check failed on each bad gate for the expected reason"

# The fourth surviving mutant, a strict gate enable without its write-back term, as a probe: the check passes it,
# and this target prints the verdict without judging it
gating-probe:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) -s -f scripts/checks.mk gating-bad-gating_strict_writeback > $(CHECKS_DIR)/gating_strict_writeback.log 2>&1; \
	then echo "gating-probe: gating_strict_writeback is not caught: the check passes it"; \
	else grep "^GATING FAIL" $(CHECKS_DIR)/gating_strict_writeback.log; echo "gating-probe: gating_strict_writeback is caught"; fi

# Proof that the strict gate's write-back term never alone holds the gate open, so that the fourth surviving mutant
# changes no gated clock
proof:
	@bash tests/formal/run_proof.sh . $(CHECKS_DIR)/proof

# Show that the proof fails on an issue stage that never picks a write-back
proof-bad:
	@rm -rf $(CHECKS_DIR)/proof_bad
	@mkdir -p $(CHECKS_DIR)/proof_bad/copy/tests
	@cp -r rtl macros $(CHECKS_DIR)/proof_bad/copy/
	@cp -r tests/formal $(CHECKS_DIR)/proof_bad/copy/tests/
	@patch -s -d $(CHECKS_DIR)/proof_bad/copy -p1 < tests/cases/proof_writeback_never_picked.patch
	@echo "proof-bad: proof_writeback_never_picked, which must fail with a counterexample"
	@if PROOF_TASKS=bmc bash tests/formal/run_proof.sh $(CHECKS_DIR)/proof_bad/copy $(CHECKS_DIR)/proof_bad \
	  > $(CHECKS_DIR)/proof_bad.log 2>&1; then echo "proof-bad: FAILED, the proof passed a bad issue stage"; exit 1; fi
	@grep "^proof: \|^PROOF FAIL" $(CHECKS_DIR)/proof_bad.log
	@grep -q "^PROOF FAIL: task bmc returned FAIL" $(CHECKS_DIR)/proof_bad.log \
	  || (echo "proof-bad: FAILED, the proof failed for another reason"; exit 1)
	@echo "proof-bad: passed, the proof failed on the bad issue stage with a counterexample"

# Flush round test of the testbench at four and six ways
rotation:
	@BENCH_DESIGN=design.json bash tb/run_bench.sh . $(CHECKS_DIR)/rotation/design +test=rotation

rotation_w6:
	@BENCH_DESIGN=design_w6.json bash tb/run_bench.sh . $(CHECKS_DIR)/rotation/design_w6 +test=rotation

# Show that the test fails on flush control that takes the lowest confirmed slot
rotation-bad:
	@rm -rf $(CHECKS_DIR)/rotation_bad
	@mkdir -p $(CHECKS_DIR)/rotation_bad/copy
	@cp -r design.json rtl macros model tb $(CHECKS_DIR)/rotation_bad/copy/
	@echo "rotation-bad: applying tests/cases/flush_lowest_first.patch to a copy of the RTL"
	@patch -s -d $(CHECKS_DIR)/rotation_bad/copy -p1 < tests/cases/flush_lowest_first.patch
	@if bash tb/run_bench.sh $(CHECKS_DIR)/rotation_bad/copy $(CHECKS_DIR)/rotation_bad +test=rotation \
	  > $(CHECKS_DIR)/rotation_bad.log 2>&1; then echo "rotation-bad: FAILED, the test passed the lowest-first pick"; exit 1; fi
	@grep -h "^ERROR at .*flushes before its own" $(CHECKS_DIR)/rotation_bad/run.*.log \
	  || (echo "rotation-bad: FAILED, the test failed for another reason"; exit 1)
	@echo "rotation-bad: passed, the test failed on the lowest-first pick"

# Show that the testbench's reset synchronizer check fails on a synchronizer bypassed in functional mode, at both way
# counts: the core one, which is the surviving mutant 23 of the tme_w6 draw, and the host one. Each case is
# PATCH:INSTANCE, where INSTANCE is the synchronizer that the check must name.
RESET_SYNC_BAD = "mutant_w6_23_core_reset_bypass:u_core_rst_sync" "reset_sync_host_bypass:u_host_rst_sync"
RESET_SYNC_DESIGNS ?= design.json design_w6.json
RESET_SYNC_TESTS ?= +test=latency

.PHONY: reset_sync-bad

reset_sync-bad-%:
	@rm -rf $(CHECKS_DIR)/reset_sync_bad/$*
	@mkdir -p $(CHECKS_DIR)/reset_sync_bad/$*/copy
	@cp -r design.json design_w6.json rtl macros model tb $(CHECKS_DIR)/reset_sync_bad/$*/copy/
	@patch -s -d $(CHECKS_DIR)/reset_sync_bad/$*/copy -p1 < tests/cases/$(firstword $(subst @, ,$*)).patch
	@BENCH_DESIGN=$(word 2,$(subst @, ,$*)) bash tb/run_bench.sh $(CHECKS_DIR)/reset_sync_bad/$*/copy \
	  $(CHECKS_DIR)/reset_sync_bad/$* $(RESET_SYNC_TESTS)

reset_sync-bad:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(RESET_SYNC_BAD); do \
	  patch=$${case%%:*}; instance=$${case#*:}; \
	  for design in $(RESET_SYNC_DESIGNS); do \
	    echo "reset_sync-bad: $$patch on $$design, which must fail in $$instance"; \
	    log=$(CHECKS_DIR)/reset_sync_$$patch@$$design.log; \
	    if $(MAKE) -s -f scripts/checks.mk reset_sync-bad-$$patch@$$design > $$log 2>&1; then \
	      echo "reset_sync-bad: FAILED, the testbench passed $$patch on $$design"; exit 1; fi; \
	    grep -m 1 "^ERROR at .*reset synchronizer" $$log; \
	    grep -q "^ERROR at .*reset synchronizer .*\.$$instance\." $$log \
	      || { echo "reset_sync-bad: FAILED, $$patch on $$design failed for another reason"; exit 1; }; \
	  done; \
	done; \
	echo "reset_sync-bad: passed, the check failed on each bypassed synchronizer at both way counts"

# Top-level read of a database's hand-off views: pins, supplies, placement in ASAP7 rows and port timing of the
# Liberty views against the block. DATABASE holds final.def and the SPEF files.
VIEWS ?= build/tme/views
TOP ?= tme
PERIOD ?= 1300
DATABASE ?= $(patsubst %/,%,$(dir $(VIEWS)))

.PHONY: top_read top_read-bad top_read-bad-nominal

top_read:
	@TOP_READ_DIR=$(CHECKS_DIR)/top_read/$(TOP)_$(PERIOD) bash scripts/top_read.sh $(VIEWS) $(TOP) $(PERIOD) $(DATABASE)

# Show that views at nominal delay without supplies, such as release 1.1's in OLD_VIEWS, fail the supply check and
# the comparison on hdr and exc input setup, timed with the reference arrivals of the views in VIEWS
top_read-bad-nominal:
	@out=$(CHECKS_DIR)/top_read_bad_nominal/$(TOP)_$(PERIOD); mkdir -p $$out; \
	if TOP_READ_DIR=$$out TOP_READ_ARRIVALS=$(VIEWS) bash scripts/top_read.sh $(OLD_VIEWS) $(TOP) $(PERIOD) $(DATABASE) \
	  > $$out/top_read.log 2>&1; then echo "top_read-bad-nominal: FAILED, the top read passed $(OLD_VIEWS)"; exit 1; fi; \
	grep -E "^(FAIL|TOP READ)" $$out/top_read.log; \
	for pattern in "liberty slow supply VDD" "top against block SS: more than 5 ps optimistic on.* hdr/setup( |$$)" \
	  "top against block SS: more than 5 ps optimistic on.* exc/setup( |$$)"; do \
	  grep -q -E "^FAIL $$pattern" $$out/top_read.log \
	    || { echo "top_read-bad-nominal: FAILED, no line matches $$pattern"; exit 1; }; \
	done; \
	echo "top_read-bad-nominal: passed, the supply check and the hdr and exc input setup rows failed"

# Show that the pin check fails on a slow view with hdr_valid renamed and scan_en removed
top_read-bad:
	@bash tests/cases/top_read_bad_view.sh $(VIEWS) $(TOP) $(CHECKS_DIR)/top_read_bad/views
	@if TOP_READ_VIEWS=$(CHECKS_DIR)/top_read_bad/views TOP_READ_TOP=$(TOP) TOP_READ_DATABASE=$(DATABASE) \
	  TOP_READ_OUT=$(CHECKS_DIR)/top_read_bad timeout 600 openroad -no_init -exit -threads 1 scripts/top_read.tcl \
	  > $(CHECKS_DIR)/top_read_bad/pins.log 2>&1; then echo "top_read-bad: FAILED, the pin check passed a bad view"; exit 1; fi
	@grep "^FAIL liberty slow pins" $(CHECKS_DIR)/top_read_bad/pins.log
	@grep -q "^FAIL liberty slow pins: .*missing: hdr_valid, scan_en, not in the LEF: hdr_vld" $(CHECKS_DIR)/top_read_bad/pins.log \
	  || (echo "top_read-bad: FAILED, the pin check failed for another reason"; exit 1)
	@echo "top_read-bad: passed, the pin check named the renamed and the removed pin"

# Show that the liberty step refuses a nominal view whose constraint differs from its timed margin
NOMINAL ?= $(patsubst %/,%,$(dir $(VIEWS)))/views_nominal

.PHONY: liberty_views-bad
liberty_views-bad:
	@bash tests/cases/liberty_views_bad.sh $(NOMINAL) $(TOP) $(CHECKS_DIR)/liberty_views_bad

# Outputs that an SRAM reaches, whose clock-to-output arcs would need the SRAM derate
.PHONY: output_startpoints output_startpoints-bad
output_startpoints:
	@OUTPUT_VIEWS=$(VIEWS) OUTPUT_TOP=$(TOP) OUTPUT_DATABASE=$(DATABASE) timeout 900 sta -no_init -no_splash -exit \
	  scripts/output_startpoints.tcl 2>&1 | grep "^output_startpoints" | tee $(CHECKS_DIR)/output_startpoints.log
	@grep -q "^output_startpoints: PASS" $(CHECKS_DIR)/output_startpoints.log

# Show that the check fails when the scan flops stand in for the SRAMs
output_startpoints-bad:
	@if OUTPUT_START_CELLS='SDFH*' OUTPUT_VIEWS=$(VIEWS) OUTPUT_TOP=$(TOP) OUTPUT_DATABASE=$(DATABASE) timeout 900 sta \
	  -no_init -no_splash -exit scripts/output_startpoints.tcl 2>&1 | grep "^output_startpoints" \
	  | tee $(CHECKS_DIR)/output_startpoints_bad.log | grep -q "^output_startpoints: PASS"; then \
	  echo "output_startpoints-bad: FAILED, the check passed"; exit 1; fi
	@grep -q "^output_startpoints: FAIL" $(CHECKS_DIR)/output_startpoints_bad.log \
	  || (echo "output_startpoints-bad: FAILED, the check did not finish"; exit 1)
	@cat $(CHECKS_DIR)/output_startpoints_bad.log
	@echo "output_startpoints-bad: passed, the check failed when flops stood in for the SRAMs"

# Clean read of each corner's Liberty view in OpenSTA and Yosys
.PHONY: liberty_read liberty_read-bad top_read-bad-supply top_read-bad-unsupplied

liberty_read:
	@bash scripts/liberty_read.sh $(CHECKS_DIR)/liberty_read/$(TOP)_$(PERIOD) \
	  $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_typ.lib $(VIEWS)/$(TOP)_fast.lib

# Show that the clean read fails on an undefined bus type, an arc from an undefined pin and a pin without direction
liberty_read-bad:
	@bash tests/cases/liberty_read_bad_view.sh $(VIEWS) $(TOP) $(CHECKS_DIR)/liberty_read_bad/views
	@if bash scripts/liberty_read.sh $(CHECKS_DIR)/liberty_read_bad $(CHECKS_DIR)/liberty_read_bad/views/*.lib \
	  > $(CHECKS_DIR)/liberty_read_bad/read.log 2>&1; then echo "liberty_read-bad: FAILED, the clean read passed a bad view"; exit 1; fi
	@grep "^FAIL" $(CHECKS_DIR)/liberty_read_bad/read.log
	@for pattern in "bus_type sta: .*undefined_type" "bus_type yosys: .*exc_data" "related_pin sta: .*undefined_clock" \
	  "direction yosys: .*direction"; do \
	  grep -q -E "^FAIL liberty read $(TOP)_$$pattern" $(CHECKS_DIR)/liberty_read_bad/read.log \
	    || { echo "liberty_read-bad: FAILED, no line matches $$pattern"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(CHECKS_DIR)/liberty_read_bad/read.log) -eq 4 \
	  || (echo "liberty_read-bad: FAILED, a read failed for another reason"; exit 1)
	@echo "liberty_read-bad: passed, each tool failed on the views that it cannot read cleanly"

# Show that the supply check fails on views stripped of their supply pins, without pg_pin groups, with VDD on the
# typical corner's voltage and with a bus bit that lacks its related power pin
SUPPLY_BAD_CASES = stripped no_pg_pin voltage_map bus_bit

top_read-bad-supply:
	@for case in $(SUPPLY_BAD_CASES); do \
	  bash tests/cases/top_read_bad_supply.sh $$case $(VIEWS) $(TOP) $(DATABASE) $(CHECKS_DIR)/top_read_bad_supply/$$case \
	    || exit 1; \
	done
	@echo "top_read-bad-supply: passed, the supply check failed on each bad view by name"

# Show that the supply check fails on views written without supply pins, such as those of release 1.1
top_read-bad-unsupplied:
	@bash tests/cases/top_read_bad_supply.sh given $(VIEWS) $(TOP) $(DATABASE) \
	  $(CHECKS_DIR)/top_read_bad_supply/given_$(TOP)_$(PERIOD)

# Hand-off views of the three released databases against a reference build, such as a release's
.PHONY: compare_views compare_views-bad
COMPARE_BUILD ?= build

compare_views:
	@[ -n "$(REFERENCE)" ] || { echo "compare_views: FAILED, set REFERENCE to the reference build folder"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@bash scripts/compare_views.sh $(REFERENCE) $(COMPARE_BUILD) > $(CHECKS_DIR)/compare_views.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/compare_views.log; exit $$status

# Show that the comparison fails on a changed and on a missing Liberty view
compare_views-bad:
	@[ -n "$(REFERENCE)" ] || { echo "compare_views-bad: FAILED, set REFERENCE to the reference build folder"; exit 1; }
	@bash tests/cases/compare_views_bad.sh $(REFERENCE) $(CHECKS_DIR)/compare_views_bad
