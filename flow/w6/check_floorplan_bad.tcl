# Bad floorplan for the floorplan check of tme_w6

read_db $::env(BUILD_DIR)/place.odb
set block [ord::get_db_block]

# Turn one posted-receive way RAM so that its pins face the other way
foreach inst [$block getInsts] {
  if {[string match *.u_post.* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    set turned [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    puts "check_floorplan_bad: turning [$inst getName] from [$inst getOrient] to $turned"
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    $inst setPlacementStatus FIRM
    break
  }
}

# Move one header pin to the east edge
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
puts "check_floorplan_bad: moving hdr_data\[0\] to the east edge"
place_pin -pin_name {hdr_data[0]} -layer M4 -location [list $die_x1 40.012] -pin_size {0.024 0.024} -force_to_die_boundary

file mkdir $::env(BUILD_DIR)/tests
write_db $::env(BUILD_DIR)/tests/bad.odb
