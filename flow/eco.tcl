# Timing ECO on the routed database of tme

set corners {slow fast}
source flow/setup.tcl
set_thread_count 8

read_db $build/route.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Time the routed wires as sign-off does
# Extraction drops the router's patches from the wires, so the parasitics come from a session of their own.
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}

# Read the constraints on the extracted wires
# The port budgets take the clock's mean arrival at the time the SDC is read, so read before the parasitics they
# came from estimated wires: the scan input ports then saw 8 ps of hold that sign-off did not find.
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each instance's cell and place and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Track the changes for incremental global routing
global_route -start_incremental

# Buffer each scan output that a chain's last flop drives directly
# A chain whose scan_out shared its tie with other ports in the RTL is stitched straight to the port, and every port
# that switches must have a buffer of its own.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [$net getITermCount] == 1} {
    continue
  }
  set suffix [string map {[ _ ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${suffix}_buffer]
  set port_net [odb::dbNet_create $block ${suffix}_port]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  puts "eco: buffered [$port getName]"
}

# Buffer each scan input whose net reaches logic other than a buffer
# The chains start behind a port buffer from stitching on, and this catches one that a repair took away.
foreach port [$block getBTerms] {
  if {![string match "scan_in*" [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend loads $iterm
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set suffix [string map {[ _ ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${suffix}_eco_buffer]
  set load_net [odb::dbNet_create $block ${suffix}_eco_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  puts "eco: buffered [$port getName]"
}

# Repair slews, then setup and hold, on the extracted parasitics
# Long routed nets of high fanout came out over the 320 ps slew limit, which the global-route estimate hid. Nets that
# the repair creates carry only their pin loads until the next extraction, so the repairs keep a margin and the
# finish stage times the result on fresh parasitics.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 8 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 8
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Remove the wires of every net whose pins moved or changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name 1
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
set added [expr {[llength [$block getInsts]] - [dict size $instances_before]}]
puts "eco: $added instances added, [dict size $changed] nets changed, $destroyed wires removed"

# Route the changed nets again (or every signal net, when eco/run_round.sh runs the stage again)
set congestion_file $build/eco_congestion.rpt
set drc_file $build/eco_drc.rpt
source eco/route_changed.tcl

# Report the repair on the parasitics that it estimated
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/eco.odb
