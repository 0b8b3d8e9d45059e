# Clock raise of tme_w6: the starting table
# Times the routed database of tme_w6 at 1.25 ns with its own parasitics and no change, at the slow and fast corners,
# and groups the failing endpoints by class: each port interface, and register to register by the endpoint's unit.
# The worst path of each group is reported in full.

set corners {slow fast}
source flow/setup.tcl
set_thread_count 4
set flow_test_inputs_free 0
set CORE_PERIOD_PS 1250
set start $::env(W6_RAISE_START)
read_db $start/final.odb
foreach corner $corners {
  read_spef -corner $corner $start/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc

# Interface of a port by its name
proc port_class {name} {
  foreach {pattern class} {hdr_* hdr post_* post match_* match exc_* exc scan_* scan test_mode scan
                           core_rst_n reset host_rst_n reset} {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

# Unit of a register pin: the slice's unit instance, or the level above it
proc unit_of {pin_name} {
  set parts [split $pin_name .]
  if {[llength $parts] >= 2 && [string match u_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] >= 2} {
    return "[lindex $parts 0] (glue)"
  }
  return "(top)"
}

# Class of a path: input port to register, register to output port, port to port, or register to register by unit
proc path_class {path} {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start_port [expr {[get_ports -quiet [get_full_name $start_pin]] ne ""}]
  set end_port [expr {[get_ports -quiet [get_full_name $end_pin]] ne ""}]
  if {$start_port && $end_port} {
    return "port [port_class [get_full_name $start_pin]] to port [port_class [get_full_name $end_pin]]"
  }
  if {$start_port} {
    return "input [port_class [get_full_name $start_pin]] to register"
  }
  if {$end_port} {
    return "register to output [port_class [get_full_name $end_pin]]"
  }
  set end_cell [file dirname [get_full_name $end_pin]]
  return "register to register, [unit_of $end_cell]"
}

# Report the failing endpoints, then those near the repair margins
foreach {corner check name limit} {slow max setup 0 fast min hold 0 slow max setup 30 fast min hold 10} {
  puts "w6_raise_start: $name at $corner, 1.25 ns, endpoints under $limit ps"
  set paths [find_timing_paths -corner $corner -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
  set worst 1e9
  set total 0.0
  set groups [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
    }
    set class [path_class $path]
    if {![dict exists $groups $class]} {
      dict set groups $class [list 0 $slack $path]
    }
    lassign [dict get $groups $class] count group_worst worst_path
    incr count
    if {$slack < $group_worst} {
      set group_worst $slack
      set worst_path $path
    }
    dict set groups $class [list $count $group_worst $worst_path]
  }
  if {[llength $paths] == 0} {
    puts "w6_raise_start: $corner $name under $limit ps: no endpoint"
    continue
  }
  puts [format "w6_raise_start: %s %s under %d ps: worst %.1f ps, total negative %.1f ps, %d endpoints" \
    $corner $name $limit $worst $total [llength $paths]]
  set rows {}
  dict for {class value} $groups {
    lappend rows [list $class {*}$value]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row class count group_worst path
    puts [format "w6_raise_start: %s %s under $limit ps | %-45s | %5d endpoints | worst %7.1f ps | %s -> %s" $corner $name $class \
      $count $group_worst [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row class count group_worst path
    if {$limit > 0 && $check eq "max"} {
      continue
    }
    puts "w6_raise_start: worst path of $corner $name group '$class'"
    report_checks -corner $corner -path_delay $check -from [get_property $path startpoint] \
      -to [get_property $path endpoint] -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
  }
}
puts "w6_raise_start: done"
