# Routing of tme

set corners {slow fast}
source flow/setup.tcl
set_thread_count 8

read_db $build/cts.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc

# Route signals on M2 to M7, clocks from M4
# M1 carries only pins and rails, and M8 and M9 belong to the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and write the congestion map
# Overflow stops the stage here, with the database kept for a look at the map.
set congestion_map $build/congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_map -verbose} message]} {
  write_db $build/grt_failed.odb
  error "global route left overflow, see $congestion_map: $message"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slews, then setup and hold at both corners on global-route parasitics
# The global-route estimate was 28 ps optimistic for setup against the extracted wires of the first detailed route,
# and left routed slews up to 380 ps against the 320 ps limit on nets of high fanout, so setup and slew repairs keep
# that much in hand. Its hold misses were two scan_in paths, which the ECO stage repairs on extracted wires, while a
# wider hold margin here set 9,306 endpoints to repair.
set_placement_padding -global -left 1 -right 1
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_map
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 35 -repair_tns 100
repair_timing -hold -hold_margin 10

# Repair the slews that resizing and hold buffers left
repair_design -slew_margin 20
global_route -start_incremental

# Buffer each register clock pin at the end of a long clock stub
# A register placed far from the rest of its leaf sees the slew of the whole stub, which broke the sign-off's 60 ps
# clock slew bar at the typical corner (60.02 ps at match_out_active). A buffer beside the register drives its clock
# pin alone. 50 ps at the slow corner is about 44 ps at the typical one. The buffer goes in before the detailed route,
# so that the ECO stage repairs the hold that its delay costs on extracted wires: added there, on parasitics read
# from the routed wires, its clock net had none, and the register missed hold by 5.8 ps at sign-off.
set block [ord::get_db_block]
set stub_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set stub_index 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set slew [get_property $pin slew_max]
  if {[[$inst getMaster] isBlock] || $slew <= 50.0} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set buffer [odb::dbInst_create $block $stub_buffer clock_stub_buffer_$stub_index]
  set buffer_net [odb::dbNet_create $block clock_stub_$stub_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm Y] connect $buffer_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "route: buffered clock pin %s, slew %.1f ps at the slow corner" [get_full_name $pin] $slew]
  incr stub_index
}

# Legalize and route the changes globally
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_map
check_placement -verbose
global_connect

# Report the global-route figures
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_db $build/grt.odb

# Repair antennas
# The kit's LEFs carry no antenna rules and no diode, so the check normally finds nothing to repair.
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -drc_report_iter_step 10 \
  -verbose 1

# Repair antennas that the detailed wires left and route again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/route_drc.rpt -verbose 1
  incr antenna_rounds
}

# Report
report_design_area

write_db $build/route.odb
