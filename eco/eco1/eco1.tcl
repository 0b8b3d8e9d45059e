# Functional ECO 1 on a routed database

set corners {slow fast}
source flow/setup.tcl
set_thread_count 6
set start $::env(ECO1_START)
set out $::env(ECO1_OUT)
file mkdir $out

# Time the start database as sign-off does
set flow_test_inputs_free 0
set CORE_PERIOD_PS $::env(ECO1_PERIOD_PS)
read_db $start/final.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach corner $corners {
  read_spef -corner $corner $start/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
set block [ord::get_db_block]
puts "eco1: start database $start at $CORE_PERIOD_PS ps"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each instance's cell, place and status, each net's pins, and the clock nets
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc clock_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![string match spare_* [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}
proc register_count {} {
  set count 0
  foreach register [all_registers -cells] {
    if {![string match spare_* [get_full_name $register]]} {
      incr count
    }
  }
  return $count
}
set instances_before [dict create]
set status_before [dict create]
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
set clock_before [clock_nets]
set registers_before [register_count]
puts "eco1: [dict size $instances_before] instances, $registers_before registers, [dict size $clock_before] clock nets"

# Make the gate edits
global_route -start_incremental
source eco/eco1/patch.tcl
set patch_cells $eco1_added

# Remove the start cells that the edits leave without loads, back through their inputs
set removed {}
set candidates $eco1_unloaded
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[llength [eco1_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [eco1_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    error "eco1: the edits leave register [$inst getName] without loads"
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend candidates $input
    }
  }
  lappend removed "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco1: removed [llength $removed] start cells: $removed"
set removed_file [open $out/removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file

# Place each new cell at the middle of the cells on its nets, then legalize it around the locked start cells
proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::instances_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::status_before $name]} {
      $inst setPlacementStatus [dict get $::status_before $name]
    }
  }
}
foreach inst $patch_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $instances_before [$cell getName]]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
# New cells keep one site from their neighbours, as in the flow's placement, so that routed pins keep their access.
lock_start_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
unlock_start_cells
global_connect
puts "eco1: after the gate edits"
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at the fast corner, by new buffers and the sizes of new cells only
# Every start cell is dont_touch, so that none is resized or moved.
set_dont_touch [get_cells *]
foreach inst $patch_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
unset_dont_touch [get_cells *]

# Place the spare groups in the white space that is left
# The spare cells are dont_touch, which global_connect reports once for each of them.
set spares_list $out/spares.txt
set spare_flops_list $out/spare_flops.txt
suppress_message ODB 383
source eco/eco1/spares.tcl

# Legalize the new cells around the locked start cells
lock_start_cells
detailed_placement
unlock_start_cells
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
unsuppress_message ODB 383

# Count what the stage changed, and stop on a moved start cell, a new register or a changed clock net
set added 0
set added_spares 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $instances_before $name]} {
    if {[string match spare_* $name]} {
      incr added_spares
    } else {
      incr added
    }
    continue
  }
  set before [dict get $instances_before $name]
  if {[lindex $before 0] ne $master} {
    incr resized
  }
  if {[lrange $before 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      lappend changed_nets $name
    }
  }
}
set registers_after [register_count]
set clock_after [clock_nets]
set slvt 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr standard
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "eco1: %d cells added (%d patch, %d repair), %d removed, %d resized, %d spare cells placed" \
  $added [llength $patch_cells] [expr {$added - [llength $patch_cells]}] [llength $removed] $resized $added_spares]
puts [format "eco1: %d nets changed, SLVT %.2f%% of %d standard cells" [llength $changed_nets] \
  [expr {100.0 * $slvt / $standard}] $standard]
if {[llength $moved]} {
  error "eco1: [llength $moved] start cells moved: [lrange $moved 0 9]"
}
if {$registers_after != $registers_before} {
  error "eco1: registers changed from $registers_before to $registers_after"
}
if {$clock_after ne $clock_before} {
  foreach name [lsort -unique [concat [dict keys $clock_before] [dict keys $clock_after]]] {
    if {![dict exists $clock_before $name] || ![dict exists $clock_after $name]
        || [dict get $clock_before $name] ne [dict get $clock_after $name]} {
      puts "eco1: clock net $name changed"
    }
  }
  error "eco1: the clock nets changed"
}
if {$added > 200} {
  error "eco1: $added cells added besides the spares, more than 200"
}

# Add the signal nets of the start cells within two sites of a new cell, in its row and the rows above and below
# A routed pin next to a new cell can be left without an access point (DRT-1231) unless its net is routed again.
set site [[lindex [$block getRows] 0] getSite]
set reach [expr {2 * [$site getWidth]}]
set row_height [$site getHeight]
set bucket_size 5000
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $instances_before [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set bucket [expr {[$box xMin] / $bucket_size}]} {$bucket <= [$box xMax] / $bucket_size} {incr bucket} {
      dict lappend buckets [list [$box yMin] $bucket] $inst
    }
  }
}
set neighbours [dict create]
set clock_names [dict keys $clock_after]
foreach inst [$block getInsts] {
  if {[dict exists $instances_before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    for {set bucket [expr {$low / $bucket_size}]} {$bucket <= $high / $bucket_size} {incr bucket} {
      if {![dict exists $buckets [list $row_y $bucket]]} {
        continue
      }
      foreach other [dict get $buckets [list $row_y $bucket]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $low && [$other_box xMin] <= $high} {
          dict set neighbours [$other getName] 1
        }
      }
    }
  }
}
set neighbour_nets 0
foreach name [dict keys $neighbours] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $clock_names && [$net getName] ni $changed_nets} {
      lappend changed_nets [$net getName]
      incr neighbour_nets
    }
  }
}
puts "eco1: [dict size $neighbours] start cells next to new cells, $neighbour_nets of their nets added"

# Remove the wires of every signal net, keep the clock nets' wires and the guides, and route the signal nets again
# Routing only the changed nets and their neighbours stopped on pins without an access point (DRT-1231), beside the
# spares and at the far ends of rerouted nets, in every setting tried (run eco1-stage).
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $clock_names && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco1: [llength $changed_nets] nets changed or next to new cells, $destroyed signal wires removed"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Route, and stop on any marker that the router leaves
# Routing again after DRT-1231 in the same session left 539 shorts after 64 iterations, so the stage does not retry.
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set report [open $out/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "eco1: detailed routing left $markers markers, listed in $out/route_drc.rpt"
}

# Fill, and check placement, supplies, antennas and routing
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
suppress_message ODB 383
global_connect
unsuppress_message ODB 383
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
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v

# Extract, then time the result with the constraints read on the new parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $out/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}
read_sdc constraints/tme_func.sdc
puts "eco1: after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
