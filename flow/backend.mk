# Clock tree, routing, finish and hand-off views of tme, included by the Makefile

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS = slow typ fast

.PHONY: cts clock_report route eco finish gds views picture

# Clock tree and timing repair at both corners
$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.odb FORCE
	$(call inputs,cts,flow/setup.tcl flow/cts.tcl constraints/tme_func.sdc $(BUILD_DIR)/place.odb,CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

cts: $(BUILD_DIR)/cts.odb

# Insertion delay and skew of each gated clock, on the repaired tree or on CLOCK_REPORT_ODB
clock_report: $(BUILD_DIR)/cts.odb
	$(call run,clock_report,$(OPENROAD) scripts/clock_tree_report.tcl)
	@sed -n '/^Insertion delay/,/^SRAM clock pins/p' $(LOGS)/clock_report.log

# Global route, repair on its parasitics, antennas and detailed route on 8 threads
$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/cts.odb FORCE
	$(call inputs,route,flow/setup.tcl flow/route.tcl constraints/tme_func.sdc $(BUILD_DIR)/cts.odb,CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.inputs
	$(call run,route,$(OPENROAD) flow/route.tcl)

route: $(BUILD_DIR)/route.odb

# Repair the last setup and hold misses on the extracted wires of the routed database, and route the changed nets
$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route.odb
	$(call run,extract,env EXTRACT_ODB=$(BUILD_DIR)/route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/route.spef FORCE
	$(call inputs,eco,flow/setup.tcl flow/extract.tcl flow/eco.tcl eco/route_changed.tcl eco/run_round.sh \
	  constraints/tme_func.sdc $(BUILD_DIR)/route.odb,CORE_PERIOD_PS=$(CORE_PERIOD_PS))

# The stage takes three memory slots, as a raise round does, since it needs about as much memory. eco/run_round.sh runs
# it again with every signal net routed if its incremental route stops.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs
	$(call run,eco,$(MEMORY_SLOTS) 3 -- bash eco/run_round.sh flow/eco.tcl)

eco: $(BUILD_DIR)/eco.odb

# Fill, final checks, final database, DEF, netlist, parasitics and the abstract, netlist and constraints views
$(BUILD_DIR)/finish.inputs: $(BUILD_DIR)/eco.odb FORCE
	$(call inputs,finish,flow/setup.tcl flow/finish.tcl constraints/tme_func.sdc $(BUILD_DIR)/eco.odb,CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.inputs
	$(call run,finish,$(OPENROAD) flow/finish.tcl)

finish: $(BUILD_DIR)/final.odb

# Stream the GDS with the platform's layer map, cells kept as instances
# The technology file lists its LEFs relative to the DEF's folder, so it is written there; the SRAMs have no layout.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/final.odb FORCE
	$(call inputs,gds,$(BUILD_DIR)/final.def,GDS_CELLS=$(GDS_CELLS))

# $(call stream,STAGE,FOLDER) streams FOLDER/final.def to FOLDER/final.gds
define stream
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(2)
	$(call run,$(1),env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(2)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(2)/final.gds -rd tech_file=$(2)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py)
endef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.inputs
	$(call stream,gds,$(BUILD_DIR))

gds: $(BUILD_DIR)/final.gds

# Liberty views, each corner in a session of its own
# write_timing_model sets the derates aside, so its view is kept in views_nominal and the liberty step writes the
# hand-off view with derated checks, guard bands and supply pins. The slow session also writes the SDC view.
.PRECIOUS: $(BUILD_DIR)/views_%.inputs $(BUILD_DIR)/liberty_%.inputs $(BUILD_DIR)/views_nominal/$(DESIGN_TOP)_%.lib
$(BUILD_DIR)/views_%.inputs: $(BUILD_DIR)/final.odb FORCE
	$(call inputs,views_$*,flow/setup.tcl flow/finish.tcl constraints/tme_func.sdc $(BUILD_DIR)/final.odb,CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(BUILD_DIR)/views_nominal/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/views_%.inputs
	$(call run,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/finish.tcl)
	@mkdir -p $(@D) && mv $(BUILD_DIR)/views/$(DESIGN_TOP)_$*.lib $@

# $(call liberty,STAGE,CORNER,DATABASE,PERIOD_PS,TOP) writes DATABASE/views/TOP_CORNER.lib
define liberty
	$(call run,$(1),env VIEW_CORNER=$(2) LIBERTY_DATABASE=$(3) LIBERTY_PERIOD_PS=$(4) LIBERTY_SDC=$(3)/views/$(5).sdc \
	  LIBERTY_FIGURES=$(3)/views_nominal/$(5)_$(2).figures $(OPENROAD) flow/liberty_views.tcl)
	@python3 scripts/liberty_views.py $(3)/views_nominal/$(5)_$(2).lib $(3)/views_nominal/$(5)_$(2).figures \
	  $(3)/views/$(5)_$(2).lib --summary $(3)/views_nominal/$(5)_$(2).summary > $(LOGS)/$(1)_write.log 2>&1 \
	  || (cat $(LOGS)/$(1)_write.log; echo "$(1): FAILED"; exit 1)
	@grep -E "^(PASS|FAIL|guard_band|reference_arrival)" $(LOGS)/$(1)_write.log
endef

$(BUILD_DIR)/liberty_%.inputs: $(BUILD_DIR)/views_nominal/$(DESIGN_TOP)_%.lib $(BUILD_DIR)/views_nominal/$(DESIGN_TOP)_slow.lib FORCE
	$(call inputs,liberty_$*,flow/setup.tcl flow/liberty_views.tcl scripts/liberty_views.py constraints/tme_func.sdc \
	  $(BUILD_DIR)/final.odb $(BUILD_DIR)/views_nominal/$(DESIGN_TOP)_$*.lib $(BUILD_DIR)/views/$(DESIGN_TOP).sdc,CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(BUILD_DIR)/views/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/liberty_%.inputs
	$(call liberty,liberty_$*,$*,$(BUILD_DIR),$(CORE_PERIOD_PS),$(DESIGN_TOP))

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/$(DESIGN_TOP)_$(corner).lib)

# Picture of the routed base for the README, cells, SRAMs and the M8 and M9 mesh
PICTURE ?= doc/layout.png

picture: $(BUILD_DIR)/final.odb
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD_DIR)/final.def $(PICTURE)
