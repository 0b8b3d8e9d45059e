# Build of tme

BUILD_DIR ?= build/tme
CORE_PERIOD_PS ?= 1300
DESIGN_JSON ?= design.json
DESIGN_TOP ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOORPLAN_TCL ?= flow/floorplan.tcl
CHECK_FLOORPLAN_TCL ?= scripts/check_floorplan.tcl
CHECK_FLOORPLAN_BAD_TCL ?= tests/check_floorplan_bad.tcl
SIGNOFF_TOML ?= signoff/tme.toml
export BUILD_DIR CORE_PERIOD_PS RTL_FILES DESIGN_TOP
export TMPDIR = /tmp

OPENROAD = openroad -no_init -exit

# Memory slots of the build folder, shared by make signoff and make signoff_w6 when they run side by side
# An ECO round (about 22 GB) takes three of the five slots and a sign-off (up to 15 GB) two, so that no round runs
# beside another round or beside two sign-offs, and at most two sign-offs run together on the 47 GB machine.
MEMORY_SLOTS = python3 scripts/memory_slots.py

# Supply checks in the power grid and placement stages, or apart on the placed design (placed), as make check does
SUPPLY_CHECK ?= stage
STAGE = $(if $(filter placed,$(SUPPLY_CHECK)),env STAGE_TCL=$(1) $(OPENROAD) flow/ci/defer_supply_check.tcl,$(OPENROAD) $(1))
LOGS = $(BUILD_DIR)/logs
TIME = /usr/bin/time -f "%e s, %M kB peak"

.PHONY: all model check check_rtl check_flow check_placed bench early check_supply signoff own_checks raise_checks handoff synth floorplan pdn place \
  check_floorplan test_check_floorplan clean FORCE

all: place check_floorplan

include scripts/scan.mk scripts/checks.mk flow/backend.mk scripts/idle_power.mk eco/raise.mk

# Protocol models, outside CI
model:
	model/murphi/run.sh

# Checks of every landing: the bench, the flow through placement, the floorplan check and the early sign-off
# The RTL checks and the flow run side by side, to keep CI within 20 minutes.
check:
	@$(MAKE) --no-print-directory -j 2 check_rtl check_flow

check_rtl:
	@$(MAKE) --no-print-directory -j 5 bench xcheck gating proof rotation

check_flow:
	@$(MAKE) --no-print-directory -j 1 SUPPLY_CHECK=placed place
	@$(MAKE) --no-print-directory -j 6 SUPPLY_CHECK=placed check_placed

# The checks of the placed design, each a single-threaded or four-job run, side by side
check_placed: check_floorplan test_check_floorplan scan_shift early check_supply

# Record a stage's inputs by content, so that the stage reruns only when one of them changes
# $(call inputs,STAGE,FILES,SETTINGS)
define inputs
	@mkdir -p $(LOGS)
	@(sha256sum $(2) && echo "$(3)") > $(BUILD_DIR)/$(1).inputs.new
	@cmp -s $(BUILD_DIR)/$(1).inputs.new $(BUILD_DIR)/$(1).inputs || mv $(BUILD_DIR)/$(1).inputs.new $(BUILD_DIR)/$(1).inputs
	@rm -f $(BUILD_DIR)/$(1).inputs.new
endef

# Run one tool, keep its log and time, and show the log's end when it fails
# $(call run,STAGE,COMMAND)
define run
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@$(TIME) -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1)
	@echo "$(1): done in $$(cat $(LOGS)/$(1).time)"
endef

# Synthesis
$(BUILD_DIR)/synth.inputs: FORCE
	$(call inputs,synth,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),CORE_PERIOD_PS=$(CORE_PERIOD_PS) RTL_FILES=$(RTL_FILES))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(call run,synth,yosys -c flow/synth.tcl)

synth: $(BUILD_DIR)/synth.v

# Floorplan, pins and taps
$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	$(call inputs,floorplan,flow/setup.tcl $(FLOORPLAN_TCL) flow/scan_replace.tcl constraints/tme_func.sdc $(BUILD_DIR)/synth.v,CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call run,floorplan,$(OPENROAD) $(FLOORPLAN_TCL))

floorplan: $(BUILD_DIR)/floorplan.odb

# Power grid
$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/floorplan.odb FORCE
	$(call inputs,pdn,flow/setup.tcl flow/pdn.tcl flow/ci/defer_supply_check.tcl $(BUILD_DIR)/floorplan.odb,SUPPLY_CHECK=$(SUPPLY_CHECK))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs
	$(call run,pdn,$(call STAGE,flow/pdn.tcl))

pdn: $(BUILD_DIR)/pdn.odb

# Placement and repair at the slow corner
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/pdn.odb FORCE
	$(call inputs,place,flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/ci/defer_supply_check.tcl constraints/tme_func.sdc $(BUILD_DIR)/pdn.odb,CORE_PERIOD_PS=$(CORE_PERIOD_PS) SUPPLY_CHECK=$(SUPPLY_CHECK))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs
	$(call run,place,$(call STAGE,flow/place.tcl))

place: $(BUILD_DIR)/place.odb

# Floorplan check on the placed design
$(BUILD_DIR)/check_floorplan.inputs: $(BUILD_DIR)/place.odb FORCE
	$(call inputs,check_floorplan,$(CHECK_FLOORPLAN_TCL) flow/*.tcl $(BUILD_DIR)/place.odb,)

$(BUILD_DIR)/check_floorplan.passed: $(BUILD_DIR)/check_floorplan.inputs
	$(call run,check_floorplan,$(OPENROAD) $(CHECK_FLOORPLAN_TCL))
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_floorplan.log | grep -c PASS | xargs echo "check_floorplan: checks passed:"
	@touch $@

check_floorplan: $(BUILD_DIR)/check_floorplan.passed

# Show that the floorplan check fails on a turned RAM and a misplaced pin
test_check_floorplan: $(BUILD_DIR)/place.odb
	@mkdir -p $(LOGS)
	@echo "test_check_floorplan: writing a bad database"
	@$(OPENROAD) $(CHECK_FLOORPLAN_BAD_TCL) > $(LOGS)/check_floorplan_bad.log 2>&1 || (tail -20 $(LOGS)/check_floorplan_bad.log; exit 1)
	@echo "test_check_floorplan: checking it, which must fail"
	@if CHECK_ODB=$(BUILD_DIR)/tests/bad.odb $(OPENROAD) $(CHECK_FLOORPLAN_TCL) > $(LOGS)/check_floorplan_bad_check.log 2>&1; then \
	  echo "test_check_floorplan: FAILED, the check passed a bad floorplan"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_floorplan_bad_check.log
	@grep -q "^FAIL macro .*u_post" $(LOGS)/check_floorplan_bad_check.log && grep -q "^FAIL pins hdr_" $(LOGS)/check_floorplan_bad_check.log \
	  || (echo "test_check_floorplan: FAILED, the check missed a planted fault"; exit 1)
	@echo "test_check_floorplan: passed, the check caught both planted faults"

# Sign-off of the lock, design, bench, coverage and mutants
bench:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_bench -j 4

# Early sign-off of the constraints and taps on the placed design
early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_TOML) --early $(BUILD_DIR)/place.odb --out $(BUILD_DIR)/signoff_early -j 4

# Supply check of the placed design, each net in a session of its own
check_supply: check_supply_VDD check_supply_VSS

check_supply_%: $(BUILD_DIR)/place.odb
	$(call run,check_supply_$*,env SUPPLY_NET=$* $(OPENROAD) flow/ci/check_supply.tcl)

# Full sign-off of the routed block and of the clock raise, then the project's own checks
# Two branches run side by side once the base's final database exists: the base's sign-off and then its own checks,
# and the clock raise, then its sign-off beside its own checks. Every part runs even when another fails: each one
# writes its exit status, and the target fails if any part failed or left no status.
SIGNOFF_JOBS ?= 8
SIGNOFF_STATUS = build/signoff_status
SIGNOFF_PARTS = signoff_tme own_checks raise_checks signoff_tme_raise

.PHONY: signoff_parts $(addprefix part_,$(SIGNOFF_PARTS)) test_memory_slots

signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k -j 4 signoff_parts; \
	failed=""; for part in flow $(SIGNOFF_PARTS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$part 2> /dev/null || echo none); \
	  echo "signoff: $$part: exit status $$status"; [ "$$status" = 0 ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; echo "signoff: every part passed"

signoff_parts: $(SIGNOFF_STATUS)/flow $(addprefix part_,$(SIGNOFF_PARTS))

# The flow: the base through GDS and views, and the raised database with its views, listed in the hand-off manifest
# Its status file is a part of its own, so that the hand-off is built and a failing flow shows as a failed part.
$(SIGNOFF_STATUS)/flow: place check_floorplan handoff
	@echo 0 > $@

part_signoff_tme: place check_floorplan gds views
	@$(MEMORY_SLOTS) 2 -- signoff run signoff/tme.toml --out build/signoff/tme -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	echo $$? > $(SIGNOFF_STATUS)/signoff_tme

part_own_checks: part_signoff_tme
	@$(MAKE) --no-print-directory own_checks; echo $$? > $(SIGNOFF_STATUS)/own_checks

part_raise_checks: raise
	@$(MAKE) --no-print-directory raise_checks; echo $$? > $(SIGNOFF_STATUS)/raise_checks

part_signoff_tme_raise: place check_floorplan gds views raise raise_views
	@$(MEMORY_SLOTS) 2 -- signoff run signoff/tme_raise.toml --out build/signoff/tme_raise -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	echo $$? > $(SIGNOFF_STATUS)/signoff_tme_raise

# Show the memory slots at work with stand-in commands, and refusing a wrong use
test_memory_slots:
	@bash tests/memory_slots.sh build/slots_test

# Every hand-off view of the base and the raised database (GDS, DEF, LEF, Liberty at the slow, typical and fast
# corners, netlist, SDC and SPEF), listed with sizes and digests
handoff: gds views raise raise_views
	@HANDOFF_DATABASES="base raise" bash scripts/handoff_manifest.sh $(BUILD_DIR) build/handoff/manifest.txt

own_checks: $(BUILD_DIR)/final.odb
	@failed=""; \
	for check in xcheck gating proof "scan_shift SCAN_DB=$(BUILD_DIR)/final.odb" "slvt DB=$(BUILD_DIR)/final.odb" \
	  "idle_power DB=$(BUILD_DIR)/final.odb" "clock_report CLOCK_REPORT_ODB=$(BUILD_DIR)/final.odb"; do \
	  echo "own_checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "own_checks: FAILED:$$failed"; exit 1; fi; \
	echo "own_checks: all passed"

# SLVT share, idle power ratio (the workload and idle runs at 1.25 ns) and scan shift of the raised database
raise_checks: $(RAISE_DIR)/round2/final.odb
	@failed=""; \
	$(MAKE) --no-print-directory scan_shift SCAN_DB=$(RAISE_DIR)/round2/final.odb SCAN_WORK=build/checks_raise/scan_shift \
	  || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory slvt DB=$(RAISE_DIR)/round2/final.odb CHECKS_DIR=build/checks_raise || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory idle_power DB=$(RAISE_DIR)/round2/final.odb IDLE_POWER_WORK=build/idle_power_raise \
	  IDLE_POWER_PERIOD_PS=1250 \
	  || failed="$$failed idle_power"; \
	if [ -n "$$failed" ]; then echo "raise_checks: FAILED:$$failed"; exit 1; fi; \
	echo "raise_checks: all passed"

clean:
	rm -rf $(BUILD_DIR)

# Six-way derivative, built in build/tme_w6 by its own make file, which reads this one with its own settings
ifndef W6_MAKE
%_w6:
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk $@

signoff_w6_raise_%:
	@$(MAKE) --no-print-directory -f flow/w6/tme_w6.mk $@
endif
