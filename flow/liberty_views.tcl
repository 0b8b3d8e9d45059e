# Derated check margins for the Liberty views

set corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
set flow_test_inputs_free 0
set CORE_PERIOD_PS $::env(LIBERTY_PERIOD_PS)
set database $::env(LIBERTY_DATABASE)
set figures_file $::env(LIBERTY_FIGURES)
read_db $database/final.odb

# The kit has one set of extraction rules, so the typical corner reads the slow corner's file.
set spef_corner [expr {$::env(VIEW_CORNER) eq "typ" ? "slow" : $::env(VIEW_CORNER)}]
read_spef -corner $::env(VIEW_CORNER) $database/final_$spef_corner.spef

# Read the SDC without port delays and drivers, as write_timing_model times it
# The drivers and derates are recorded to be applied again below.
set sdc_drivers {}
set sdc_derates {}
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
  rename $command sdc_$command
}
proc set_driving_cell {args} {
  lappend ::sdc_drivers $args
}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  sdc_set_timing_derate {*}$args
}
set ::clock_tree_built 1
read_sdc constraints/tme_func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}
set_clock_latency -source 0 [all_clocks]
if {![llength $sdc_drivers] || ![llength $sdc_derates]} {
  error "the SDC set no driving cell or no derate"
}

set output [open $figures_file w]
set clocks {core_clk host_clk}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend inputs $port
  }
}
puts "liberty_views: [llength $inputs] data inputs at $::env(VIEW_CORNER)"

# Find the cell inputs on each input port's net
# Some header bits reach no cell, and they get no arcs.
set port_loads [dict create]
foreach port $inputs {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  dict set port_loads [get_full_name $port] $loads
}

# Collect each input's worst margin per capture clock edge, as write_timing_model does
# An input delay without a clock takes the default arrival clock, from which register checks are timed. A margin
# is data delay less capture clock latency plus the check, or the reverse for hold. Paths under a max delay that
# ignores clock latency keep only data delay and check, which is what the block signs off.
sta::set_use_default_arrival_clock 1
proc input_margins {port} {
  set margins [dict create]
  set_input_delay 0 $port
  foreach transition {rise fall} {
    foreach min_max {max min} {
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $min_max -group_path_count 1000000 \
                          -endpoint_path_count 1] {
        set data [expr {[$path_end data_arrival_time] * 1e12}]
        set check [expr {[$path_end margin] * 1e12}]
        set found {}
        if {[$path_end is_path_delay]} {
          lappend found path_delay [expr {$data + $check}]
        }
        set edge [$path_end target_clk_edge]
        if {$edge ne "NULL"} {
          set latency [expr {[$path_end target_clk_delay] * 1e12}]
          lappend found [get_name [$edge clock]]_[expr {[$edge transition] eq "^" ? "rise" : "fall"}] \
            [expr {$min_max eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        }
        foreach {key margin} $found {
          set entry [list $key $transition $min_max]
          if {![dict exists $margins $entry] || $margin > [dict get $margins $entry]} {
            dict set margins $entry $margin
          }
        }
      }
      set arrivals {}
      foreach load [dict get $::port_loads [get_full_name $port]] {
        set arrival [get_property $load arrival_${min_max}_$transition]
        if {$arrival ne "" && $arrival ne "inf" && $arrival ne "-inf"} {
          lappend arrivals $arrival
        }
      }
      if {[llength $arrivals]} {
        dict set margins [list load $transition $min_max] [tcl::mathfunc::$min_max {*}$arrivals]
      }
    }
  }
  unset_input_delay $port
  return $margins
}

proc write_margins {output pass ports} {
  foreach port $ports {
    dict for {entry margin} [input_margins $port] {
      puts $output [format "margin %s %s %s %s %s %.5f" $pass [get_full_name $port] {*}$entry $margin]
    }
  }
}

# Report one SRAM arc's late delay, to show how its own derate combines with the global one
proc sram_arc {} {
  set memory [lindex [get_cells -filter "ref_name =~ fakeram*"] 0]
  set clock_pin [get_pins [get_full_name $memory]/clk]
  set data_pin [lindex [get_pins [get_full_name $memory]/rd_out*] 0]
  return [list [get_full_name $data_pin] \
            [expr {[get_property $data_pin arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}]]
}

# Find the register that the SDC view counts the port budgets from
# The SDC view names the register that the slow corner picked, and the top counts its budgets from that one.
set sdc_file [open $::env(LIBERTY_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set references {}
foreach clock $clocks {
  set pattern [string map [list CLOCK $clock] {get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}}]
  if {![regexp $pattern $sdc_text -> reference]} {
    error "no reference pin of $clock in $::env(LIBERTY_SDC)"
  }
  dict set references $clock [get_pins $reference]
}

proc write_references {output pass} {
  dict for {clock reference} $::references {
    puts $output [format "reference %s %s early %.5f late %.5f %s" $pass $clock [get_property $reference arrival_min_rise] \
      [get_property $reference arrival_max_rise] [get_full_name $reference]]
  }
}

# Time the inputs with the SDC's derates and ideal ports
puts "liberty_views: derated margins"
write_margins $output derated $inputs
write_references $output derated
set sram_derated [sram_arc]

# Time them again at nominal delay, which the view's own constraints must equal
puts "liberty_views: nominal margins"
unset_timing_derate
write_margins $output nominal $inputs
set sram_nominal [sram_arc]
puts $output [format "sram_arc %s derated %.5f nominal %.5f" {*}$sram_derated [lindex $sram_nominal 1]]

# Time them with the SDC's derates and the sign-off's port drivers
puts "liberty_views: derated margins with the port drivers"
foreach derate $sdc_derates {
  set_timing_derate {*}$derate
}
foreach driver $sdc_drivers {
  set_driving_cell {*}$driver
}
write_margins $output driven $inputs
write_references $output driven
close $output
puts "liberty_views: wrote $figures_file"
