# Clock slew, insertion delay and skew of one mode and corner

set database $::env(CLOCK_SLEW_ODB)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set work $::env(CLOCK_SLEW_WORK)
file mkdir $work

# Read the sequential libraries without the condition on the clock gates' clock arc
# With SE held at 1 in shift mode the timer drops that conditional arc, and no rising clock edge reaches a gated
# register. Sign-off reads the libraries with the same condition removed.
rename ::sta::read_liberty ::sta::kit_read_liberty
rename ::read_liberty {}
proc read_liberty {args} {
  set file [lindex $args end]
  if {[string match *_SEQ_* [file tail $file]]} {
    set input [open $file]
    set text [read $input]
    close $input
    set removed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {!$removed} {
      error "clock_slew: no clock gate arc condition found in $file"
    }
    set file $::work/[file tail $file]
    set output [open $file w]
    puts -nonewline $output $text
    close $output
  }
  sta::kit_read_liberty {*}[lreplace $args end end $file]
}

# Read the database with its extracted parasitics, and the mode's constraints as sign-off reads them
set corners [list $corner]
source flow/setup.tcl
set flow_test_inputs_free 0
set spef [file rootname $database]_$corner.spef
puts "clock_slew: reading $database and $spef, mode $mode"
if {![file exists $spef]} {
  error "clock_slew: $spef is missing"
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/tme_$mode.sdc
if {[info exists ::env(CLOCK_SLEW_EXTRA_SDC)] && $::env(CLOCK_SLEW_EXTRA_SDC) ne ""} {
  puts "clock_slew: reading $::env(CLOCK_SLEW_EXTRA_SDC) after the mode's constraints"
  read_sdc $::env(CLOCK_SLEW_EXTRA_SDC)
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "clock_slew: the time unit is [sta::unit_scale time] s, not 1 ps"
}
report_worst_slack -max
report_worst_slack -min

# Collect the pins of the clock tree: the clock ports, every pin that carries a clock in this mode, and every
# register and SRAM clock pin
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}

# Leave out the spare flops named in CLOCK_SLEW_SKIP_LIST, one instance a line
# A spare flop's clock pin is tied, so it has no clock arrival. A listed flop that is not a register, or whose clock
# pin carries a clock, fails the check, so that the list never hides a sink of the tree.
set skipped 0
set bad_skips {}
if {[info exists ::env(CLOCK_SLEW_SKIP_LIST)] && $::env(CLOCK_SLEW_SKIP_LIST) ne ""} {
  set listing [open $::env(CLOCK_SLEW_SKIP_LIST)]
  set listed [lsearch -all -inline -not -regexp [lmap line [split [read $listing] \n] {string trim $line}] {^(#|$)}]
  close $listing
  set pins_of [dict create]
  dict for {name pin} $sinks {
    dict lappend pins_of [string range $name 0 [string last / $name]-1] $name
  }
  foreach instance $listed {
    if {![dict exists $pins_of $instance]} {
      lappend bad_skips "$instance is not a register"
      continue
    }
    foreach name [dict get $pins_of $instance] {
      if {[sta::is_clock [dict get $sinks $name]]} {
        lappend bad_skips "$name carries a clock"
      } else {
        dict unset sinks $name
        incr skipped
      }
    }
  }
  puts "clock_slew: $skipped register clock pins of [llength $listed] listed flops left out"
}
set tree [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree [get_full_name $source] [list port [sta::get_port_pin_error pin $source]]
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name] && ![sta::is_clock $pin]} {
    continue
  }
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock]} {
    set kind "SRAM clock pin"
  } elseif {[dict exists $sinks $name]} {
    set kind "register clock pin"
  } elseif {[string match ICG* [$master getName]]} {
    set kind "clock gate"
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    set kind "buffer or inverter"
  } else {
    set kind "other cell"
  }
  dict set tree $name [list $kind $pin]
}
puts "clock_slew: [dict size $tree] clock tree pins in mode $mode"

# Read the worst late slew of each pin, rising or falling
# The limit holds at the register clock pins, as sign-off's clock_slew_ps does at the typical corner. Every pin is
# also held to its Liberty slew limit below.
set count [dict create]
set worst [dict create]
set worst_pin [dict create]
set over {}
set unread {}
dict for {name entry} $tree {
  lassign $entry kind pin
  set slew ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [sta::scenes] max 0 1]
      if {[string is double -strict $value] && ($slew eq "" || $value > $slew)} {
        set slew $value
      }
    }
  }
  if {$slew eq ""} {
    lappend unread $name
    continue
  }
  dict incr count $kind
  if {![dict exists $worst $kind] || $slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
    dict set worst_pin $kind $name
  }
  if {$kind eq "register clock pin" && $slew > $limit} {
    lappend over [list $name $slew]
  }
}

puts ""
puts "Clock slew in mode $mode at the $corner corner (ps, worst late rise or fall)"
puts [format "%-20s %6s %8s  %s" kind pins worst pin]
foreach kind {port "buffer or inverter" "clock gate" "other cell" "register clock pin" "SRAM clock pin"} {
  if {[dict exists $worst $kind]} {
    puts [format "%-20s %6d %8.1f  %s" $kind [dict get $count $kind] [dict get $worst $kind] [dict get $worst_pin $kind]]
  }
}

# Judge every clock tree pin against its Liberty slew limit, as the timer reports the violators
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set over_liberty {}
set violators 0
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit_value slew_value]} {
    incr violators
    if {[dict exists $tree $name]} {
      lappend over_liberty [list $name $slew_value $limit_value [lindex [dict get $tree $name] 0]]
    }
  }
}
if {$violators == 0 && [string match *VIOLATED* $report]} {
  error "clock_slew: could not read the slew violators of report_check_types"
}
puts ""
puts "clock_slew: $violators pins over their Liberty slew limit in the design, [llength $over_liberty] of them on the clock tree"

# Report the insertion delay and skew of each clock at its registers, latest rising arrival at the clock pin
set latencies [dict create]
set missing {}
dict for {name entry} $tree {
  lassign $entry kind pin
  if {$kind ne "register clock pin"} {
    continue
  }
  set clock [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    lappend missing $name
  } else {
    dict lappend latencies $clock $latest
  }
}
puts ""
puts "Insertion delay and skew in mode $mode at the $corner corner (ps, latest rising arrival at the clock pin)"
puts [format "%-10s %6s %8s %8s %8s %8s" clock sinks min mean max skew]
foreach clock [lsort [dict keys $latencies]] {
  set values [lsort -real [dict get $latencies $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] [lindex $values 0] $mean \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Judge the register clock pins
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "FAIL clock slew %s %s: %.1f ps at %s" $mode $corner {*}[lreverse $entry]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over_liberty] 0 19] {
  lassign $entry name slew_value limit_value kind
  puts [format "FAIL clock slew %s %s: %s %s at %s ps, over its Liberty limit of %s ps" $mode $corner $kind $name \
    $slew_value $limit_value]
}
foreach name [lrange $unread 0 9] {
  puts "FAIL clock slew $mode $corner: no slew at $name"
}
foreach name [lrange $missing 0 9] {
  puts "FAIL clock slew $mode $corner: no rising clock arrival at $name"
}
foreach problem $bad_skips {
  puts "FAIL clock slew $mode $corner: skip list: $problem"
}
set registers [expr {[dict exists $count "register clock pin"] ? [dict get $count "register clock pin"] : 0}]
if {[llength $over] || [llength $over_liberty] || [llength $unread] || [llength $missing] || [llength $bad_skips]
    || !$registers} {
  puts "CLOCK SLEW FAIL: $mode $corner, [llength $over] of $registers register clock pins over $limit ps,\
    [llength $over_liberty] clock tree pins over their Liberty limit, [llength $unread] pins without a slew,\
    [llength $missing] register clock pins without a rising arrival[expr {[llength $bad_skips] ?
    ", [llength $bad_skips] bad entries on the skip list" : ""}]"
  exit 1
}
puts [format "CLOCK SLEW PASS: %s %s, %d register clock pins within %s ps, worst %.1f ps at %s, %d clock tree pins within their Liberty limits%s" \
  $mode $corner $registers $limit [dict get $worst "register clock pin"] [dict get $worst_pin "register clock pin"] [dict size $tree] \
  [expr {$skipped ? ", $skipped spare flop clock pins left out" : ""}]]
