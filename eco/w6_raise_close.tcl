# Clock raise of tme_w6, closing of a round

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

# Sort the touched instances against the database before the round and against the start
# A swap keeps the cell and changes only its threshold suffix (_R, _L, _SL); any other change of cell is a resize.
proc cell_family {master} {
  regsub {_(SL|L|R)$} $master {} family
  return $family
}
set touched [dict create resized {} swapped {} added {} moved {}]
set moved_from_start 0
set changed {}
set registers_after [llength [all_registers]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $instances_start $name] || [lrange [dict get $instances_start $name] 1 end] ne $place} {
    incr moved_from_start
  }
  if {![dict exists $instances_before $name]} {
    dict lappend touched added "$name $master"
  } else {
    set before_master [lindex [dict get $instances_before $name] 0]
    if {$before_master ne $master} {
      set kind [expr {[cell_family $before_master] eq [cell_family $master] ? "swapped" : "resized"}]
      dict lappend touched $kind "$name $before_master $master"
    }
    if {[lrange [dict get $instances_before $name] 1 end] ne $place} {
      dict lappend touched moved "$name $master"
    } elseif {$before_master eq $master} {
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
set output [open $raise/touched.txt w]
foreach kind {resized swapped added moved} {
  foreach row [dict get $touched $kind] {
    puts "w6_raise $round: $kind $row"
    puts $output "$kind $row"
  }
}
close $output
set start_count [dict size $instances_start]
puts [format "w6_raise %s: %d resized, %d swapped in threshold, %d added, %d moved in the round; %d of %d start instances moved or added since the start (%.2f%%)" \
  $round [llength [dict get $touched resized]] [llength [dict get $touched swapped]] [llength [dict get $touched added]] \
  [llength [dict get $touched moved]] $moved_from_start $start_count [expr {100.0 * $moved_from_start / $start_count}]]

# Stop on an added register, a changed clock net or too many moves
if {$registers_after != $registers_before} {
  error "w6_raise $round: registers changed from $registers_before to $registers_after"
}
set clock_nets_after [clock_nets $block]
set clock_changes {}
foreach name [lsort -unique [concat [dict keys $clock_nets_before] [dict keys $clock_nets_after]]] {
  if {![dict exists $clock_nets_before $name] || ![dict exists $clock_nets_after $name]
      || [dict get $clock_nets_before $name] ne [dict get $clock_nets_after $name]} {
    lappend clock_changes $name
  }
}
if {[llength $clock_changes] > 0} {
  error "w6_raise $round: [llength $clock_changes] clock nets changed: [lrange $clock_changes 0 9]"
}
puts "w6_raise $round: [dict size $clock_nets_after] clock nets unchanged, $registers_after registers"
if {$moved_from_start > 0.03 * $start_count} {
  error "w6_raise $round: $moved_from_start instances moved or added, more than 3% of the start's $start_count"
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
puts "w6_raise $round: [dict size $changed] nets changed, $destroyed wires removed"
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

# Count the SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE*" $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "w6_raise %s: SLVT share %.2f%% (%d of %d standard cells)" $round [expr {100.0 * $slvt / $cells}] $slvt $cells]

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
puts "w6_raise $round: after the round, extracted, at 1.25 ns"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
