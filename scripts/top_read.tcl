# Top-level read of the hand-off views

set views $::env(TOP_READ_VIEWS)
set top $::env(TOP_READ_TOP)
set database $::env(TOP_READ_DATABASE)
set out $::env(TOP_READ_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {ok what detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr failures
  }
}

# Name a list of bits briefly in a report line
proc some {names} {
  set names [lsort -dictionary $names]
  if {[llength $names] > 6} {
    return "[join [lrange $names 0 5] {, }] and [expr {[llength $names] - 6}] more"
  }
  return [join $names ", "]
}

# Compare two dictionaries of bit to direction
proc compare {what reference other} {
  set missing {}
  set extra {}
  set turned {}
  dict for {bit direction} $reference {
    if {![dict exists $other $bit]} {
      lappend missing $bit
    } elseif {[dict get $other $bit] ne $direction} {
      lappend turned "$bit ($direction against [dict get $other $bit])"
    }
  }
  dict for {bit direction} $other {
    if {![dict exists $reference $bit]} {
      lappend extra $bit
    }
  }
  set detail "[dict size $other] bits"
  foreach {list label} [list $missing "missing" $extra "not in the LEF" $turned "other direction"] {
    if {[llength $list]} {
      append detail ", $label: [some $list]"
    }
  }
  verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] $what $detail
}

# Read a Liberty text into groups
# Each group is its type, name, parent index, simple attributes and complex attributes. Any text that is
# not a group, an attribute or a comment stops the scan, so a damaged view fails rather than losing pins.
proc liberty_groups {text} {
  set token {/\*([^*]|\*+[^*/])*\*+/|\x7d|([A-Za-z_]\w*)\s*\(([^()]*)\)\s*([\x7b;]?)|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n\x7b\x7d]*);?}
  set groups {}
  set stack {}
  set last 0
  foreach {whole comment type arguments opening name value} [regexp -all -inline -indices $token $text] {
    lassign $whole start end
    set gap [string range $text $last [expr {$start - 1}]]
    if {[string trim $gap " \t\r\n\\"] ne ""} {
      set line [expr {[regexp -all \n [string range $text 0 $last]] + 1}]
      return -code error "unreadable text at line $line: [string range [string trim $gap] 0 39]"
    }
    set last [expr {$end + 1}]
    set word [string range $text $start $end]
    set depth [llength $stack]
    if {[string match /* $word]} {
      continue
    } elseif {$word eq "\x7d"} {
      if {!$depth} {
        return -code error "a closing brace outside any group at line [expr {[regexp -all \n [string range $text 0 $start]] + 1}]"
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[lindex $name 0] >= 0} {
      dict set attributes([lindex $stack end]) [string range $text {*}$name] [string trim [string range $text {*}$value] " \t\r\""]
    } else {
      set values [lmap argument [split [string range $text {*}$arguments] ,] {string trim $argument " \t\r\n\\\""}]
      if {[string range $text {*}$opening] eq "\x7b"} {
        set index [llength $groups]
        lappend groups [list [string range $text {*}$type] [lindex $values 0] [expr {$depth ? [lindex $stack end] : -1}]]
        set attributes($index) {}
        set complex($index) {}
        lappend stack $index
      } elseif {$depth} {
        lappend complex([lindex $stack end]) [list [string range $text {*}$type] {*}$values]
      }
    }
  }
  if {[string trim [string range $text $last end] " \t\r\n\\"] ne ""} {
    return -code error "unreadable text after line [expr {[regexp -all \n [string range $text 0 $last]] + 1}]"
  }
  if {[llength $stack]} {
    return -code error "[llength $stack] groups left open at the end"
  }
  set index -1
  return [lmap group $groups {
    incr index
    list {*}$group $attributes($index) $complex($index)
  }]
}

# Read the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
puts "top_read: $views/$top.lef holds [$master getName], [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"

# Sort the LEF pins into signals and supplies
set lef_bits [dict create]
set lef_supplies [dict create]
foreach term [$master getMTerms] {
  set direction [string tolower [$term getIoType]]
  if {[$term getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$term getName] [list [$term getSigType] $direction]
  } else {
    dict set lef_bits [$term getName] $direction
  }
}
puts "top_read: LEF has [dict size $lef_bits] signal pins and supplies [dict keys $lef_supplies]"

# Check the netlist's module ports, buses expanded to bits
set netlist_bits [dict create]
set ports_open 0
set file [open $views/$top.v]
while {[gets $file line] >= 0} {
  if {[regexp "^module $top\\M" $line]} {
    set ports_open 1
  } elseif {$ports_open && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range msb lsb name]} {
    if {$range eq ""} {
      dict set netlist_bits $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_bits "$name\[$bit\]" $direction
      }
    }
  } elseif {$ports_open && [regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  }
}
close $file
compare "netlist ports" $lef_bits $netlist_bits

# Check each corner's Liberty pins
set top_ports {}
foreach corner {slow typ fast} {
  set liberty_file $views/${top}_$corner.lib
  set file [open $liberty_file]
  set text [read $file]
  close $file
  read_liberty $liberty_file
  regexp {library\s*\(\s*"?([^\s")]+)} $text -> library_name
  set cell [[sta::find_liberty $library_name] find_liberty_cell $top]
  if {$cell eq "NULL" || $cell eq ""} {
    verdict 0 "liberty $corner" "$liberty_file has no cell $top"
    continue
  }
  set liberty_bits [dict create]
  set liberty_supplies [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set liberty_bits [get_name [$members next]] $direction
      }
      $members finish
    } elseif {[$port is_pwr_gnd] || [dict exists $lef_supplies [get_name $port]]} {
      dict set liberty_supplies [get_name $port] [list [$port is_pwr_gnd] $direction]
    } else {
      dict set liberty_bits [get_name $port] $direction
    }
  }
  $ports finish
  compare "liberty $corner pins" $lef_bits $liberty_bits
  regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage($corner)
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\x7b\s*values\("([\d.]+)"} $text -> tree($corner)

  # Read the view's groups
  if {[catch {liberty_groups $text} groups]} {
    verdict 0 "liberty $corner supply" "$liberty_file: $groups"
    continue
  }

  # Collect the library's voltages
  lassign [lindex $groups 0] library_type - - library_attributes library_complex
  set nominal ""
  if {[dict exists $library_attributes nom_voltage]} {
    set nominal [dict get $library_attributes nom_voltage]
  }
  set voltage_maps [dict create]
  foreach attribute $library_complex {
    if {[lindex $attribute 0] eq "voltage_map"} {
      dict set voltage_maps [lindex $attribute 1] [lindex $attribute 2]
    }
  }

  # Find the cell and sort its pins
  set cell_index ""
  set index -1
  foreach group $groups {
    incr index
    if {[lindex $group 0] eq "cell" && [lindex $group 1] eq $top && [lindex $group 2] == 0} {
      set cell_index $index
    }
  }
  if {$library_type ne "library" || $cell_index eq "" || ![string is double -strict $nominal]} {
    verdict 0 "liberty $corner supply" "$liberty_file has no library group with a nom_voltage and a cell group $top"
    continue
  }
  set pg_pins [dict create]
  set signal_pins [dict create]
  set index -1
  foreach group $groups {
    incr index
    lassign $group type name parent attributes
    set in_bus [expr {$parent > 0 && [lindex $groups $parent 0] eq "bus" && [lindex $groups $parent 2] == $cell_index}]
    if {$type eq "pg_pin" && $parent == $cell_index} {
      dict set pg_pins $name $attributes
    } elseif {($type in {pin bus} && $parent == $cell_index) || ($type eq "pin" && $in_bus)} {
      dict set signal_pins $name $attributes
    }
  }

  # Check each supply's pg_pin and voltage
  set power ""
  set ground ""
  dict for {supply value} $lef_supplies {
    set kind [lindex $value 0]
    set wanted [expr {$kind eq "POWER" ? "primary_power" : "primary_ground"}]
    set wanted_voltage [expr {$kind eq "POWER" ? $nominal : 0}]
    if {$kind eq "POWER"} {
      set power $supply
    } else {
      set ground $supply
    }
    if {![dict exists $pg_pins $supply]} {
      if {[dict exists $liberty_supplies $supply]} {
        verdict 0 "liberty $corner supply $supply" \
          "a signal pin of direction [lindex [dict get $liberty_supplies $supply] 1] and no pg_pin, LEF USE $kind"
      } else {
        verdict 0 "liberty $corner supply $supply" "absent, LEF USE $kind"
      }
      continue
    }
    set attributes [dict get $pg_pins $supply]
    set pg_type [expr {[dict exists $attributes pg_type] ? [dict get $attributes pg_type] : "none"}]
    set voltage_name [expr {[dict exists $attributes voltage_name] ? [dict get $attributes voltage_name] : ""}]
    set ok [expr {$pg_type eq $wanted}]
    set detail "pg_pin of type $pg_type"
    if {$voltage_name eq ""} {
      set ok 0
      append detail " without a voltage_name"
    } elseif {![dict exists $voltage_maps $voltage_name]} {
      set ok 0
      append detail " on voltage $voltage_name, which has no voltage_map"
    } else {
      set map_voltage [dict get $voltage_maps $voltage_name]
      if {![string is double -strict $map_voltage] || abs($map_voltage - $wanted_voltage) > 1e-6} {
        set ok 0
        append detail " on voltage $voltage_name of $map_voltage V against [format %g $wanted_voltage] V"
      } else {
        append detail " on voltage $voltage_name of $map_voltage V"
      }
    }
    if {[dict exists $signal_pins $supply]} {
      set ok 0
      append detail " and also a signal pin"
    }
    verdict $ok "liberty $corner supply $supply" "$detail, nominal $nominal V, LEF USE $kind"
  }
  foreach supply [dict keys $pg_pins] {
    if {![dict exists $lef_supplies $supply]} {
      verdict 0 "liberty $corner supply $supply" "pg_pin not in the LEF"
    }
  }

  # Check related supplies
  set no_power {}
  set no_ground {}
  set count 0
  dict for {name attributes} $signal_pins {
    if {[dict exists $lef_supplies $name]} continue
    incr count
    if {![dict exists $attributes related_power_pin] || [dict get $attributes related_power_pin] ne $power} {
      lappend no_power $name
    }
    if {![dict exists $attributes related_ground_pin] || [dict get $attributes related_ground_pin] ne $ground} {
      lappend no_ground $name
    }
  }
  set detail "$count signal pins and buses"
  foreach {list label} [list $no_power "related_power_pin $power" $no_ground "related_ground_pin $ground"] {
    if {[llength $list]} {
      append detail ", [llength $list] without $label: [some $list]"
    }
  }
  if {![llength $no_power] && ![llength $no_ground]} {
    append detail " name related_power_pin $power and related_ground_pin $ground"
  }
  verdict [expr {$count && ![llength $no_power] && ![llength $no_ground]}] "liberty $corner supply related pins" $detail
}

# Check that each view carries its own corner's delays
# A view written with several corners loaded takes the slow delays in the fast view.
verdict [expr {$voltage(slow) < $voltage(typ) && $voltage(typ) < $voltage(fast) && $tree(slow) > $tree(typ) && $tree(typ) > $tree(fast)}] \
  "liberty corners" "nominal $voltage(slow), $voltage(typ), $voltage(fast) V, latest core_clk insertion $tree(slow),\
 $tree(typ), $tree(fast) ps at slow, typ, fast"

# Check that the netlist leaves the supplies to the LEF
set netlist_supplies {}
foreach supply [dict keys $lef_supplies] {
  if {[dict exists $netlist_bits $supply]} {
    lappend netlist_supplies $supply
  }
}
set lef_kinds [lmap value [dict values $lef_supplies] {lindex $value 0}]
set lef_directions [lsort -unique [lmap value [dict values $lef_supplies] {lindex $value 1}]]
verdict [expr {[lsort $lef_kinds] eq {GROUND POWER} && $lef_directions eq "inout" && ![llength $netlist_supplies]}] "lef supplies" \
  "[join [dict keys $lef_supplies] { and }] are [join $lef_kinds { and }], direction $lef_directions,\
 [expr {[llength $netlist_supplies] ? "netlist ports [join $netlist_supplies]" : "no netlist port"}]"

# Write the top, one instance of the slice with every port wired straight to it
set buses [dict create]
foreach bit [dict keys $netlist_bits] {
  if {[regexp {^(\w+)\[(\d+)\]$} $bit -> name index]} {
    dict lappend buses $name $index
  } else {
    dict set buses $bit {}
  }
}
file mkdir $out
set file [open $out/${top}_top.v w]
puts $file "module ${top}_top ([join [dict keys $buses] {, }]);"
set connections {}
foreach bit [dict keys $buses] {
  set indexes [dict get $buses $bit]
  set direction [dict get $netlist_bits [expr {[llength $indexes] ? "$bit\[[lindex $indexes 0]\]" : $bit}]]
  if {[llength $indexes]} {
    puts $file "  $direction \[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] $bit;"
  } else {
    puts $file "  $direction $bit;"
  }
  lappend connections "    .$bit\($bit\)"
}
puts $file "  $top u_slice (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
puts "top_read: wrote $out/${top}_top.v"

# Make the top's floorplan with a margin of 40 rows around the slice
read_verilog $out/${top}_top.v
link_design ${top}_top
set block [ord::get_db_block]
set width [$master getWidth]
set height [$master getHeight]
set margin [ord::microns_to_dbu 10.8]
set die_margin [ord::microns_to_dbu 2.16]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [ord::dbu_to_microns [expr {$width + 2 * ($margin + $die_margin)}]] \
    [ord::dbu_to_microns [expr {$height + 2 * ($margin + $die_margin)}]]] \
  -core_area [list [ord::dbu_to_microns $die_margin] [ord::dbu_to_microns $die_margin] \
    [ord::dbu_to_microns [expr {$width + 2 * $margin + $die_margin}]] [ord::dbu_to_microns [expr {$height + 2 * $margin + $die_margin}]]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] 0]
set row_y0 [[$first_row getBBox] yMin]
set row_orient [$first_row getOrient]
puts "top_read: top core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um, [llength $rows] rows\
 from y [ord::dbu_to_microns $row_y0] ($row_orient), site [ord::dbu_to_microns $site_width] x [ord::dbu_to_microns $row_height] um"

# Check that the outline fills whole sites and rows
verdict [expr {$width % $site_width == 0 && $height % $row_height == 0}] "site multiple" \
  "[ord::dbu_to_microns $width] um is [expr {double($width) / $site_width}] sites,\
 [ord::dbu_to_microns $height] um is [expr {double($height) / $row_height}] rows"

# Find the slice's own first row and its orientation in the DEF
set file [open $database/final.def]
set slice_row ""
while {[gets $file line] >= 0} {
  if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+)} $line -> x y orient]} {
    set slice_row [list $y $orient]
    break
  }
  if {[string match COMPONENTS* $line]} {
    break
  }
}
close $file
puts "top_read: first row of the slice at y [ord::dbu_to_microns [lindex $slice_row 0]] um inside it, [lindex $slice_row 1]"

# Collect the signal pin centres and the track grid that each must meet
set tech [[ord::get_db] getTech]
set on_x {}
set on_y {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend on_x [list [$term getName] [expr {([$box xMin] + [$box xMax]) / 2}] [$grid getGridX]]
      } else {
        lappend on_y [list [$term getName] [expr {([$box yMin] + [$box yMax]) / 2}] [$grid getGridY]]
      }
    }
  }
}

# List the pins that lie off their tracks for an origin
proc off_track {pins origin} {
  set off {}
  foreach pin $pins {
    lassign $pin name centre tracks
    if {[lsearch -sorted -integer $tracks [expr {$origin + $centre}]] < 0} {
      lappend off $name
    }
  }
  return $off
}

# Find the first origin on the site grid with every pin on a track and the slice's rows in the top's orientation
# The site is 54 nm wide and the M4 and M5 tracks 48 nm apart, so only every eighth site serves.
set origin_x ""
for {set x [expr {[$core xMin] + $margin}]} {$x + $width <= [$core xMax]} {incr x $site_width} {
  if {![llength [off_track $on_x $x]]} {
    set origin_x $x
    break
  }
}
set origin_y ""
for {set y [expr {[$core yMin] + $margin}]} {$y + $height <= [$core yMax]} {incr y $row_height} {
  set parity [expr {(($y + [lindex $slice_row 0] - $row_y0) / $row_height) % 2}]
  set orient [expr {$parity == 0 ? $row_orient : ($row_orient eq "R0" ? "MX" : "R0")}]
  set slice_orient [string map {N R0 FS MX} [lindex $slice_row 1]]
  if {$orient eq $slice_orient && ![llength [off_track $on_y $y]]} {
    set origin_y $y
    break
  }
}
if {$origin_x eq "" || $origin_y eq ""} {
  verdict 0 "origin" "no origin on the site grid puts every pin on a track with the rows in step"
  set origin_x [$core xMin]
  set origin_y [$core yMin]
}

# Place the slice unrotated, as the pin edges of the integration guide assume
set inst [$block findInst u_slice]
$inst setOrient R0
$inst setOrigin $origin_x $origin_y
$inst setPlacementStatus FIRM
puts "top_read: u_slice placed R0 at [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y] um"

# Check the origin against the site and row grid, and the pins against the tracks
set column [expr {double($origin_x - [$core xMin]) / $site_width}]
set row [expr {double($origin_y - $row_y0) / $row_height}]
verdict [expr {$column == int($column) && $row == int($row)}] "site grid" "origin at site [format %g $column], row [format %g $row]"
set off [concat [off_track $on_x $origin_x] [off_track $on_y $origin_y]]
verdict [expr {![llength $off]}] "pin tracks" "[expr {[llength $on_x] + [llength $on_y]}] pin shapes, [llength $off] off their tracks[expr {[llength $off] ? ": [some $off]" : ""}]"
set parity [expr {int($row + double([lindex $slice_row 0]) / $row_height) % 2}]
set top_orient [expr {$parity == 0 ? $row_orient : ($row_orient eq "R0" ? "MX" : "R0")}]
verdict [expr {$top_orient eq [string map {N R0 FS MX} [lindex $slice_row 1]]}] "row rails" \
  "the slice's first row ([lindex $slice_row 1]) meets a top row of orientation $top_orient"

# Cut the rows under the slice and insert taps as the platform does
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2
set box [$inst getBBox]
set covered 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
    incr covered
  }
}
verdict [expr {$covered == 0}] "rows cut" "[llength [$block getRows]] rows after tapcell, $covered under the slice"

# Place the top pins and check the placement
place_pins -hor_layers M4 -ver_layers M5
set status [catch {check_placement -verbose} message]
verdict [expr {$status == 0}] "check_placement" [expr {$status ? $message : "passed with the slice and [expr {[llength [$block getInsts]] - 1}] taps and endcaps"}]

if {$failures} {
  puts "top_read: $failures checks failed"
  exit 1
}
puts "top_read: pins and placement passed"
