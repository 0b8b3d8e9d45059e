# Detailed routing of a clock raise round, sourced by each round once the wires of its changed nets are removed
# Sets route_all to 1 when RAISE_ROUTE_ALL is 1 (eco/run_round.sh), and then removes the wires of every signal net but
# the clock nets first. Stops on any marker that the router leaves. Needs block and raise.

set route_all [expr {[info exists ::env(RAISE_ROUTE_ALL)] && $::env(RAISE_ROUTE_ALL) eq "1"}]
if {$route_all} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route_changed: every signal net routed again: $removed wires removed, the clock nets' wires kept"
}
global_route -end_incremental -congestion_report_file $raise/congestion.rpt
detailed_route -output_drc $raise/route_drc.rpt -verbose 1
if {![file exists $raise/route_drc.rpt]} {
  error "route_changed: the router wrote no marker report $raise/route_drc.rpt"
}
set report [open $raise/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "route_changed: detailed routing left $markers markers, listed in $raise/route_drc.rpt"
}
puts "route_changed: no marker left"
