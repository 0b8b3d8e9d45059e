# Finish and hand-off views of tme

set top tme
if {[info exists ::env(DESIGN_TOP)]} {
  set top $::env(DESIGN_TOP)
}

# Write the Liberty view of one corner in a session of its own
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold at the next level up.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
  source flow/setup.tcl
  set flow_test_inputs_free 0
  read_db $build/final.odb

  # Leave the port drivers out of the view
  # A driving cell on the clock port would be counted into every arc of the view, so the SDC reads here
  # without it and the next level applies its own drivers.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  # The kit has one set of extraction rules, so the typical view reads the slow corner's file, which equals the fast's.
  set spef_corner [expr {$::env(VIEW_CORNER) eq "typ" ? "slow" : $::env(VIEW_CORNER)}]
  read_spef -corner $::env(VIEW_CORNER) $build/final_$spef_corner.spef
  read_sdc constraints/tme_func.sdc
  set_clock_latency -source 0 [all_clocks]

  file mkdir $build/views
  write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top $build/views/${top}_$::env(VIEW_CORNER).lib
  puts "views: wrote $build/views/${top}_$::env(VIEW_CORNER).lib"

  # Write the constraints view once, as the Liberty views read them
  if {$::env(VIEW_CORNER) eq "slow"} {
    write_sdc -no_timestamp $build/views/$top.sdc
    puts "views: wrote $build/views/$top.sdc"
  }
  exit 0
}

set corners {slow fast}
source flow/setup.tcl

# Time the finished layout as sign-off does, with scan_en and test_mode held by case analysis
set flow_test_inputs_free 0

read_db $build/eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Rename each internal net that carries a port's name
# When the ECO stage buffers a scan output, the port moves to a new net and the chain's net keeps the port's name,
# such as scan_out[12]. A Verilog netlist reads that name as the port's bit, which would short the buffer's input to
# its output.
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    set new_name "[string map {[ _ ] {}} [$port getName]]_internal"
    if {[$block findNet $new_name] ne "NULL"} {
      error "cannot rename net [$port getName]: $new_name exists"
    }
    $net rename $new_name
    puts "finish: renamed net [$port getName] to $new_name"
  }
}

# Fill every row gap with fillers of each threshold flavour
# The filler placer matches each gap's threshold implant. Filler cells carry no metal beyond the rails, unlike the
# decaps, whose M1 shapes could meet routed wires.
set_placement_padding -global -left 0 -right 0
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Check placement, supplies, antennas and routing
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_violations [check_antennas]
if {$antenna_violations} {
  error "$antenna_violations antenna violations remain"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# Extract parasitics and write them for each corner
# The kit has one set of extraction rules, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}

# Read the constraints on the extracted wires, as sign-off does
# The port budgets take the clock's mean arrival at the time the SDC is read.
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc

# Report timing at both corners on the extracted parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Report the share of each threshold flavour among standard cells
set flavours [dict create L 0 R 0 SL 0]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && ![string match FILLER* [$master getName]]
      && ![string match TAPCELL* [$master getName]]} {
    dict incr flavours $flavour
    incr counted
  }
}
dict for {flavour count} $flavours {
  puts [format "cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}

# Write the abstract and netlist views
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
write_verilog -remove_cells $physical_only $build/views/$top.v
