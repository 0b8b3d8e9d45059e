# Port timing of the slice, at the top or on the block

set views $::env(TOP_READ_VIEWS)
set top $::env(TOP_READ_TOP)
set out $::env(TOP_READ_OUT)
set corner $::env(TOP_READ_CORNER)
set side $::env(TOP_READ_SIDE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typ TT fast FF} $corner]
set sta_recovery_removal_checks_enabled 1

# Join the lines of each SDC command
proc sdc_commands {file_name} {
  set file [open $file_name]
  set commands [split [string map [list "\\\n" " "] [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -regexp $commands {^\s*(#|$)}]
}

if {$side eq "top"} {
  # Read the slice's Liberty view of this corner and the port driver's library
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty $views/${top}_$corner.lib
  read_verilog $out/${top}_top.v
  link_design ${top}_top

  # Read the reference register's arrivals from the view's comment
  set file [open $::env(TOP_READ_ARRIVALS)/${top}_$corner.lib]
  set text [read $file]
  close $file
  set arrivals [dict create]
  foreach clock {core_clk host_clk} {
    if {![regexp "reference_arrival $clock early (\\S+) late (\\S+)," $text -> early late]} {
      error "no reference arrival of $clock in $::env(TOP_READ_ARRIVALS)/${top}_$corner.lib"
    }
    dict set arrivals $clock [dict create min $early max $late]
    puts "top_read_timing: $clock neighbours' edge $early ps (hold) and $late ps (setup) after u_slice/$clock at $tag"
  }

  # Read the block's SDC on the top's ports of the same names
  # Commands on the slice's insides are left out, the SRAM derates with them. The global derates stay and apply
  # to the view's clock-to-output arcs, which are nominal, while its checks carry their derates already. Each port
  # delay counts from the neighbours' edge, which lies the reference register's late arrival after the slice's
  # clock pin for setup and its early arrival for hold, so that arrival is added to input delays and taken from
  # output delays.
  foreach command [sdc_commands $views/$top.sdc] {
    if {[regexp {get_cells|get_lib_cells|^current_design|^set_clock_latency} $command]} continue
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) } $command -> kind delay clock \
           min_max]} {
      set shift [dict get $arrivals $clock $min_max]
      set delay [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}]
      regsub {^(set_\w+_delay) \S+ } $command "\\1 $delay " command
      regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
    }
    eval $command
  }
  set clock_ports [get_ports {core_clk host_clk}]
  set data_inputs {}
  foreach port [all_inputs] {
    if {$port ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $data_inputs
} else {
  # Read this corner's cell and SRAM libraries as the flow does
  foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # Read the final netlist, its parasitics and the block's SDC with the sign-off's port drivers
  # The kit has one set of extraction rules, so the typical corner reads the slow corner's file.
  read_verilog $views/$top.v
  link_design $top
  read_spef $::env(TOP_READ_DATABASE)/final_[expr {$corner eq "typ" ? "slow" : $corner}].spef
  read_sdc $views/$top.sdc
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}

# Report the worst setup and hold slack of each interface
set interfaces {hdr hdr_* post post_* match match_* exc exc_* scan {scan_in* scan_out*} reset {core_rst_n host_rst_n}}
dict for {label names} $interfaces {
  set ports [get_ports $names]
  foreach check {max min} {
    set worst ""
    foreach direction {-from -to} {
      set selected [expr {$direction eq "-from" ? [all_inputs] : [all_outputs]}]
      set chosen {}
      foreach port $ports {
        if {$port in $selected} {
          lappend chosen $port
        }
      }
      if {![llength $chosen]} continue
      foreach path [find_timing_paths $direction $chosen -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      puts "slack $side $tag $label $kind none"
    } else {
      puts [format "slack %s %s %s %s %.1f %s to %s" $side $tag $label $kind {*}$worst]
    }
  }
}
