# Floorplan of tme_w6

source flow/setup.tcl

read_verilog $build/synth.v
link_design tme_w6
set_dont_use $dont_use
read_sdc constraints/tme_func.sdc
set block [ord::get_db_block]

# Sum the standard-cell and macro areas of the netlist
# Placement strips the buffers that synthesis inserted, so they are left out here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match BUFx* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the core outline fixed after the first full pass
# The outline was sized for 48% utilization at 1.5:1, with synthesized cells grown by about 30% through scan flops,
# taps, timing repair, the clock tree and hold buffers. It is kept when the RTL changes, because the die area is a
# goal of the sign-off and the hand-off. Height is a multiple of 2.16 um, the common pitch of rows (0.27) and M4
# tracks (0.048), so that macros flush with both core edges keep their pins on track, and width a multiple of 0.432 um.
set growth 1.30
set core_width 333.936
set core_height 222.48
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area * $growth + $macro_area) / $core_area}]

# Lay out the central way columns
# Each side has three columns. The middle column stands back to back with the inner one and turns its pins
# toward the outer column, so that the outer and middle columns share one channel.
set ram_width 16.72
set ram_height 84.0
set channel 20.0
set back_gap 4.32
set spine 40.0
set east_width 40.0
set centre_width [expr {6 * $ram_width + 2 * $channel + 2 * $back_gap + $spine}]
if {$core_height < 2 * $ram_height} {
  error "core height $core_height um cannot hold a column of two way RAMs"
}
set west_width [expr {$core_width - $centre_width - $east_width}]
if {$west_width < 80.0} {
  error "west zone of $west_width um is too narrow for the pool, links and table"
}

# Record the derivation
set derivation [join [list \
  "standard cells after synthesis, buffers aside  [format %.1f $cell_area] um2" \
  "macros                                         [format %.1f $macro_area] um2" \
  "growth through scan, taps, repair and clocks   [format %.2f $growth]" \
  "core area, fixed                               [format %.1f $core_area] um2" \
  "utilization after growth                       [format %.1f [expr {$utilization * 100}]]%" \
  "core                                           [format %.3f $core_width] x [format %.3f $core_height] um" \
  "zones west, centre, east                       [format %.2f $west_width], [format %.2f $centre_width], $east_width um"] "\n"]
puts $derivation
set report [open $build/floorplan_size.txt w]
puts $report $derivation
close $report

# Make the die and rows
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and wrapper instance name
set posted {}
set unexpected {}
set table {}
set pool {}
set links {}
set fifo {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[string match *.u_post.* $name]} {
        lappend posted $inst
      } elseif {[string match *.u_unexp.* $name]} {
        lappend unexpected $inst
      } else {
        error "way RAM $name belongs to neither table"
      }
    }
    fakeram_256x64 {
      if {[string match *payload* $name]} {
        lappend pool $inst
      } else {
        lappend table $inst
      }
    }
    fakeram7_256x32 {
      lappend links $inst
    }
    fakeregfile_128x64 {
      lappend fifo $inst
    }
  }
}
foreach {group count} [list posted 6 unexpected 6 table 1 pool 4 links 2 fifo 2] {
  if {[llength [set $group]] != $count} {
    error "expected $count $group macros, found [llength [set $group]]"
  }
}

# Place one macro on the M4 track grid
proc place_ram {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Place the way columns
# The outer and inner columns face the spine side of their RAMs as in the four-way slice: posted receives east and
# unexpected messages west. The middle columns face the outer columns across the shared channels.
set posted_outer [expr {$core_x0 + $west_width}]
set posted_middle [expr {$posted_outer + $ram_width + $channel}]
set posted_inner [expr {$posted_middle + $ram_width + $back_gap}]
set unexpected_inner [expr {$posted_inner + $ram_width + $spine}]
set unexpected_middle [expr {$unexpected_inner + $ram_width + $back_gap}]
set unexpected_outer [expr {$unexpected_middle + $ram_width + $channel}]
set north [expr {$core_y1 - $ram_height}]
foreach {index x orientation} [list 0 $posted_outer MY 2 $posted_middle R0 4 $posted_inner MY] {
  place_ram [lindex $posted $index] $x $core_y0 $orientation
  place_ram [lindex $posted [expr {$index + 1}]] $x $north $orientation
}
foreach {index x orientation} [list 0 $unexpected_outer R0 2 $unexpected_middle MY 4 $unexpected_inner R0] {
  place_ram [lindex $unexpected $index] $x $core_y0 $orientation
  place_ram [lindex $unexpected [expr {$index + 1}]] $x $north $orientation
}

# Place the links and the communicator table back to back with the outer posted column, pins facing west
set table_x [expr {$posted_outer - $back_gap - $ram_width}]

# Leave four rows between stacked RAMs
# Each RAM's lowest pin lies 48 nm above its edge, and its M4 stub broke the spacing to the obstruction of an abutting
# RAM below in every detailed route.
set stack_pitch [expr {42.0 + 4 * 0.27}]
place_ram [lindex $links 0] $table_x $core_y0 R0
place_ram [lindex $links 1] $table_x [expr {$core_y0 + $stack_pitch}] R0
place_ram [lindex $table 0] $table_x [expr {$core_y1 - 42.0}] R0

# Place the strict pool across the walker channel, pins facing east
set pool_x [expr {$table_x - $channel - $ram_width}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_ram [lindex $pool $bank] $pool_x [expr {$core_y0 + $stack_pitch * $bank}] MY
}

# Place the FIFO RAMs in the north-west corner, pins facing east
set fifo_x [expr {$core_x0 + 4.32}]
place_ram [lindex $fifo 0] $fifo_x [expr {$core_y1 - 33.6}] MY
place_ram [lindex $fifo 1] $fifo_x [expr {$core_y1 - 67.2}] MY

# Place pins evenly along one stretch of an edge, in the order given
# Each pin reaches 48 nm into the die. A square 24 nm pin with no wire on it, as on the reserved header bits, is
# narrower than the 44 nm that the M4 rules ask of a shape along the track.
proc place_edge {pins edge from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / max(1, $count)}]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set location [list 0 [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]]
        set layer M4
        set size {0.048 0.024}
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]]
        set layer M4
        set size {0.048 0.024}
      }
      north {
        set location [list [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}] [ord::dbu_to_microns [$die yMax]]]
        set layer M5
        set size {0.024 0.048}
      }
      south {
        set location [list [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}] 0]
        set layer M5
        set size {0.024 0.048}
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# List a bus's pins from bit 0 up
proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Place headers west below the FIFO RAMs, and match results east
place_edge [concat [lrange [bus hdr_data 128] 0 63] hdr_valid hdr_ready [lrange [bus hdr_data 128] 64 end]] west \
  [expr {$core_y0 + 2.0}] [expr {$core_y1 - 72.0}]
place_edge [concat match_valid match_ready [bus match_data 96]] east [expr {$core_y0 + 10.0}] [expr {$core_y1 - 10.0}]

# Place the host stream north over the west half, and exceptions north over the east half
set middle [expr {($core_x0 + $core_x1) / 2}]
place_edge {host_clk host_rst_n} north [expr {$core_x0 + 2.0}] [expr {$core_x0 + 6.0}]
place_edge [concat post_valid post_ready [bus post_data 128]] north [expr {$core_x0 + 8.0}] [expr {$middle - 2.0}]
place_edge [concat exc_valid exc_ready [bus exc_data 128]] north [expr {$middle + 2.0}] [expr {$core_x1 - 8.0}]

# Place the core clock and reset under the spine, scan inputs west of them and outputs east
set spine_middle [expr {$posted_inner + $ram_width + $spine / 2}]
place_edge {core_clk core_rst_n} south [expr {$spine_middle - 2.0}] [expr {$spine_middle + 2.0}]
place_edge [concat scan_en test_mode [bus scan_in 16]] south [expr {$spine_middle - 60.0}] [expr {$spine_middle - 4.0}]
place_edge [bus scan_out 16] south [expr {$spine_middle + 4.0}] [expr {$spine_middle + 60.0}]

# Insert taps and endcaps, cutting rows 2 um around each macro
# Row pieces under 10 um wide are dropped, so no cell is stranded behind the links and table or beside the FIFO RAMs.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16 -row_min_width 10.0

# Swap flops for scan flops
source flow/scan_replace.tcl

write_db $build/floorplan.odb
