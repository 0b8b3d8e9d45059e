# M6 demand over the way columns of tme_w6

set odb_file [expr {[info exists ::env(DEMAND_ODB)] ? $::env(DEMAND_ODB) : "$::env(BUILD_DIR)/place.odb"}]
puts "column_demand: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Find the way RAMs and the spine
set rams {}
set posted_east 0
set unexpected_west 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  lappend rams $inst
  set box [$inst getBBox]
  if {[string match *.u_post.* [$inst getName]]} {
    set posted_east [expr {max($posted_east, [um [$box xMax]])}]
  } else {
    set unexpected_west [expr {min($unexpected_west, [um [$box xMin]])}]
  }
}
if {[llength $rams] != 12} {
  error "column_demand: expected 12 way RAMs, found [llength $rams]"
}
set spine_x [expr {($posted_east + $unexpected_west) / 2}]

# Count the signal nets of each RAM, clock and ties aside
proc ram_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend nets $net
  }
  return [lsort -unique $nets]
}

# Find each RAM's pin edge, where its buses leave toward the spine
set ram_info {}
foreach inst $rams {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set pin_x [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
  dict set ram_info $inst [list $x0 $x1 [um [$box yMin]] [um [$box yMax]] $pin_x [llength [ram_nets $inst]]]
}

# Count the M6 tracks over one RAM
# Tracks on a 64 nm pitch, less the supply straps over the RAM and the flow's global-route adjustment of 0.25.
proc m6_supply {inst} {
  set box [$inst getBBox]
  set height [um [expr {[$box yMax] - [$box yMin]}]]
  set tracks [expr {int($height / 0.064)}]
  set strap_tracks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr strap_tracks [expr {int(ceil(([um [$wire getDY]] + 0.032) / 0.064))}]
        }
      }
    }
  }
  return [list $tracks $strap_tracks [expr {int(($tracks - $strap_tracks) * 0.75)}]]
}

# Estimate demand from the columns alone
# A RAM's buses run level from its pin edge toward the spine, so they cross every RAM of its row that stands
# between the two, its own body too where its pins face away from the spine.
set placed [expr {[info exists ::env(DEMAND_PLACED)] && $::env(DEMAND_PLACED)}]
set nets {}
if {$placed} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isPlaced]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs [um $x]
          lappend ys [um $y]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [um [$box xCenter]]
      lappend ys [um [$box yCenter]]
    }
    if {[llength $xs] > 1} {
      lappend nets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }
}

puts [format "%-52s %6s %6s %8s %8s %8s %8s" ram x0 y0 buses model placed supply]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams] {
  lassign [dict get $ram_info $inst] x0 x1 y0 y1 pin_x own
  set model 0
  dict for {other info} $ram_info {
    lassign $info ox0 ox1 oy0 oy1 opin obuses
    if {abs($oy0 - $y0) > 1.0} {
      continue
    }
    set low [expr {min($opin, $spine_x)}]
    set high [expr {max($opin, $spine_x)}]
    if {$x0 >= $low - 0.01 && $x1 <= $high + 0.01} {
      incr model $obuses
    }
  }
  set crossing -
  if {$placed} {
    set crossing 0
    foreach box $nets {
      lassign $box nx0 nx1 ny0 ny1
      if {$nx0 < $x0 && $nx1 > $x1 && $ny0 >= $y0 && $ny1 <= $y1} {
        incr crossing
      }
    }
  }
  lassign [m6_supply $inst] tracks straps usable
  puts [format "%-52s %6.1f %6.1f %8d %8d %8s %8d" [$inst getName] $x0 $y0 $own $model $crossing $usable]
}
puts "column_demand: model counts each bus over every RAM between its pin edge and the spine at x [format %.1f $spine_x]"
puts "column_demand: placed counts nets whose pins all lie level with the RAM and on both sides of it"
puts "column_demand: supply is M6 tracks over the RAM less supply straps, times 0.75"
