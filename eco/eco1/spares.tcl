# Spare cell groups

set spare_pitch_um 30.0
set spare_reach_um 25.0
set dbu [$block getDbUnitsPerMicron]
set spare_start [clock milliseconds]
foreach name {spares_list spare_flops_list} {
  if {![info exists $name]} {
    error "spares: set $name before sourcing spares.tcl"
  }
}

# Count the standard cells
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the database"
  }
  if {[$master isFiller]} {
    error "spares: [$inst getName] is a filler, so remove the fillers first"
  }
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr standard_cells
}

# Find the registers and their master
set register_masters [dict create]
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict incr register_masters [[$inst getMaster] getName]
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "spares: no registers found"
}
set register_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $register_masters] 0]

# Take the tie-low cell of the design
set tie_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
    dict incr tie_masters [[$inst getMaster] getName]
  }
}
if {![dict size $tie_masters]} {
  error "spares: the design holds no tie-low cell"
}
set tie_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $tie_masters] 0]
set tie_fanout 8

# Cells of one group, by the name's last part
# Logic is regular threshold, the design's usual flavour for gates and the lowest in leakage. The buffer is the
# strongest that the flow uses on long wires.
set group_cells [list \
  inv0 INVx2_ASAP7_75t_R \
  inv1 INVx2_ASAP7_75t_R \
  nand NAND2x1_ASAP7_75t_R \
  nor NOR2x1_ASAP7_75t_R \
  aoi AOI22x1_ASAP7_75t_R \
  oai OAI22x1_ASAP7_75t_R \
  xor XOR2x2_ASAP7_75t_R \
  buffer BUFx12f_ASAP7_75t_R \
  flop0 $register_master \
  flop1 $register_master]
foreach name [list {*}[dict values $group_cells] $tie_master] {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "spares: master $name is not loaded"
  }
}
puts "spares: register master $register_master, tie cell $tie_master, $standard_cells standard cells"

# Collect the rows by their lower edge
set rows [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_base [lindex $row_ys 0]
set row_count [expr {([lindex $row_ys end] - $row_base) / $row_height + 1}]

# Mark what each row holds: cells, macros with their halos, and placement blockages
# Each placed cell is widened by one site on each side. A spare that abuts a routed cell can leave that cell's pin
# without an access point in the incremental route (DRT-1231), as it did next to u_strict's queue flops.
set occupied [dict create]
proc spare_mark {x0 y0 x1 y1} {
  global occupied row_base row_height row_count
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {min($row_count - 1, ($y1 - $row_base + $row_height - 1) / $row_height - 1)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied [expr {$row_base + $index * $row_height}] [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    spare_mark [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    spare_mark [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
dict for {y intervals} $occupied {
  dict set occupied $y [lsort -integer -index 0 $intervals]
}

# Find the legal place nearest a point for a cell of the given width
# Rows are searched outward from the point until the row distance alone exceeds the best place found.
proc spare_spot {width x y} {
  global rows occupied row_base row_height row_count site_width
  set best {}
  set best_distance Inf
  set center [expr {int(round(($y - $row_base - $row_height / 2.0) / $row_height))}]
  for {set step 0} {$step < $row_count} {incr step} {
    set searched 0
    foreach index [lsort -unique [list [expr {$center - $step}] [expr {$center + $step}]]] {
      if {$index < 0 || $index >= $row_count} {
        continue
      }
      set row_y [expr {$row_base + $index * $row_height}]
      set dy [expr {abs($row_y + $row_height / 2.0 - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      set searched 1
      if {![dict exists $rows $row_y]} {
        continue
      }
      set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
      foreach segment [dict get $rows $row_y] {
        lassign $segment segment_x0 segment_x1 orient
        set gap_x0 $segment_x0
        foreach interval [list {*}$taken [list $segment_x1 $segment_x1]] {
          lassign $interval taken_x0 taken_x1
          if {$taken_x1 <= $gap_x0} {
            continue
          }
          set gap_x1 [expr {min($taken_x0, $segment_x1)}]
          set low [expr {$segment_x0 + int(ceil(double($gap_x0 - $segment_x0) / $site_width)) * $site_width}]
          set high [expr {$segment_x0 + (($gap_x1 - $width - $segment_x0) / $site_width) * $site_width}]
          if {$gap_x1 - $width >= $segment_x0 && $low <= $high} {
            set cell_x [expr {$segment_x0 + round(($x - $width / 2.0 - $segment_x0) / $site_width) * $site_width}]
            set cell_x [expr {min($high, max($low, $cell_x))}]
            set distance [expr {hypot($cell_x + $width / 2.0 - $x, $dy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $cell_x $row_y $orient]
            }
          }
          set gap_x0 [expr {max($gap_x0, $taken_x1)}]
          if {$gap_x0 >= $segment_x1} {
            break
          }
        }
      }
    }
    if {!$searched && $step > 0} {
      break
    }
  }
  return $best
}

# Find the supply nets
# The caller's global_connect skips dont_touch instances, so each spare cell is connected to them here.
set supplies [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict lappend supplies [$net getSigType] $net
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
    error "spares: the design must hold exactly one $type net"
  }
}

# Place one spare cell at the legal place nearest the point, fixed so that legalization leaves it there
proc spare_place {name master_name x y} {
  global block occupied supplies
  set master [[ord::get_db] findMaster $master_name]
  set spot [spare_spot [$master getWidth] $x $y]
  if {$spot eq ""} {
    error "spares: no place found for $name"
  }
  lassign $spot cell_x cell_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [dict get $supplies $type]
    }
  }
  dict lappend occupied $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
  dict set occupied $cell_y [lsort -integer -index 0 [dict get $occupied $cell_y]]
  return $inst
}

# Place a group at each point of the grid, in the white space nearest the point
set core [$block getCoreArea]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($spare_pitch_um * $dbu)))}]
set grid_rows [expr {max(1, round(([$core yMax] - [$core yMin]) / ($spare_pitch_um * $dbu)))}]
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $grid_rows}]
puts [format "spares: %d by %d groups, pitch %.2f by %.2f um" $columns $grid_rows [expr {$pitch_x / $dbu}] \
  [expr {$pitch_y / $dbu}]]
set groups {}
set spare_cells 0
set spare_flops {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group spare_${column}_$row
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set members {}
    set nets {}
    set loads {}
    foreach {what master_name} $group_cells {
      set inst [spare_place ${group}_$what $master_name $x $y]
      lappend members $inst
      if {$master_name eq $register_master} {
        lappend spare_flops [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }

    # Tie every input low, at most tie_fanout pins to a tie cell
    set ties [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
    set share [expr {([llength $loads] + $ties - 1) / $ties}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [spare_place ${group}_tie$tie $tie_master $x $y]
      lappend members $inst
      # A net may not take its tie cell's name, which the written netlist would give to a wire and a cell at once.
      set net [odb::dbNet_create $block ${group}_low$tie]
      lappend nets $net
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $loads [expr {$tie * $share}] [expr {($tie + 1) * $share - 1}]] {
        $iterm connect $net
      }
    }

    # Keep the group from repairs and sizing
    # The database refuses a connection to a dont_touch instance, so the flag is set once the ties are in.
    foreach object [list {*}$members {*}$nets] {
      $object setDoNotTouch 1
    }

    # Report the group at the middle of its cells
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $members {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set group_x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set group_y [expr {($y0 + $y1) / 2.0 / $dbu}]
    lappend groups [list $group $group_x $group_y [llength $members]]
    incr spare_cells [llength $members]
    puts [format "spares: %s at %.3f %.3f um, %d cells in %.1f by %.1f um, %.1f um from its grid point" $group \
      $group_x $group_y [llength $members] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
      [expr {hypot($group_x - $x / $dbu, $group_y - $y / $dbu)}]]
  }
}

# Measure each register's distance to the nearest group, center to center
set worst 0.0
set worst_register ""
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest Inf
  foreach entry $groups {
    set distance [expr {hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}

# Write the group list, and the spare flops that the clock slew check leaves out
set output [open $spares_list w]
puts $output "# group x_um y_um cells"
foreach entry $groups {
  puts $output [format "%s %.3f %.3f %d" {*}$entry]
}
close $output
set output [open $spare_flops_list w]
puts $output [join $spare_flops \n]
close $output

puts [format "spares: %d groups, %d cells (%.2f%% of %d standard cells), %d flops, in %.1f s" [llength $groups] \
  $spare_cells [expr {100.0 * $spare_cells / ($standard_cells + $spare_cells)}] [expr {$standard_cells + $spare_cells}] \
  [llength $spare_flops] [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
puts [format "spares: worst register %.2f um from a group (%s), limit %.1f um" $worst $worst_register $spare_reach_um]
if {$worst > $spare_reach_um} {
  error "spares: register $worst_register is [format %.2f $worst] um from the nearest group"
}
