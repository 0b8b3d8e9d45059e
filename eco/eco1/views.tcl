# Hand-off views of an ECO 1 database

# Write the Liberty view of one corner in a session of its own
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold at the next level up.
set corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
set flow_test_inputs_free 0
set CORE_PERIOD_PS $::env(ECO1_PERIOD_PS)
set round $::env(ECO1_OUT)
read_db $round/final.odb

# Leave the port drivers out of the view
# A driving cell on the clock port would be counted into every arc of the view, so the SDC reads here without it
# and the next level applies its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
# The kit has one set of extraction rules, so the typical view reads the slow corner's file, which equals the fast's.
set spef_corner [expr {$::env(VIEW_CORNER) eq "typ" ? "slow" : $::env(VIEW_CORNER)}]
read_spef -corner $::env(VIEW_CORNER) $round/final_$spef_corner.spef
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
set_clock_latency -source 0 [all_clocks]

file mkdir $round/views
write_timing_model -library_name $::env(ECO1_LIBRARY)_$::env(VIEW_CORNER) -cell_name tme $round/views/tme_$::env(VIEW_CORNER).lib
puts "eco1_views: wrote $round/views/tme_$::env(VIEW_CORNER).lib"

# Write the abstract, netlist and constraints once, with the slow corner
if {$::env(VIEW_CORNER) eq "slow"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $round/views/tme.lef
  write_verilog -remove_cells $physical_only $round/views/tme.v
  write_sdc -no_timestamp $round/views/tme.sdc
  puts "eco1_views: wrote the LEF, netlist and SDC in $round/views"
}
