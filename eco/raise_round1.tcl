# Clock raise to 1.25 ns, round 1

set corners {slow fast}
source flow/setup.tcl
set_thread_count 6
set raise $::env(RAISE_DIR)
file mkdir $raise

# Time the routed base as sign-off does, at the raised period
set flow_test_inputs_free 0
set CORE_PERIOD_PS 1250
read_db $build/final.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
set block [ord::get_db_block]
puts "raise: base at 1.25 ns"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each instance's cell, place and status, and each net's pins
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set instances_before [dict create]
set status_before [dict create]
set registers_before [llength [all_registers]]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair setup, then hold, by sizing, threshold swaps and buffers only
# The raise freezes the netlist's function, so gate cloning, pin swaps and buffer removal stay off.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

# Legalize the new and resized cells around the locked rest
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name]
      && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose
global_connect

# Count the instances that the round touched
set added 0
set resized 0
set moved 0
set changed {}
set registers_after [llength [all_registers]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $instances_before $name]} {
    incr added
  } else {
    set before [dict get $instances_before $name]
    if {[lindex $before 0] ne $master} {
      incr resized
    }
    if {[lrange $before 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    } elseif {[lindex $before 0] eq $master} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
set base_count [dict size $instances_before]
puts [format "raise: %d base instances, %d added, %d resized, %d moved (%.2f%% moved)" \
  $base_count $added $resized $moved [expr {100.0 * $moved / $base_count}]]
if {$registers_after != $registers_before} {
  error "raise: registers changed from $registers_before to $registers_after"
}
if {$moved > 0.03 * $base_count} {
  error "raise: $moved instances moved, more than 3% of the base"
}

# Remove the wires of every net whose pins changed or moved, and route them again
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "raise: [dict size $changed] nets changed, $destroyed wires removed"
set congestion_file $raise/congestion.rpt
set drc_file $raise/route_drc.rpt
source eco/route_changed.tcl

# Fill, and check placement, supplies, antennas and routing
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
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
write_db $raise/final.odb
write_def $raise/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $raise/final.v

# Extract, then time the result with the constraints read on the new parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $raise/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $raise/final_$corner.spef
}
read_sdc constraints/tme_func.sdc
puts "raise: after round 1"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
