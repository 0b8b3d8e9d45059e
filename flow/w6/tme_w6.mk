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

.PHONY: synth_w6 floorplan_w6 pdn_w6 place_w6 check_floorplan_w6 test_check_floorplan_w6 early_w6 bench_w6

synth_w6: synth
floorplan_w6: floorplan
pdn_w6: pdn
place_w6: place
check_floorplan_w6: check_floorplan
test_check_floorplan_w6: test_check_floorplan
early_w6: early
bench_w6: bench
