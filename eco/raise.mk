# Clock raise of tme to 1.25 ns by timing ECO rounds on the routed base, included by the Makefile

# The derivative's make file reads the Makefile too, and its raise has rules of its own in eco/w6_raise.mk.
ifndef W6_MAKE
RAISE_DIR = $(BUILD_DIR)/raise
export RAISE_DIR

.PHONY: raise signoff_raise signoff_raise_round1 raise_views

# Round 1: setup and hold repair at 1.25 ns, legalization and incremental routing, on 6 threads
# eco/run_round.sh runs a round again with every signal net routed if its incremental route stops.
$(BUILD_DIR)/raise.inputs: $(BUILD_DIR)/final.odb FORCE
	$(call inputs,raise,flow/setup.tcl eco/raise_round1.tcl eco/route_changed.tcl eco/run_round.sh \
	  constraints/tme_func.sdc $(BUILD_DIR)/final.odb \
	  $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef,)

$(RAISE_DIR)/final.odb: $(BUILD_DIR)/raise.inputs
	$(call run,raise,$(MEMORY_SLOTS) 3 -- bash eco/run_round.sh eco/raise_round1.tcl)

# Round 2: the same repair with a wider setup margin, on the database of round 1
$(BUILD_DIR)/raise2.inputs: $(RAISE_DIR)/final.odb FORCE
	$(call inputs,raise2,flow/setup.tcl eco/raise_round2.tcl eco/route_changed.tcl eco/run_round.sh \
	  constraints/tme_func.sdc $(RAISE_DIR)/final.odb \
	  $(RAISE_DIR)/final_slow.spef $(RAISE_DIR)/final_fast.spef,)

$(RAISE_DIR)/round2/final.odb: $(BUILD_DIR)/raise2.inputs
	$(call run,raise2,$(MEMORY_SLOTS) 3 -- bash eco/run_round.sh eco/raise_round2.tcl)

$(RAISE_DIR)/round2/final.gds: $(RAISE_DIR)/round2/final.odb
	$(call stream,raise_gds,$(RAISE_DIR)/round2)

raise: $(RAISE_DIR)/round2/final.gds

# Round 1's GDS and its sign-off on its own, at 1.25 ns against the base
# Round 1 misses the raised period on its own; round 2 completes it, and make signoff judges round 2.
$(RAISE_DIR)/final.gds: $(RAISE_DIR)/final.odb
	$(call stream,raise1_gds,$(RAISE_DIR))

signoff_raise_round1: $(RAISE_DIR)/final.gds
	signoff run signoff/tme_raise.toml -D round=raise --out build/signoff/tme_raise_round1 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Sign-off of the raised database against the base
signoff_raise: raise
	signoff run signoff/tme_raise.toml --out build/signoff/tme_raise -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Liberty views of the raised database, each corner in a session of its own, and its LEF, netlist and SDC
.PRECIOUS: $(RAISE_DIR)/round2/views_nominal/tme_%.lib
$(RAISE_DIR)/round2/views_nominal/tme_%.lib: $(RAISE_DIR)/round2/final.odb eco/raise_views.tcl
	$(call run,raise_views_$*,env VIEW_CORNER=$* $(OPENROAD) eco/raise_views.tcl)
	@mkdir -p $(@D) && mv $(RAISE_DIR)/round2/views/tme_$*.lib $@

$(RAISE_DIR)/round2/views/tme_%.lib: $(RAISE_DIR)/round2/views_nominal/tme_%.lib $(RAISE_DIR)/round2/views_nominal/tme_slow.lib \
  flow/setup.tcl flow/liberty_views.tcl scripts/liberty_views.py constraints/tme_func.sdc
	$(call liberty,raise_liberty_$*,$*,$(RAISE_DIR)/round2,1250,tme)

raise_views: $(foreach corner,$(VIEW_CORNERS),$(RAISE_DIR)/round2/views/tme_$(corner).lib)
endif
