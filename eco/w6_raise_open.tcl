# Clock raise of tme_w6, opening of a round

# Time the database before the round as sign-off does, at the raised period
# The round script sets round, before (the folder of the database before it) and start (the routed derivative).
set corners {slow fast}
source flow/setup.tcl
set_thread_count 6
set raise $::env(W6_RAISE_DIR)/$round
file mkdir $raise
set flow_test_inputs_free 0
set CORE_PERIOD_PS 1250
read_db $before/final.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach corner $corners {
  read_spef -corner $corner $before/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
set block [ord::get_db_block]
puts "w6_raise $round: before the round, at 1.25 ns"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record each instance's cell, place and status, each net's pins, and the clock nets
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc clock_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
        }
      }
      dict set nets [$net getName] [list [net_pins $net] $drivers]
    }
  }
  return $nets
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
set clock_nets_before [clock_nets $block]
if {[dict size $clock_nets_before] == 0} {
  error "w6_raise $round: no clock net found in $before/final.odb"
}

# Record the routed derivative's placement once, so that every round counts its moves against it
set start_file $::env(W6_RAISE_DIR)/start_instances.txt
if {$before eq $start} {
  set output [open $start_file w]
  dict for {name value} $instances_before {
    puts $output [list $name {*}$value]
  }
  close $output
}
set instances_start [dict create]
set input [open $start_file r]
while {[gets $input line] >= 0} {
  dict set instances_start [lindex $line 0] [lrange $line 1 end]
}
close $input
puts "w6_raise $round: [dict size $instances_before] instances before the round, [dict size $instances_start] in the start"

# Keep every input port's net and first cell
# The port's pin capacitance in the hand-off views is that of its first cell, so repairs stay behind it.
set port_cells {}
foreach port [all_inputs] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  set_dont_touch [get_nets [get_full_name $port]]
  foreach iterm [$net getITerms] {
    lappend port_cells [[$iterm getInst] getName]
  }
}
set_dont_touch [get_cells $port_cells]
puts "w6_raise $round: [llength $port_cells] port cells and their input nets kept"
global_route -start_incremental
