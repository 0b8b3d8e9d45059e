# Global route of the placed tme_w6 for its congestion map

source flow/setup.tcl
read_db $build/place.odb
source $platform/setRC.tcl

# Route as the routing stage does, without its repairs
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $build/congestion_place.rpt -verbose
grt::write_segments $build/congestion_place.segments

# Write the macro outlines and the die for the picture
set outlines [open $build/congestion_place.macros w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines "[$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
set die [[ord::get_db_block] getDieArea]
puts $outlines "die 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
close $outlines
