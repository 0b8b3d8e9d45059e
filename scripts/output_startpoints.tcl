# Start points of the output paths

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views $::env(OUTPUT_VIEWS)
set top $::env(OUTPUT_TOP)

# Read the slow corner's cell and SRAM libraries
foreach vt {L R SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt SS]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read the netlist, parasitics and SDC views
read_verilog $views/$top.v
link_design $top
read_spef $::env(OUTPUT_DATABASE)/final_slow.spef
read_sdc $views/$top.sdc

# Count the cells that start the worst path to each output
set paths 0
set cells [dict create]
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  incr paths
  set start [get_full_name [get_property $path_end startpoint]]
  dict incr cells [get_property [get_cells [file dirname $start]] ref_name]
}
puts "output_startpoints: $paths outputs, start cells of the worst paths: $cells"

# Look for any path from an SRAM to an output
set pattern [expr {[info exists ::env(OUTPUT_START_CELLS)] ? $::env(OUTPUT_START_CELLS) : "fake*"}]
set memories [get_cells -filter "ref_name =~ $pattern"]
set from_memories [llength [find_timing_paths -from $memories -to [all_outputs] -path_delay max -unconstrained \
                              -group_path_count 1 -endpoint_path_count 1]]
puts "output_startpoints: [llength $memories] cells of $pattern, $from_memories paths from them to an output"
if {!$paths || ![llength $memories] || $from_memories} {
  puts "output_startpoints: FAIL"
  exit 1
}
puts "output_startpoints: PASS, no output path starts at an SRAM"
