# Build and sign-off of the six-way derivative tme_w6, called from the Makefile for every target ending in _w6

# The calling make exports the released slice's top, files and build folder, so each is set here outright.
W6_MAKE = 1
BUILD_DIR = build/tme_w6
DESIGN_JSON = design_w6.json
DESIGN_TOP = tme_w6
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOORPLAN_TCL = flow/w6/floorplan.tcl
CHECK_FLOORPLAN_TCL = flow/w6/check_floorplan.tcl
CHECK_FLOORPLAN_BAD_TCL = flow/w6/check_floorplan_bad.tcl
SIGNOFF_TOML = signoff/tme_w6.toml
PICTURE = doc/layout_w6.png

include Makefile
-include scripts/checks_w6.mk
include eco/w6_raise.mk

.PHONY: synth_w6 floorplan_w6 pdn_w6 place_w6 place_gate_w6 test_place_gate_w6 column_demand_w6 check_floorplan_w6 \
  test_check_floorplan_w6 early_w6 bench_w6 cts_w6 route_w6 eco_w6 finish_w6 gds_w6 views_w6 picture_w6 congestion_w6 \
  check_w6 check_flow_w6 signoff_w6 signoff_raise_w6 part_signoff_w6 part_own_checks_w6 part_signoff_raise_w6 \
  part_raise_checks_w6

synth_w6: synth
floorplan_w6: floorplan
pdn_w6: pdn
place_w6: place
check_floorplan_w6: check_floorplan
test_check_floorplan_w6: test_check_floorplan
early_w6: early
bench_w6: bench
cts_w6: cts
route_w6: route
eco_w6: eco
finish_w6: finish
gds_w6: gds
views_w6: views
picture_w6: picture

# M6 demand over each way column, from the columns alone on the floorplan and from net spans on the placed design
$(BUILD_DIR)/column_demand_floorplan.txt: $(BUILD_DIR)/pdn.odb flow/w6/column_demand.tcl
	@DEMAND_ODB=$(BUILD_DIR)/pdn.odb $(OPENROAD) flow/w6/column_demand.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@grep -v -E "^(OpenROAD |Features included|This program is licensed|Components of this program)" $@.log > $@

$(BUILD_DIR)/column_demand_placed.txt: $(BUILD_DIR)/place.odb flow/w6/column_demand.tcl
	@DEMAND_ODB=$(BUILD_DIR)/place.odb DEMAND_PLACED=1 $(OPENROAD) flow/w6/column_demand.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)
	@grep -v -E "^(OpenROAD |Features included|This program is licensed|Components of this program)" $@.log > $@

column_demand_w6: $(BUILD_DIR)/column_demand_floorplan.txt $(BUILD_DIR)/column_demand_placed.txt
	@cat $^

# Placement gate: no negative setup slack at the slow corner before the clock tree, since no ECO round follows
$(BUILD_DIR)/place_gate.passed: $(BUILD_DIR)/place.odb flow/w6/place_gate.sh
	@bash flow/w6/place_gate.sh $(LOGS)/place.log
	@touch $@

place_gate_w6: $(BUILD_DIR)/place_gate.passed

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place_gate.passed

# Show that the gate fails on a placed report with negative slack
test_place_gate_w6:
	@echo "test_place_gate_w6: judging tests/cases/place_gate_negative.log, which must fail"
	@if bash flow/w6/place_gate.sh tests/cases/place_gate_negative.log; then \
	  echo "test_place_gate_w6: FAILED, the gate passed negative slack"; exit 1; fi
	@echo "test_place_gate_w6: passed, the gate failed on negative slack"

# Checks of every landing for the derivative: lock, design and bench, the flush round test, then the flow through
# placement with the floorplan check and the early sign-off
check_w6:
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk -j 3 bench_check_w6 check_flow_w6 rotation_w6

bench_check_w6:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_bench_check -j 4

check_flow_w6:
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk -j 1 SUPPLY_CHECK=placed place
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk -j 6 SUPPLY_CHECK=placed check_floorplan test_check_floorplan early \
	  check_supply place_gate_w6 test_place_gate_w6

# Full build and sign-off of the derivative and of its clock raise
# The base's sign-off and own checks start once its views exist, beside the raise's rounds, and the raise's sign-off
# starts once its GDS exists, beside its views and then its own checks. Every part runs even when another fails: each
# one writes its exit status, and the target fails if any part failed or left no status. signoff_raise_w6 runs the
# raise's parts alone, with their status in the raise's folder.
W6_STATUS = $(BUILD_DIR)/signoff_status
W6_PARTS = flow signoff own_checks raise signoff_raise raise_checks
W6_RAISE_PARTS = raise signoff_raise raise_checks

# $(call signoff_parts_w6,TARGET,PARTS,STATUS) runs the parts side by side and reports each one's exit status
define signoff_parts_w6
	@rm -rf $(3); mkdir -p $(3)
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk -k -j 4 W6_STATUS=$(3) \
	  $(foreach part,$(2),$(if $(filter flow raise,$(part)),$(3)/$(part),part_$(part)_w6)); \
	failed=""; for part in $(2); do \
	  status=$$(cat $(3)/$$part 2> /dev/null || echo none); \
	  echo "$(1): $$part: exit status $$status"; [ "$$status" = 0 ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAILED:$$failed"; exit 1; fi; echo "$(1): every part passed"
endef

signoff_w6:
	$(call signoff_parts_w6,signoff_w6,$(W6_PARTS),$(W6_STATUS))

signoff_raise_w6:
	$(call signoff_parts_w6,signoff_raise_w6,$(W6_RAISE_PARTS),$(W6_RAISE_DIR)/signoff_status)

# The flow: both databases through GDS and views, listed in the hand-off manifest
$(W6_STATUS)/flow: place check_floorplan column_demand_w6 handoff_w6
	@echo 0 > $@

# The clock raise: the handed-off round with its GDS and views
$(W6_STATUS)/raise: raise_w6 raise_views_w6
	@echo 0 > $@

part_signoff_w6: place check_floorplan column_demand_w6 gds views
	@$(MEMORY_SLOTS) 2 -- signoff run $(SIGNOFF_TOML) --out build/signoff/tme_w6 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	echo $$? > $(W6_STATUS)/signoff

part_own_checks_w6: place check_floorplan column_demand_w6 gds views
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk own_checks_w6; echo $$? > $(W6_STATUS)/own_checks

part_signoff_raise_w6: raise_w6
	@$(MEMORY_SLOTS) 2 -- signoff run signoff/tme_w6_raise.toml -D round=raise/$(W6_RAISE_HANDOFF) \
	  --out build/signoff/tme_w6_raise -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	echo $$? > $(W6_STATUS)/signoff_raise

part_raise_checks_w6: $(W6_STATUS)/raise
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk raise_checks_w6; echo $$? > $(W6_STATUS)/raise_checks

# Congestion map of the placed design: global route as the routing stage runs it, then M6 use over each way RAM
$(BUILD_DIR)/congestion_place.segments: $(BUILD_DIR)/place.odb flow/w6/congestion.tcl
	$(call run,congestion,$(OPENROAD) flow/w6/congestion.tcl)

congestion_w6: $(BUILD_DIR)/congestion_place.segments
	$${PYTHON_EXE:-python3} scripts/congestion_picture.py $< $(BUILD_DIR)/congestion_place.macros M6 doc/congestion_w6.png
