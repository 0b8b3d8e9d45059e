# Clock tree report of tme

set corners {slow fast}
source flow/setup.tcl

# Read the database, and its parasitics when it has them
if {[info exists ::env(CLOCK_REPORT_ODB)]} {
  set database $::env(CLOCK_REPORT_ODB)
} else {
  set database $build/cts.odb
}
puts "clock tree report: reading $database"
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
set stem [file rootname $database]
if {[file exists ${stem}_slow.spef] && [file exists ${stem}_fast.spef]} {
  foreach corner $corners {
    puts "clock tree report: reading ${stem}_$corner.spef"
    read_spef -corner $corner ${stem}_$corner.spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# Name the gate or port at the top of each clock net
# The walk goes up through buffers and inverters and stops at the first clock gate or port.
set net_domain [dict create]
proc domain_of {net} {
  global net_domain
  set name [$net getName]
  if {[dict exists $net_domain $name]} {
    return [dict get $net_domain $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set domain $name
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set domain [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set domain [domain_of [[$inst findITerm A] getNet]]
    } else {
      set domain [$inst getName]
    }
  }
  dict set net_domain $name $domain
  return $domain
}

# Collect the latest rising arrival at every register and SRAM clock pin, for each corner
set latencies [dict create]
set sram_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set domain [domain_of [$iterm getNet]]
  set is_sram [[[$iterm getInst] getMaster] isBlock]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set corner [lindex [$path tag] 1]
    if {$corner ni $corners} {
      continue
    }
    set key [list $domain $corner]
    set latency [expr {[$path arrival] * 1e12}]
    if {$is_sram} {
      lappend sram_pins [list $pin_name $domain $corner $latency [[$iterm getInst] getName]]
    } else {
      dict lappend latencies $key $latency
    }
  }
  $paths finish
}
if {![dict size $latencies]} {
  error "no clock arrival found at any register"
}

# Report each gated clock and the whole tree
proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}
set width 28
foreach key [dict keys $latencies] {
  set width [expr {max($width, [string length [lindex $key 0]])}]
}
set means [dict create]
foreach corner $corners {
  puts ""
  puts "Insertion delay at the $corner corner (ps, latest rising arrival at the clock pin)"
  puts [format "%-${width}s %6s %8s %8s %8s %8s" domain sinks min mean max skew]
  set all {}
  foreach key [lsort [dict keys $latencies]] {
    lassign $key domain key_corner
    if {$key_corner ne $corner} {
      continue
    }
    set values [dict get $latencies $key]
    lassign [summary $values] count low mean high
    dict set means $domain $corner $mean
    if {![string match host_clk* $domain]} {
      lappend all {*}$values
    }
    puts [format "%-${width}s %6d %8.1f %8.1f %8.1f %8.1f" $domain $count $low $mean $high [expr {$high - $low}]]
  }
  lassign [summary $all] count low mean high
  puts [format "%-${width}s %6d %8.1f %8.1f %8.1f %8.1f" "core_clk, all registers" $count $low $mean $high \
    [expr {$high - $low}]]
}

# Report each SRAM clock pin against its own registers
puts ""
puts "SRAM clock pins against the mean of their gated clock's registers (ps)"
puts [format "%-64s %-6s %8s %8s" pin corner latency offset]
foreach entry [lsort -index 0 $sram_pins] {
  lassign $entry pin_name domain corner latency
  set offset [expr {[dict exists $means $domain $corner] ? $latency - [dict get $means $domain $corner] : 0.0}]
  puts [format "%-64s %-6s %8.1f %8.1f" $pin_name $corner $latency $offset]
}

# Require the seven unit gates and a gated clock pin on every SRAM, named under CLOCK_REPORT_PREFIX
# The check runs only when CLOCK_REPORT_PREFIX is set, to an empty string for the released slice.
if {[info exists ::env(CLOCK_REPORT_PREFIX)]} {
  set prefix $::env(CLOCK_REPORT_PREFIX)
  set gates {}
  foreach unit {context relaxed scan strict match_out exc_out post_fifo} {
    set gate ${prefix}u_icg_$unit.u_gate
    foreach corner $corners {
      if {![dict exists $means $gate $corner]} {
        error "clock tree report: no registers found on the unit gate $gate at the $corner corner"
      }
    }
    lappend gates $gate
  }
  set found [dict create]
  foreach entry $sram_pins {
    lassign $entry pin_name domain corner latency inst_name
    if {$domain in $gates} {
      dict set found $inst_name $corner 1
    }
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set name [$inst getName]
    if {![string match $prefix* $name]} {
      error "clock tree report: SRAM $name is not under the prefix '$prefix'"
    }
    foreach corner $corners {
      if {![dict exists $found $name $corner]} {
        error "clock tree report: SRAM $name has no clock pin on a unit gate at the $corner corner"
      }
    }
  }
  if {$macros == 0} {
    error "clock tree report: $database holds no SRAM"
  }
  puts ""
  puts "clock tree report: found the 7 unit gates and a gated clock pin on each of $macros SRAMs under '$prefix'"
}

# Report the tools' own view for comparison
puts ""
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
