# Clock raise of tme_w6 to 1.25 ns by timing ECO rounds on the routed derivative, included by flow/w6/tme_w6.mk

W6_RAISE_DIR = $(BUILD_DIR)/raise
W6_RAISE_PERIOD_PS = 1250
export W6_RAISE_DIR

# Rounds in order, each on the database of the one before, and the round that is handed off and signed off
# Round 1 kept its whole setup margin once extracted, so it is the only round.
W6_RAISE_ROUNDS = round1
W6_RAISE_HANDOFF = $(lastword $(W6_RAISE_ROUNDS))
W6_RAISE_ROUND = $(W6_RAISE_DIR)/$(W6_RAISE_HANDOFF)

.PHONY: raise_w6 raise_views_w6 raise_checks_w6 handoff_w6

# $(call w6_raise_round,STAGE,SCRIPT,FOLDER) runs one round in three memory slots and checks its outputs
# A round that fails leaves no database, so that one written before a later error is never taken for a finished
# round by the next make.
W6_RAISE_OUTPUTS = final.odb final.def final.v final_slow.spef final_fast.spef

define w6_raise_round
	@rm -f $(addprefix $(3)/,$(W6_RAISE_OUTPUTS) final.gds)
	$(call run,$(1),sh -c '$(MEMORY_SLOTS) 3 -- env CORE_PERIOD_PS=$(W6_RAISE_PERIOD_PS) bash eco/run_round.sh $(2) \
	  || { rm -f $(3)/final.odb; exit 1; }')
	@for file in $(W6_RAISE_OUTPUTS); do \
	  [ -s $(3)/$$file ] || { echo "$(1): FAILED, $(3)/$$file is missing"; rm -f $(3)/final.odb; exit 1; }; \
	done
endef

# Round 1 on the routed derivative
$(BUILD_DIR)/w6_raise_round1.inputs: $(BUILD_DIR)/final.odb FORCE
	$(call inputs,w6_raise_round1,flow/setup.tcl eco/w6_raise_open.tcl eco/w6_raise_round1.tcl eco/w6_raise_close.tcl \
	  eco/route_changed.tcl eco/run_round.sh constraints/tme_func.sdc $(BUILD_DIR)/final.odb \
	  $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef,CORE_PERIOD_PS=$(W6_RAISE_PERIOD_PS))

$(W6_RAISE_DIR)/round1/final.odb: $(BUILD_DIR)/w6_raise_round1.inputs
	$(call w6_raise_round,w6_raise_round1,eco/w6_raise_round1.tcl,$(@D))

# GDS of a round
.PRECIOUS: $(W6_RAISE_DIR)/%/final.gds
$(W6_RAISE_DIR)/%/final.gds: $(W6_RAISE_DIR)/%/final.odb
	$(call stream,w6_raise_$*_gds,$(W6_RAISE_DIR)/$*)

raise_w6: $(W6_RAISE_ROUND)/final.gds

# Sign-off of one round at 1.25 ns against the routed derivative, such as signoff_w6_raise_round1
signoff_w6_raise_%: $(W6_RAISE_DIR)/%/final.gds
	$(MEMORY_SLOTS) 2 -- signoff run signoff/tme_w6_raise.toml -D round=raise/$* --out build/signoff/tme_w6_raise_$* \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Liberty views of the handed-off round at 1250 ps, each corner in a session of its own, and its LEF, netlist and SDC
# As for the base, write_timing_model writes into views_nominal and the liberty step writes the hand-off view.
.PRECIOUS: $(BUILD_DIR)/w6_raise_views_%.inputs $(BUILD_DIR)/w6_raise_liberty_%.inputs \
  $(W6_RAISE_ROUND)/views_nominal/tme_w6_%.lib

$(BUILD_DIR)/w6_raise_views_%.inputs: $(W6_RAISE_ROUND)/final.odb FORCE
	$(call inputs,w6_raise_views_$*,flow/setup.tcl eco/w6_raise_views.tcl constraints/tme_func.sdc \
	  $(addprefix $(W6_RAISE_ROUND)/,final.odb final_slow.spef final_fast.spef),W6_RAISE_ROUND=$(W6_RAISE_ROUND))

$(W6_RAISE_ROUND)/views_nominal/tme_w6_%.lib: $(BUILD_DIR)/w6_raise_views_%.inputs
	$(call run,w6_raise_views_$*,env VIEW_CORNER=$* W6_RAISE_ROUND=$(W6_RAISE_ROUND) $(OPENROAD) eco/w6_raise_views.tcl)
	@mkdir -p $(@D) && mv $(W6_RAISE_ROUND)/views/tme_w6_$*.lib $@

$(BUILD_DIR)/w6_raise_liberty_%.inputs: $(W6_RAISE_ROUND)/views_nominal/tme_w6_%.lib \
  $(W6_RAISE_ROUND)/views_nominal/tme_w6_slow.lib FORCE
	$(call inputs,w6_raise_liberty_$*,flow/setup.tcl flow/liberty_views.tcl scripts/liberty_views.py constraints/tme_func.sdc \
	  $(addprefix $(W6_RAISE_ROUND)/,final.odb views_nominal/tme_w6_$*.lib views/tme_w6.sdc),PERIOD_PS=$(W6_RAISE_PERIOD_PS))

$(W6_RAISE_ROUND)/views/tme_w6_%.lib: $(BUILD_DIR)/w6_raise_liberty_%.inputs
	$(call liberty,w6_raise_liberty_$*,$*,$(W6_RAISE_ROUND),$(W6_RAISE_PERIOD_PS),tme_w6)

raise_views_w6: $(foreach corner,$(VIEW_CORNERS),$(W6_RAISE_ROUND)/views/tme_w6_$(corner).lib)

# Every hand-off view of both databases, listed with sizes and digests
handoff_w6: gds views raise_w6 raise_views_w6
	@HANDOFF_TOP=tme_w6 HANDOFF_RAISE_DIR=$(W6_RAISE_ROUND) bash scripts/handoff_manifest.sh $(BUILD_DIR) \
	  $(BUILD_DIR)/handoff/manifest.txt

# Own checks of the raised database at 1250 ps: scan shift through every chain on its netlist, SLVT share, idle
# power ratio, the clock report with the slew at every clock tree pin in both modes, and the top-level read
# Every check runs even when another fails, and the target fails if any failed.
W6_RAISE_CHECKS = scan_shift_w6 slvt_w6 idle_power_w6 clock_report_w6 clock_slew_w6
W6_RAISE_CHECKS_DIR = $(BUILD_DIR)/checks_raise
W6_RAISE_CHECK_SETTINGS = W6_DB=$(W6_RAISE_ROUND)/final.odb W6_PERIOD_PS=$(W6_RAISE_PERIOD_PS) \
  W6_CHECKS_DIR=$(W6_RAISE_CHECKS_DIR) W6_LIMITS=signoff/tme_w6_raise.limits.toml

raise_checks_w6: raise_views_w6
	@failed=""; \
	for check in $(W6_RAISE_CHECKS); do \
	  echo "raise_checks_w6: make $$check"; \
	  $(MAKE) --no-print-directory -f scripts/checks_w6.mk $$check $(W6_RAISE_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	echo "raise_checks_w6: make top_read"; \
	TOP_READ_LIMITS=signoff/tme_w6_raise.limits.toml $(MAKE) --no-print-directory -f scripts/checks.mk top_read \
	  VIEWS=$(W6_RAISE_ROUND)/views TOP=tme_w6 PERIOD=$(W6_RAISE_PERIOD_PS) DATABASE=$(W6_RAISE_ROUND) \
	  CHECKS_DIR=$(W6_RAISE_CHECKS_DIR) || failed="$$failed top_read"; \
	if [ -n "$$failed" ]; then echo "raise_checks_w6: FAILED:$$failed"; exit 1; fi; \
	echo "raise_checks_w6: all passed"
