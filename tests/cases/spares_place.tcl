# Spare cell groups on a routed database

source flow/setup.tcl
read_db $::env(SPARES_START_ODB)
set out $::env(SPARES_OUT)
set block [ord::get_db_block]
remove_fillers

# Place the groups
set spares_list $out/spares.txt
set spare_flops_list $out/spare_flops.txt
set start [clock milliseconds]
source eco/eco1/spares.tcl

# Legalize around the locked start cells, with the spare cells free to move
# The spare cells are fixed in the database, and releasing them here proves their places legal, since the legalizer
# would move any spare cell that overlaps or sits off the sites.
set status_before [dict create]
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  if {[string match spare_* [$inst getName]]} {
    dict set place_before [$inst getName] [$inst getLocation]
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $status_before [$inst getName]]
}
check_placement -verbose
set moved 0
dict for {name location} $place_before {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  error "spares_place: legalization moved $moved spare cells"
}

# Connect the supplies and check that every spare cell has them
# The global connection warns once for each dont_touch spare cell, which it skips.
suppress_message ODB 383
global_connect
unsuppress_message ODB 383
set unsupplied 0
dict for {name location} $place_before {
  foreach pin {VDD VSS} {
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      incr unsupplied
    }
  }
}
if {$unsupplied} {
  error "spares_place: $unsupplied spare supply pins are not on VDD or VSS"
}
puts [format "spares_place: placed and legalized in %.1f s, no spare cell moved, supplies connected" \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

write_db $out/spares.odb
puts "spares_place: wrote $out/spares.odb"
