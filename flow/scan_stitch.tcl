# Scan chain stitching

# Read the placed design when run as a stage of its own
# Sourced into a stage after global placement, the script edits that design and writes only the chain list.
set scan_stage_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$scan_stage_alone} {
  set scan_input $::env(BUILD_DIR)/place.odb
  if {[info exists ::env(SCAN_STITCH_INPUT)]} {
    set scan_input $::env(SCAN_STITCH_INPUT)
  }
  read_db $scan_input
}
set block [ord::get_db_block]

# Find the driver of a net
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc scan_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      error "scan_stitch: clock of [$inst getName] ($master_name) cannot be traced"
    }
  }
  error "scan_stitch: a clock net has no driver"
}

# Order the flops of one region as a loop that runs north through its west half and back south through its east
# half, in serpentine bands, so that both ends of the chain lie at the south edge beside the scan pins
proc scan_region_order {flops band_height} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {increasing decreasing} {
    set bands [dict create]
    foreach flop $side {
      dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
    }
    set eastward 1
    foreach band [lsort -integer -$direction [dict keys $bands]] {
      set x_order [expr {$eastward ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -real $x_order -index 1 [dict get $bands $band]]
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Collect the scan flops with their clock port and placed centre
set clock_ports [dict create]
set flops [dict create core_clk {} host_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed, so stitch after global placement"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_ports $clock_net]} {
    dict set clock_ports $clock_net [scan_clock_port $clock_net]
  }
  set port [dict get $clock_ports $clock_net]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from $port, which has no chain"
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend flops $port [list $inst $x $y]
}
puts "scan_stitch: [llength [dict get $flops core_clk]] flops on core_clk, [llength [dict get $flops host_clk]] on host_clk"

# Cut the core_clk flops into 15 strips of balanced count from west to east, and give host_clk chain 15
# The strips follow the order of the scan pins along the south edge, so no two chains cross on their way to the pins.
set band_height 2.16
set core_flops [lsort -real -index 1 [dict get $flops core_clk]]
set core_chains 15
set core_count [llength $core_flops]
if {$core_count < $core_chains || [llength [dict get $flops host_clk]] == 0} {
  error "scan_stitch: too few scan flops for 16 chains"
}
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains ? 1 : 0)}]
  lappend chains [list $chain core_clk [scan_region_order [lrange $core_flops $start [expr {$start + $length - 1}]] $band_height]]
  incr start $length
}
lappend chains [list 15 host_clk [scan_region_order [dict get $flops host_clk] $band_height]]

# Stitch each chain from scan_in to scan_out
# Inside a stage the script neither adds nor deletes a cell, because the resizer keeps the drivers that it saw in
# timing-driven placement, and repair_design would miss a new one. Ties left without loads go at repair_tie_fanout.
set chain_file $::env(BUILD_DIR)/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
}
set listing [open $chain_file w]
puts $listing "# chain NUMBER CLOCK LENGTH, then NUMBER INDEX INSTANCE from scan_in to scan_out"
set orphan_ties {}
foreach entry $chains {
  lassign $entry chain clock order

  # Start from the scan_in net, or from the output of its port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  set loads {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$previous eq "NULL" || [$previous getITermCount] > 1} {
      error "scan_stitch: scan_in\[$chain\] is already connected"
    }
  } elseif {[llength $loads] > 0} {
    error "scan_stitch: scan_in\[$chain\] is already connected"
  } else {
    # A scan input has no load before stitching, so buffer_ports passed it by: give it a buffer at its pin, as every
    # other port has, and start the chain from the buffer's output. The buffer is left free: marked do-not-touch, it
    # stopped hold repair from buffering the port net (RSZ-3009), and the ECO stage buffers again any scan input that
    # a repair left without one.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_in${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$buffer findITerm Y] connect $previous
    set pin_box [$in_port getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMax]
    $buffer setPlacementStatus PLACED
  }

  # Link each flop's scan input to the previous output
  puts $listing "chain $chain $clock [llength $order]"
  set wire 0.0
  set x [ord::dbu_to_microns [[$in_port getBBox] xCenter]]
  set y [ord::dbu_to_microns [[$in_port getBBox] yCenter]]
  set index 0
  foreach flop $order {
    lassign $flop inst flop_x flop_y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$index"]
      [$inst findITerm QN] connect $previous
    }
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x $flop_x
    set y $flop_y
    puts $listing "$chain $index [$inst getName]"
    incr index
  }

  # Walk back from scan_out through single-load buffers to the tie that the RTL left there
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set load $out_port
  set net [$out_port getNet]
  while 1 {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: scan_out\[$chain\] has no driver"
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    set shared [expr {[$net getITermCount] + [$net getBTermCount] > 2}]
    if {[string match BUF* $driver_master] && !$shared} {
      set load [[$driver getInst] findITerm A]
      set net [$load getNet]
    } elseif {[string match TIE* $driver_master]} {
      break
    } else {
      error "scan_stitch: scan_out\[$chain\] is driven by $driver_master, not by a tie"
    }
  }

  # Move that load from the tie to the last flop
  $load disconnect
  $load connect $previous
  if {!$shared} {
    lappend orphan_ties [$driver getInst]
  }
  set pin_box [$out_port getBBox]
  set wire [expr {$wire + abs([ord::dbu_to_microns [$pin_box xCenter]] - $x) + abs([ord::dbu_to_microns [$pin_box yCenter]] - $y)}]

  puts [format "scan_stitch: chain %2d on %s, %5d flops, %7.0f um of links" $chain $clock [llength $order] $wire]
}
close $listing
puts "scan_stitch: wrote $chain_file"

# Check that no scan input is left on the tie
set tie [$block findInst scan_in_tie]
if {$tie ne "NULL"} {
  set tie_net [[$tie findITerm L] getNet]
  if {$tie_net ne "NULL" && [$tie_net getITermCount] > 1} {
    error "scan_stitch: [expr {[$tie_net getITermCount] - 1}] scan inputs are still tied"
  }
  lappend orphan_ties $tie
}

# Delete the unused ties and write the result when run alone
if {$scan_stage_alone} {
  foreach tie $orphan_ties {
    set tie_net [[$tie getFirstOutput] getNet]
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL" && [$tie_net getITermCount] == 0 && [$tie_net getBTermCount] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set scan_output $::env(BUILD_DIR)/place_scan.odb
  if {[info exists ::env(SCAN_STITCH_OUTPUT)]} {
    set scan_output $::env(SCAN_STITCH_OUTPUT)
  }
  write_db $scan_output
  puts "scan_stitch: wrote $scan_output"
}
