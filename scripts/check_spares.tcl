# Spare cell groups of an ECO database

set reach_um 25.0
set tie_fanout 8
set failed 0
proc verdict {item problems summary} {
  global failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL spares $item: [llength $problems] $summary, first: [join [lrange $problems 0 9] {, }]"
  } else {
    puts "PASS spares $item"
  }
}

# Read the database and Liberty, which marks the registers
if {![info exists ::env(SPARES_DB)] || ![file isfile $::env(SPARES_DB)]} {
  puts "FAIL spares: set SPARES_DB to an existing database"
  puts "SPARES FAIL"
  exit 1
}
source flow/setup.tcl
puts "spares: reading $::env(SPARES_DB)"
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the spare cells into groups by name
set groups [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_[a-z0-9]+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    dict set spares [$inst getName] 1
  } elseif {[string match spare_* [$inst getName]]} {
    puts "FAIL spares: [$inst getName] does not follow spare_<column>_<row>_<cell>"
    incr failed
  }
}
puts "spares: [dict size $groups] groups, [dict size $spares] spare cells"
if {![dict size $groups]} {
  puts "FAIL spares: no spare cells in the database"
  puts "SPARES FAIL"
  exit 1
}

# Find the register master: the most common master of the registers that are not spare
set registers {}
set register_masters [dict create]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && ![dict exists $spares [$inst getName]]} {
    lappend registers $inst
    dict incr register_masters [[$inst getMaster] getName]
  }
}
if {![llength $registers]} {
  puts "FAIL spares: no registers found"
  puts "SPARES FAIL"
  exit 1
}
set register_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $register_masters] 0]
puts "spares: [llength $registers] registers, master $register_master"

# Check that every group holds the full set
# Each kind is matched by the master's function, and the buffer must be of drive 8 or more.
set kinds {inverter {^INVx} 2 nand2 {^NAND2x} 1 nor2 {^NOR2x} 1 aoi22 {^AOI22x} 1 oai22 {^OAI22x} 1 xor2 {^XOR2x} 1
  buffer {^BUFx([89]|[1-9][0-9])} 1 flop {} 2}
set incomplete {}
set centers [dict create]
dict for {group members} $groups {
  set found [dict create]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $members {
    set master [[$inst getMaster] getName]
    foreach {kind pattern needed} $kinds {
      if {($kind eq "flop" && $master eq $register_master) || ($pattern ne "" && [regexp $pattern $master])} {
        dict incr found $kind
      }
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set centers $group [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  set missing {}
  foreach {kind pattern needed} $kinds {
    set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$count < $needed} {
      lappend missing "$kind $count of $needed"
    }
  }
  if {[llength $missing]} {
    lappend incomplete "$group ([join $missing {; }])"
  }
}
verdict groups $incomplete "groups lack cells"

# Check each register's distance to the nearest group, center to center
set far {}
set worst 0.0
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest Inf
  dict for {group center} $centers {
    set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $reach_um} {
    lappend far [list [$inst getName] $nearest]
  }
}
puts [format "spares: worst register %.2f um from the nearest group, limit %.1f um" $worst $reach_um]
verdict distance [lmap entry [lsort -real -decreasing -index 1 $far] {format "%s %.2f um" {*}$entry}] \
  "registers farther than $reach_um um from a group"

# Check the pins of every spare cell
# A spare input must be on a net driven by one tie cell alone, and a spare output on a net without loads.
set untied {}
set flops_untied {}
set loaded {}
set untouched {}
set unsupplied {}
set unplaced {}
set tie_loads [dict create]
foreach name [dict keys $spares] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set is_tie [expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}}]
  if {![$inst isDoNotTouch]} {
    lappend untouched $name
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
  }
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unsupplied $pin
      }
    } elseif {[$iterm isInputSignal]} {
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers $other
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend drivers port
        }
      }
      set tied [expr {[llength $drivers] == 1 && [lindex $drivers 0] ne "port"
        && [[[[lindex $drivers 0] getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}]
      if {$tied} {
        dict incr tie_loads [[[lindex $drivers 0] getInst] getName]
      } else {
        lappend untied "$pin ([expr {$net eq "NULL" ? "open" : "net [$net getName], [llength $drivers] drivers"}])"
        if {[$master getName] eq $register_master} {
          lappend flops_untied $pin
        }
      }
    } elseif {[$iterm isOutputSignal] && !$is_tie && $net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads} {
        lappend loaded "$pin (net [$net getName], $loads loads)"
      }
    }
  }
}
set spare_flops 0
foreach name [dict keys $spares] {
  if {[[[$block findInst $name] getMaster] getName] eq $register_master} {
    incr spare_flops
  }
}
set most_loads [tcl::mathfunc::max 0 {*}[dict values $tie_loads]]
puts "spares: $spare_flops spare flops, [dict size $tie_loads] tie cells, at most $most_loads spare pins on one"
verdict ties $untied "spare input pins not driven by a tie cell alone"
verdict flops $flops_untied "spare flop pins (CLK, SE, SI, D) not tied"
verdict outputs $loaded "spare output pins on nets with loads"
verdict dont_touch $untouched "spare cells not dont_touch"
verdict supplies $unsupplied "spare supply pins off the supply nets"
verdict placed $unplaced "spare cells not placed"
verdict tie_fanout [lmap {tie count} $tie_loads {if {$count > $tie_fanout} {list $tie $count} else continue}] \
  "tie cells with more than $tie_fanout spare pins"

if {$failed} {
  puts "SPARES FAIL: $failed checks failed on [dict size $groups] groups of [dict size $spares] cells"
  exit 1
}
puts [format "SPARES PASS: %d groups of %d cells with %d flops, every register within %.2f um of a group" \
  [dict size $groups] [dict size $spares] $spare_flops $worst]
