# Functional ECO 1: the arrival counter in record 6, on the routed base and on the raised database

# The derivative's make file reads the Makefile too, and the ECO is not applied to the derivative.
ifndef W6_MAKE

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_PATCHED_RTL = $(addprefix $(ECO1_SRC)/,$(ECO1_RTL))

.PHONY: eco1_src eco1_synth eco1_bench_frozen

# $(call eco1_inputs,FOLDER,STAGE,FILES,SETTINGS) records a stage's inputs by content
define eco1_inputs
	@mkdir -p $(1)
	@(sha256sum $(3) && echo "$(4)") > $(1)/$(2).inputs.new
	@cmp -s $(1)/$(2).inputs.new $(1)/$(2).inputs || mv $(1)/$(2).inputs.new $(1)/$(2).inputs
	@rm -f $(1)/$(2).inputs.new
endef

# Apply the RTL patch to a copy of the frozen RTL, and the test patch to a copy of the model and testbench
$(ECO1_DIR)/rtl.inputs: FORCE
	$(call eco1_inputs,$(ECO1_DIR),rtl,eco/eco1/rtl.patch design.json $(ECO1_RTL),)

$(ECO1_SRC)/rtl.applied: $(ECO1_DIR)/rtl.inputs
	@rm -rf $(ECO1_SRC)/rtl && mkdir -p $(ECO1_SRC)
	@cp -r rtl $(ECO1_SRC)/
	@echo "eco1_src: applying eco/eco1/rtl.patch to a copy in $(ECO1_SRC)/rtl"
	@patch -s -d $(ECO1_SRC) -p1 < eco/eco1/rtl.patch
	@touch $@

$(ECO1_DIR)/test.inputs: FORCE
	$(call eco1_inputs,$(ECO1_DIR),test,eco/eco1/test.patch model/tme_model.sv tb/tme_tb.sv,)

$(ECO1_SRC)/test.applied: $(ECO1_DIR)/test.inputs
	@rm -rf $(ECO1_SRC)/model $(ECO1_SRC)/tb && mkdir -p $(ECO1_SRC)
	@cp -r model tb $(ECO1_SRC)/
	@echo "eco1_src: applying eco/eco1/test.patch to a copy in $(ECO1_SRC)/model and $(ECO1_SRC)/tb"
	@patch -s -d $(ECO1_SRC) -p1 < eco/eco1/test.patch
	@touch $@

eco1_src: $(ECO1_SRC)/rtl.applied $(ECO1_SRC)/test.applied

# Synthesize the patched RTL with the flow's own script and settings at 1.30 ns
$(ECO1_DIR)/synth/synth.inputs: $(ECO1_SRC)/rtl.applied FORCE
	$(call eco1_inputs,$(ECO1_DIR)/synth,synth,flow/synth.tcl $(ECO1_PATCHED_RTL),CORE_PERIOD_PS=1300)

$(ECO1_DIR)/synth/synth.v: $(ECO1_DIR)/synth/synth.inputs
	@mkdir -p $(LOGS)
	$(call run,eco1_synth,env BUILD_DIR=$(ECO1_DIR)/synth CORE_PERIOD_PS=1300 RTL_FILES="$(ECO1_PATCHED_RTL)" yosys -c flow/synth.tcl)

eco1_synth: $(ECO1_DIR)/synth/synth.v

# The patched testbench and model on the frozen RTL, which must fail at the new field alone
eco1_bench_frozen: eco1_src
	@bash eco/eco1/bench_frozen.sh $(ECO1_DIR)/bench_frozen

# The ECO stage, its GDS, views and own checks, for one start database
# $(call eco1_level,LEVEL,START,OUT,PERIOD_PS)
define eco1_level
$(BUILD_DIR)/$(1).inputs: $(2)/final.odb FORCE
	$$(call inputs,$(1),flow/setup.tcl eco/eco1/eco1.tcl eco/eco1/patch.tcl eco/eco1/spares.tcl constraints/tme_func.sdc \
	  $(2)/final.odb $(2)/final_slow.spef $(2)/final_fast.spef,ECO1_PERIOD_PS=$(4))

$(3)/final.odb: $(BUILD_DIR)/$(1).inputs
	$$(call run,$(1),env ECO1_START=$(2) ECO1_OUT=$(3) ECO1_PERIOD_PS=$(4) \
	  $$(MEMORY_SLOTS) 3 -- $$(OPENROAD) eco/eco1/eco1.tcl)

$(3)/final.gds: $(3)/final.odb
	$$(call stream,$(1)_gds,$(3))

.PRECIOUS: $(3)/views_nominal/tme_%.lib
$(3)/views_nominal/tme_%.lib: $(3)/final.odb eco/eco1/views.tcl
	$$(call run,$(1)_views_$$*,env VIEW_CORNER=$$* ECO1_OUT=$(3) ECO1_PERIOD_PS=$(4) ECO1_LIBRARY=$(1) \
	  $$(MEMORY_SLOTS) 1 -- $$(OPENROAD) eco/eco1/views.tcl)
	@mkdir -p $$(@D) && mv $(3)/views/tme_$$*.lib $$@

# The liberty step takes one memory slot, as the views session does.
$(3)/views/tme_%.lib: OPENROAD = $$(MEMORY_SLOTS) 1 -- openroad -no_init -exit
$(3)/views/tme_%.lib: $(3)/views_nominal/tme_%.lib $(3)/views_nominal/tme_slow.lib \
  flow/setup.tcl flow/liberty_views.tcl scripts/liberty_views.py constraints/tme_func.sdc
	$$(call liberty,$(1)_liberty_$$*,$$*,$(3),$(4),tme)

.PHONY: $(1) $(1)_views $(1)_checks
$(1): $(3)/final.gds

$(1)_views: $(foreach corner,$(VIEW_CORNERS),$(3)/views/tme_$(corner).lib)

# Own checks: SLVT share, idle power on the patched workload, scan shift through every chain, spare groups, the
# clock report, the clock slew with the spare flops left out, and the top-level read of the views
# Every check runs even when another fails, and the target fails if any failed.
$(1)_checks: $(1)_views
	@failed=""; checks=build/checks_$(1); mkdir -p $$$$checks; \
	echo "$(1)_checks: make slvt"; \
	$$(MAKE) --no-print-directory slvt DB=$(3)/final.odb CHECKS_DIR=$$$$checks || failed="$$$$failed slvt"; \
	echo "$(1)_checks: make idle_power"; \
	$$(MEMORY_SLOTS) 1 -- $$(MAKE) --no-print-directory idle_power DB=$(3)/final.odb IDLE_POWER_WORK=$$$$checks/idle_power \
	  IDLE_POWER_PERIOD_PS=$(4) IDLE_POWER_DESIGN=design_eco1.json || failed="$$$$failed idle_power"; \
	echo "$(1)_checks: make scan_shift"; \
	$$(MAKE) --no-print-directory scan_shift SCAN_DB=$(3)/final.odb SCAN_WORK=$$$$checks/scan_shift \
	  || failed="$$$$failed scan_shift"; \
	echo "$(1)_checks: make spares_check"; \
	$$(MAKE) --no-print-directory -f scripts/spares.mk spares_check DB=$(3)/final.odb SPARES_DIR=$$$$checks/spares \
	  SPARES_PERIOD_PS=$(4) || failed="$$$$failed spares"; \
	echo "$(1)_checks: clock report"; \
	CLOCK_REPORT_ODB=$(3)/final.odb CORE_PERIOD_PS=$(4) timeout 1800 $$(OPENROAD) scripts/clock_tree_report.tcl \
	  > $$$$checks/clock_report.log 2>&1 || failed="$$$$failed clock_report"; \
	sed -n '/^Insertion delay/,/^SRAM clock pins/p' $$$$checks/clock_report.log; \
	echo "$(1)_checks: clock slew"; \
	$$(MAKE) --no-print-directory eco1_clock_slew ECO1_SLEW_DB=$(3)/final.odb ECO1_SLEW_PERIOD_PS=$(4) \
	  ECO1_SLEW_LIMITS=signoff/$(1).limits.toml ECO1_SLEW_DIR=$$$$checks/clock_slew || failed="$$$$failed clock_slew"; \
	echo "$(1)_checks: make top_read"; \
	TOP_READ_LIMITS=signoff/$(1).limits.toml $$(MAKE) --no-print-directory -f scripts/checks.mk top_read \
	  VIEWS=$(3)/views TOP=tme PERIOD=$(4) DATABASE=$(3) CHECKS_DIR=$$$$checks || failed="$$$$failed top_read"; \
	if [ -n "$$$$failed" ]; then echo "$(1)_checks: FAILED:$$$$failed"; exit 1; fi; \
	echo "$(1)_checks: all passed"
endef

ECO1_BASE = $(BUILD_DIR)/eco1
ECO1_RAISE = $(RAISE_DIR)/round2/eco1
$(eval $(call eco1_level,tme_eco1,$(BUILD_DIR),$(ECO1_BASE),1300))
$(eval $(call eco1_level,tme_raise_eco1,$(RAISE_DIR)/round2,$(ECO1_RAISE),1250))

# Map of the spare groups on the routed base's ECO database, for the documents
SPARES_PICTURE ?= doc/spares.png

.PHONY: spares_picture
spares_picture: $(ECO1_BASE)/final.odb
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(ECO1_BASE)/final.def $(SPARES_PICTURE) $(ECO1_BASE)/spares.txt

# Slew at every pin of the clock tree in each mode at both corners, one session each, with the spare flops left out
ECO1_CLOCK_SLEW_LIMIT = python3 -c 'import sys, tomllib; limits = tomllib.load(open(sys.argv[1], "rb")); \
  print(limits.get("limits", {}).get("clock_slew_ps", {"asap7": 60}.get(limits["kit"], "")))'

.PHONY: eco1_clock_slew
eco1_clock_slew:
	@mkdir -p $(ECO1_SLEW_DIR)
	@limit=$$($(ECO1_CLOCK_SLEW_LIMIT) $(ECO1_SLEW_LIMITS)); \
	[ -n "$$limit" ] || { echo "eco1_clock_slew: FAILED, no clock slew limit in $(ECO1_SLEW_LIMITS)"; exit 1; }; \
	failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "eco1_clock_slew: $(ECO1_SLEW_DB), $$mode at $$corner, log in $(ECO1_SLEW_DIR)/$${mode}_$$corner.log"; \
	    CORE_PERIOD_PS=$(ECO1_SLEW_PERIOD_PS) CLOCK_SLEW_ODB=$(ECO1_SLEW_DB) CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner \
	      CLOCK_SLEW_LIMIT_PS=$$limit CLOCK_SLEW_WORK=$(ECO1_SLEW_DIR) CLOCK_SLEW_SKIP_LIST=$(dir $(ECO1_SLEW_DB))spare_flops.txt \
	      timeout 1800 $(OPENROAD) -threads 4 scripts/clock_slew.tcl > $(ECO1_SLEW_DIR)/$${mode}_$$corner.log 2>&1 \
	      || failed="$$failed $$mode/$$corner"; \
	    sed -n '/^Clock slew in mode/,/^$$/p' $(ECO1_SLEW_DIR)/$${mode}_$$corner.log; \
	    grep -E "^(FAIL|CLOCK SLEW)|^Error" $(ECO1_SLEW_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1_clock_slew: FAILED at$$failed"; exit 1; fi; \
	echo "eco1_clock_slew: passed"
endif
