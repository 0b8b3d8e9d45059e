# Hand-off views of the raised tme_w6

# Write the Liberty view of one corner in a session of its own
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold at the next level up.
set corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
set flow_test_inputs_free 0
set CORE_PERIOD_PS 1250
set round $::env(W6_RAISE_ROUND)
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
write_timing_model -library_name tme_w6_raise_$::env(VIEW_CORNER) -cell_name tme_w6 $round/views/tme_w6_$::env(VIEW_CORNER).lib
puts "w6_raise_views: wrote $round/views/tme_w6_$::env(VIEW_CORNER).lib"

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
  write_abstract_lef -bloat_occupied_layers $round/views/tme_w6.lef
  write_verilog -remove_cells $physical_only $round/views/tme_w6.v
  write_sdc -no_timestamp $round/views/tme_w6.sdc
  puts "w6_raise_views: wrote the LEF, netlist and SDC in $round/views"
}
