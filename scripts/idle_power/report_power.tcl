# Standard-cell power of one activity window

proc fail {message} {
  puts "IDLE POWER FAIL: $::label: $message"
  exit 1
}

set label $::env(IDLE_POWER_LABEL)
set activity $::env(IDLE_POWER_ACTIVITY)
set database $::env(IDLE_POWER_DB)
set work $::env(IDLE_POWER_WORK)
set scope tme_power_top/bench/dut

foreach file [list $activity $database] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Read the typical corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_%sVT_TT_nldm_211120.lib.gz INVBUF_%sVT_TT_nldm_220122.lib.gz OA_%sVT_TT_nldm_211120.lib.gz
                 SIMPLE_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $sram_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# Find the SRAM macros, which stay out of the sum
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {$master ni $sram_masters} {
      fail "macro [$inst getName] is a $master, which is no SRAM of the slice"
    }
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  fail "$database holds no SRAM macro"
}

# Read the functional constraints at the period of the run, 1300 ps for the base unless IDLE_POWER_PERIOD_PS is set
# A clock tree is present once the clock port drives buffers, and its latencies then come from the parasitics.
set CORE_PERIOD_PS 1300
if {[info exists ::env(IDLE_POWER_PERIOD_PS)] && $::env(IDLE_POWER_PERIOD_PS) ne ""} {
  set CORE_PERIOD_PS $::env(IDLE_POWER_PERIOD_PS)
}
set ::clock_tree_built 0
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc constraints/tme_func.sdc
set period [get_property [get_clocks core_clk] period]
if {abs($period - $CORE_PERIOD_PS) > 0.5} {
  fail "core_clk period is $period ps in the SDC, not $CORE_PERIOD_PS ps"
}

# Take extracted parasitics where the database has them, else estimate them from placement
# A routed database without SPEF fails, because placement estimates would hide its real wires.
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    fail "SPEF $spef is missing"
  }
} else {
  set stem [file rootname $database]
  foreach candidate [list $stem.spef ${stem}_slow.spef] {
    if {[file exists $candidate]} {
      set spef $candidate
      break
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  fail "$database is routed but has no SPEF beside it (set SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# Give the clock nets of a database without a tree the ideal clock's slew
# OpenSTA limits each pin to one transition per slew, and a gate output that drives its flops without buffers
# has a slew of several nanoseconds, which would cut the simulated clock to a fraction.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  fail "$database holds no clock gate"
}
if {!$::clock_tree_built} {
  set clock_nets [get_nets {core_clk host_clk}]
  foreach gate $gates {
    lappend clock_nets [get_nets -of_objects [get_pins $gate/GCLK]]
  }
  set_assigned_transition 0 [get_pins -of_objects $clock_nets]
}
set tree [expr {$::clock_tree_built ? "built" : "ideal"}]
puts "idle_power: $label on $database, [llength $macros] SRAM macros, $parasitics, clock tree $tree"

# Annotate the window and count the pins that it reached
read_saif -scope $scope $activity
report_activity_annotation > $work/${label}_annotation.rpt
set annotated 0
set pins 0
set channel [open $work/${label}_annotation.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      incr annotated $count
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
close $channel
if {$pins == 0} {
  fail "the annotation report counts no pins"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "idle_power: %s annotated %d of %d pins (%.2f%%)" $label $annotated $pins $annotated_pct]

# Require activity on every pin
# The simulated netlist is written from this database, so a pin without activity means that the window was recorded
# on another database or that a name was lost between the two tools.
if {$annotated < $pins} {
  report_activity_annotation -report_unannotated > $work/${label}_unannotated.rpt
  fail [format "only %.2f%% of the pins have activity from the window (%d missing, listed in %s)" $annotated_pct \
    [expr {$pins - $annotated}] $work/${label}_unannotated.rpt]
}

# Read the toggle count of each clock gate's pins from the window
set channel [open $activity]
set header [read $channel 4096]
close $channel
if {![regexp {\(TIMESCALE 1(fs|ps|ns|us)\)} $header -> unit] || ![regexp {\(DURATION (\d+)\)} $header -> duration]} {
  fail "$activity has no TIMESCALE or DURATION"
}
set seconds [expr {$duration * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
set patterns {}
foreach gate $gates {
  lappend patterns -e "(INSTANCE $gate"
}
if {[catch {exec grep -F -A 12 {*}$patterns $activity} found]} {
  fail "no clock gate of the database is in $activity"
}
set scope_name ""
set counts [dict create]
foreach line [split $found "\n"] {
  if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> name]} {
    set scope_name [expr {$name in $gates ? $name : ""}]
  } elseif {$scope_name ne "" && [regexp {^\s*\((CLK|GCLK) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)\s*$} $line -> pin count]} {
    dict set counts $scope_name/$pin $count
  }
}

# Check that each clock gate keeps the toggle rate of the window, and show its share of core_clk
# A pin whose rate OpenSTA cut would take part of the clock power out of the sum.
set core_density [expr {2.0 / ($CORE_PERIOD_PS * 1e-12)}]
set shares {}
foreach gate $gates {
  foreach pin {CLK GCLK} {
    if {![dict exists $counts $gate/$pin]} {
      fail "$activity has no toggle count for $gate/$pin"
    }
    set simulated [expr {[dict get $counts $gate/$pin] / $seconds}]
    set reported [lindex [get_property [get_pins $gate/$pin] activity] 0]
    if {abs($reported - $simulated) > 0.01 * $core_density} {
      fail [format "%s/%s toggles %.3g times a second in the window but %.3g times in the power report" $gate \
        $pin $simulated $reported]
    }
  }
  lappend shares [format "%s %.2f" $gate [expr {$reported / $core_density}]]
}
puts "idle_power: $label clock gate outputs against core_clk: [join $shares {, }]"
if {!$::clock_tree_built} {
  puts "idle_power: $label note: no clock tree, so the nets of the clock ports are not counted"
}

# Report power by group and for each SRAM
report_power -digits 6 > $work/${label}_power.rpt
set macro_cells {}
foreach master $sram_masters {
  set macro_cells [concat $macro_cells [get_cells -quiet * -filter "ref_name == $master"]]
}
report_power -digits 6 -instances $macro_cells > $work/${label}_macros.rpt
set groups {}
set channel [open $work/${label}_power.rpt]
foreach line [split [read $channel] "\n"] {
  set number {([-+0-9.eE]+)}
  if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number" \
         $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  } elseif {[regexp {^(Group\s.*|\s+Power\s.*|-+|\s+[0-9.]+%.*)?\s*$} $line]} {
    continue
  } else {
    fail "unparsed power line: $line"
  }
}
close $channel
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    fail "report_power gave no $group line"
  }
}
set macro_sum 0.0
set macro_lines 0
set channel [open $work/${label}_macros.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line \
         -> internal switching leakage total name]} {
    set macro_sum [expr {$macro_sum + $total}]
    incr macro_lines
  }
}
close $channel
if {$macro_lines != [llength $macros]} {
  fail "the macro report lists $macro_lines of [llength $macros] SRAMs"
}

# Sum the standard cells and check the sum against the total less the SRAMs
set standard {0.0 0.0 0.0 0.0}
foreach group {Sequential Combinational Clock Pad} {
  set standard [lmap sum $standard value [dict get $groups $group] {expr {$sum + $value}}]
  lassign [dict get $groups $group] internal switching leakage total
  puts [format "idle_power: %s %-13s internal %8.4f  switching %8.4f  leakage %8.4f  total %8.4f mW" $label $group \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
set standard_total [lindex $standard 3]
set total [lindex [dict get $groups Total] 3]
set macro_group [lindex [dict get $groups Macro] 3]
if {abs($macro_group - $macro_sum) > 1e-3 * $total || abs($total - $macro_sum - $standard_total) > 1e-3 * $total} {
  fail [format "groups do not add up: total %g W, SRAMs %g W (group %g W), standard cells %g W" $total $macro_sum \
    $macro_group $standard_total]
}
if {$standard_total <= 0.0} {
  fail "standard-cell power is $standard_total W"
}
puts [format "idle_power: %s SRAMs %.4f mW (left out), standard cells %.4f mW" $label [expr {1e3 * $macro_sum}] \
  [expr {1e3 * $standard_total}]]
puts [format "idle_power result %s %.9e %.3f" $label $standard_total $annotated_pct]
