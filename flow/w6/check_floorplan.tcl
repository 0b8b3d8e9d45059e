# Floorplan check of tme_w6

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD_DIR)/place.odb"}]
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set failures 0

# Report one result and count failures
proc verdict {ok what detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
puts "check_floorplan: core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um"

# Check the outline's aspect ratio
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict [expr {abs($aspect - 1.5) <= 0.05}] "aspect" "core width to height [format %.3f $aspect], target 1.5 within 0.05"

# Check utilization
# Cells, taps and macros over the core, as signoff counts it. Scan flops, the clock tree and hold buffers still add
# about a tenth of the cell area after placement, so the placed design may sit up to 6 points below the 48% target.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
verdict [expr {$utilization >= 42.0 && $utilization <= 52.0}] "utilization" \
  "[format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2), allowed 42 to 52%"

# Check that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] "placed" "$unplaced instances not placed"

# Find the way columns, west to east
# Three posted-receive columns lie west of the spine and three unexpected-message columns east of it.
set column_x {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set x [format %.2f [um [[$inst getBBox] xMin]]]
    if {[lsearch -exact $column_x $x] < 0} {
      lappend column_x $x
    }
  }
}
set column_x [lsort -real $column_x]
verdict [expr {[llength $column_x] == 6}] "way columns" "[llength $column_x] columns at $column_x, 6 wanted"

# Check macro roles, orientations and positions
# The outer and inner posted-receive columns face east and the middle one west, toward the outer column across
# their shared channel. The unexpected-message columns mirror them. Way RAMs are flush with the south or north
# core edge. The pool faces east across the walker channel to the links and table, which face west, and the FIFO
# RAMs sit in the north-west.
set column_orientations {MY R0 MY R0 MY R0}
set spine_x0 $core_x1
set spine_x1 $core_x0
set counts [dict create posted 0 unexpected 0 table 0 pool 0 links 0 fifo 0]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set orientation [$inst getOrient]
  set flush [expr {abs($y0 - $core_y0) < 0.05 || abs($y1 - $core_y1) < 0.05}]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set column [lsearch -exact $column_x [format %.2f $x0]]
      if {[string match *.u_post.* $name]} {
        set role posted
        set wanted [expr {$column >= 0 && $column < 3 ? [lindex $column_orientations $column] : "none"}]
        set spine_x0 [expr {min($spine_x0, $x0)}]
      } elseif {[string match *.u_unexp.* $name]} {
        set role unexpected
        set wanted [expr {$column >= 3 ? [lindex $column_orientations $column] : "none"}]
        set spine_x1 [expr {max($spine_x1, $x1)}]
      } else {
        set role unknown
        set wanted none
      }
    }
    fakeram_256x64 {
      set role [expr {[string match *payload* $name] ? "pool" : "table"}]
      set wanted [expr {$role eq "pool" ? "MY" : "R0"}]
      set flush 1
    }
    fakeram7_256x32 {
      set role links
      set wanted R0
      set flush 1
    }
    fakeregfile_128x64 {
      set role fifo
      set wanted MY
      set flush [expr {$x0 < $core_x0 + 0.25 * ($core_x1 - $core_x0) && $y1 > $core_y0 + 0.6 * ($core_y1 - $core_y0)}]
    }
  }
  dict incr counts $role
  set inside [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001}]
  verdict [expr {$orientation eq $wanted && $flush && $inside && [$inst isFixed]}] "macro $name" \
    "$role, $orientation (wanted $wanted), at [format %.2f $x0] [format %.2f $y0], [expr {$flush ? "" : "not "}]at its edge, [expr {$inside ? "inside" : "outside"}] the core, [$inst getPlacementStatus]"
}
foreach {role count} {posted 6 unexpected 6 table 1 pool 4 links 2 fifo 2} {
  verdict [expr {[dict get $counts $role] == $count}] "macro count $role" "[dict get $counts $role] found, $count wanted"
}

# Check that posted ways lie west of the unexpected ways
set posted_east 0.0
set unexpected_west $core_x1
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match *.u_post.* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    set posted_east [expr {max($posted_east, [um [$box xMax]])}]
  }
  if {[string match *.u_unexp.* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    set unexpected_west [expr {min($unexpected_west, [um [$box xMin]])}]
  }
}
set spine [expr {$unexpected_west - $posted_east}]
verdict [expr {$spine >= 36.0 && $spine <= 48.0}] "spine" "[format %.2f $spine] um between the inner way columns, wanted about 40"

# Check the shared channels and the back-to-back gaps
# Each side has, from the outside in, an outer column, a channel of about 20 um, a middle column and a gap of
# 4.32 um to the inner column.
if {[llength $column_x] == 6} {
  set ram_width 16.72
  foreach {outer middle inner} [list 0 1 2 5 4 3] {
    set channel [expr {abs([lindex $column_x $middle] - [lindex $column_x $outer]) - $ram_width}]
    set gap [expr {abs([lindex $column_x $inner] - [lindex $column_x $middle]) - $ram_width}]
    verdict [expr {$channel >= 18.0 && $channel <= 24.0}] "channel $outer-$middle" \
      "[format %.2f $channel] um between the outer and middle columns, wanted about 20"
    verdict [expr {abs($gap - 4.32) < 0.1}] "gap $middle-$inner" \
      "[format %.2f $gap] um between the middle and inner columns, wanted 4.32"
  }
}

# Check macro keep-outs
# No standard cell may come within 2 um of a macro, so that every macro pin keeps its access.
set halo 2.16
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo + 0.01}]
  set y0 [expr {[um [$box yMin]] - $halo + 0.01}]
  set x1 [expr {[um [$box xMax]] + $halo - 0.01}]
  set y1 [expr {[um [$box yMax]] + $halo - 0.01}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMax]] > $x0 && [um [$cell_box xMin]] < $x1 && [um [$cell_box yMax]] > $y0 && [um [$cell_box yMin]] < $y1} {
      lappend intruders "[$cell getName] by [$macro getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-outs" "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"

# Check pin sides per interface
set middle [expr {$die_x1 / 2}]
set rules {
  {hdr_*      west  0.00 1.00}
  {match_*    east  0.00 1.00}
  {post_*     north 0.00 0.50}
  {exc_*      north 0.50 1.00}
  {scan_*     south 0.00 1.00}
  {test_mode  south 0.00 1.00}
  {core_clk   south 0.35 0.75}
  {core_rst_n south 0.35 0.75}
  {host_clk   north 0.00 0.25}
  {host_rst_n north 0.00 0.25}
}
set checked 0
foreach rule $rules {
  lassign $rule pattern side from to
  set wrong {}
  set count 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match $pattern $name]} {
      continue
    }
    incr count
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    switch $side {
      west  { set ok [expr {$x < 0.5}] ; set along [expr {$y / $die_y1}] }
      east  { set ok [expr {$x > $die_x1 - 0.5}] ; set along [expr {$y / $die_y1}] }
      north { set ok [expr {$y > $die_y1 - 0.5}] ; set along [expr {$x / $die_x1}] }
      south { set ok [expr {$y < 0.5}] ; set along [expr {$x / $die_x1}] }
    }
    if {!$ok || $along < $from || $along > $to} {
      lappend wrong $name
    }
  }
  incr checked $count
  verdict [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count on the $side edge between [expr {int($from * 100)}]% and [expr {int($to * 100)}]% of it, misplaced: [lrange $wrong 0 4]"
}
set signal_pins 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
verdict [expr {$checked == $signal_pins}] "pins covered" "$checked of $signal_pins signal pins have a side rule"

# Check routing layers
# Signal pins and wires stay on M1 to M7, supply pins are on M9, and every routing layer setting of the flow stops at M7.
set top_signal_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[[$term getNet] getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend high "[$term getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top_signal_level} {
        lappend high "[$term getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 13} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
      lappend high "[$net getName] wire on [[$decoder getLayer] getName]"
      break
    }
  }
}
verdict [expr {[llength $high] == 0}] "layers of pins and wires" "[llength $high] above their layers [lrange $high 0 4]"
set settings 0
set wrong_settings {}
foreach script [glob flow/*.tcl flow/w6/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)} $line -> arguments]} {
      incr settings
      foreach {option range} $arguments {
        if {![regexp {^M[1-7]-M[1-7]$} $range]} {
          lappend wrong_settings "$script: $option $range"
        }
      }
    }
  }
  close $file
}
verdict [expr {$settings > 0 && [llength $wrong_settings] == 0}] "flow routing layers" \
  "$settings set_routing_layers settings, outside M1 to M7: $wrong_settings"

# Scan chains are not stitched before the scan stage, so none are checked here
puts "check_floorplan: scan chains not checked (no scan stage in the flow yet)"

if {$failures} {
  puts "check_floorplan: FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: all checks passed"
