# Detailed routing of an ECO on a routed database: the flow's ECO stage and each clock raise round source it once the
# wires of their changed nets are removed. The caller sets block, congestion_file and drc_file.
# With ECO_ROUTE_ALL=1 (set by eco/run_round.sh after the incremental route stopped) it first removes the wires of
# every signal net but the clock nets, so that every pin gets its access points, as in the route stage. It stops on
# any marker that the router leaves, and on a missing marker report.

set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"}]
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
global_route -end_incremental -congestion_report_file $congestion_file
file delete -force $drc_file
detailed_route -output_drc $drc_file -verbose 1
if {![file exists $drc_file]} {
  error "route_changed: the router wrote no marker report $drc_file"
}
set report [open $drc_file]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} {
  error "route_changed: detailed routing left $markers markers, listed in $drc_file"
}
puts "route_changed: no marker left"
