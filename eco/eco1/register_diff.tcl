# Register difference between two netlists

yosys -import

set work $::env(DIFF_WORK)
set sides {gold gate}
set netlists [dict create gold $::env(DIFF_GOLD) gate $::env(DIFF_GATE)]
set check_limit 256
set start [clock seconds]

# Read cell functions, with flops, clock gates and macros as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty -lib $lib_dir/$macro.lib
}

# Copy a netlist with each flop named after its register
# Synthesis leaves a few flops unnamed. Such a flop takes the name of the one named register that has the same clock
# and D net, with ".duplicate" added. Every register cell gets ".reg" added, because a cell name must not collide with
# a wire of the register's own name.
proc name_registers {netlist copy} {
  set file [open $netlist]
  set lines [split [read $file] \n]
  close $file
  set flops {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![string match "  DFF*" $line] || ![regexp {^  (DFF\S*)\s+(\S+)\s+\($} $line -> type cell]} {
      continue
    }
    set pins [dict create CLK "" D ""]
    while {![string match "*);" [lindex $lines [incr i]]]} {
      if {[regexp {^\s+\.(\w+)\((.*)\),?$} [lindex $lines $i] -> pin net]} {
        dict set pins $pin [string trim $net]
      }
    }
    lappend flops [list [string trimleft $cell \\] $type [dict get $pins CLK] [dict get $pins D]]
  }

  set names [dict create]
  set taken [dict create]
  set keyed [dict create]
  foreach flop $flops {
    lassign $flop cell type clock data
    if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} $cell -> register]} {
      dict set names $cell $register
      dict set taken $register $cell
      dict lappend keyed "$clock $data" $register
    }
  }
  foreach flop $flops {
    lassign $flop cell type clock data
    if {[dict exists $names $cell]} {
      continue
    }
    set register $cell
    if {[dict exists $keyed "$clock $data"] && [llength [dict get $keyed "$clock $data"]] == 1} {
      set register "[lindex [dict get $keyed "$clock $data"] 0].duplicate"
    }
    if {[dict exists $taken $register]} {
      set register $cell
    }
    puts "  unnamed flop $cell ($type) named $register"
    dict set names $cell $register
    dict set taken $register $cell
  }

  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string match "  DFF*" $line] && [regexp {^  (DFF\S*)\s+(\S+)\s+\($} $line -> type cell]} {
      lset lines $i "  $type \\[dict get $names [string trimleft $cell \\]].reg  ("
    }
  }
  set file [open $copy w]
  puts -nonewline $file [join $lines \n]
  close $file
  return [lsort [dict values $names]]
}

# Read both netlists
foreach side $sides {
  set netlist [dict get $netlists $side]
  puts "register_diff: reading $side netlist $netlist"
  set registers($side) [name_registers $netlist $work/$side.v]
  read_verilog $work/$side.v
  yosys rename tme $side
  select -assert-count [llength $registers($side)] $side/t:DFF*
  set instances($side) {}
  set file [open $work/$side.v]
  while {[gets $file line] >= 0} {
    if {[regexp {^  (ICG\S*|fake\S*)\s+\\?(\S+)\s+\($} $line -> type cell]} {
      lappend instances($side) $cell
    }
  }
  close $file
  puts "register_diff: $side has [llength $registers($side)] registers and [llength $instances($side)] clock gates and macros"
}
hierarchy -check

# Compare the register lists
set only_gold {}
set only_gate {}
foreach register $registers(gold) {
  set in_gold($register) 1
}
foreach register $registers(gate) {
  set in_gate($register) 1
  if {![info exists in_gold($register)]} {
    lappend only_gate $register
  }
}
foreach register $registers(gold) {
  if {![info exists in_gate($register)]} {
    lappend only_gold $register
  }
}
foreach instance [concat $instances(gold) $instances(gate)] {
  set black_box($instance) 1
}

# Cut at every flop, clock gate and macro
# Their output pins become inputs and their input pins outputs, named cell.pin, so that each register's next state,
# clock and resets, each clock gate input and each macro input pin is compared as a function of inputs, register
# outputs and macro outputs. A cell left over without a function would be cut silently, so it stops the run.
puts "register_diff: cutting both netlists at flops, clock gates and macros"
flatten -noscopeinfo
select -assert-none t:* {t:$_*_} %d t:DFF* %d t:ICG* %d t:fake* %d
tee -q -o $work/cut.log expose -evert t:DFF* t:ICG* t:fake*
select -assert-none t:DFF* t:ICG* t:fake*
splitnets -ports
opt_clean
tee -q -a $work/cut.log check -assert

# Match the cut points by name
foreach side $sides {
  foreach direction {i o} {
    tee -q -o $work/$side.$direction.txt select -list $side/$direction:*
    set file [open $work/$side.$direction.txt]
    set ports($side,$direction) {}
    foreach line [split [read $file] \n] {
      if {[string match "$side/*" $line]} {
        lappend ports($side,$direction) [string range $line [string length "$side/"] end]
      }
    }
    close $file
  }
}

proc point_of {port} {
  if {[regexp {^(.*)\.reg\.([A-Z]+)$} $port -> register pin]} {
    return [list $register $pin]
  }
  return [list $port ""]
}

set one_sided {}
foreach direction {i o} {
  foreach side $sides other [lreverse $sides] {
    set present [dict create]
    foreach port $ports($other,$direction) {
      dict set present $port 1
    }
    foreach port $ports($side,$direction) {
      if {[dict exists $present $port]} {
        continue
      }
      lappend one_sided [list $side $port]
      if {$direction eq "i"} {
        add -input $port 1 $other
      } else {
        delete -port "$side/w:$port"
      }
    }
  }
}

set counts [dict create register 0 macro 0 port 0]
set register_pins 0
foreach port $ports(gold,o) {
  lassign [point_of $port] point pin
  if {$pin ne ""} {
    incr register_pins
  } elseif {[regexp {^(.*)\.[^.]+$} $port -> instance] && [info exists black_box($instance)]} {
    dict incr counts macro
  } else {
    dict incr counts port
  }
}
puts "register_diff: compare points in gold: $register_pins register pins, [dict get $counts macro] clock gate and\
  macro pins, [dict get $counts port] output ports; [llength $ports(gold,i)] free inputs"

# Write both sides as AIGs, with the symbol table for names
# The symbol table is not in index order, so names are looked up by index.
aigmap
foreach side $sides other [lreverse $sides] {
  setattr -mod -set top 1 $side
  setattr -mod -unset top $other
  tee -q -o $work/$side.aiger.log write_aiger $work/$side.aig
  tee -q -a $work/$side.aiger.log write_aiger -ascii -symbols $work/$side.aag
  set file [open $work/$side.aag]
  regexp {^aag [0-9]+ ([0-9]+) 0 ([0-9]+) } [gets $file] -> count(i) count(o)
  set names [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^([io])([0-9]+) (.*)$} $line -> direction index name]} {
      dict set names $direction$index $name
    }
  }
  close $file
  foreach direction {i o} {
    set symbols($side,$direction) {}
    for {set index 0} {$index < $count($direction)} {incr index} {
      if {![dict exists $names $direction$index]} {
        puts "REGISTER DIFF FAIL: no name for $direction$index in $work/$side.aag"
        exit 1
      }
      lappend symbols($side,$direction) [dict get $names $direction$index]
    }
  }
}
foreach direction {i o} {
  if {$symbols(gold,$direction) ne $symbols(gate,$direction)} {
    puts "REGISTER DIFF FAIL: the two AIGs do not list their [expr {$direction eq "i" ? "inputs" : "outputs"}] in the same order"
    exit 1
  }
}
set inputs $symbols(gold,i)
set outputs $symbols(gold,o)
puts "register_diff: AIGs written with [llength $inputs] inputs and [llength $outputs] outputs"

# Sweep the miter of both AIGs
# Each miter output is the exclusive OR of one pair. SAT sweeping proves most of them constant 0 at once, and the
# rest are checked one at a time below.
puts "register_diff: sweeping the miter with ABC"
set abc_log $work/sweep.log
set status_file $work/sweep_status.txt
file delete -force $status_file
if {[catch {exec timeout 900 yosys-abc -c "&r $work/gold.aig; &miter $work/gate.aig; &ps; &w $work/miter.aig;\
      &fraig -x -F $status_file; &ps" > $abc_log 2>@1} message]} {
  puts "REGISTER DIFF FAIL: the ABC sweep did not finish ($message), see $abc_log"
  exit 1
}
set file [open $abc_log]
set sweep_text [read $file]
close $file
if {![regexp {Information about ([0-9]+) sat, ([0-9]+) unsat, and ([0-9]+) undecided} $sweep_text line sat unsat open]} {
  puts "REGISTER DIFF FAIL: the ABC sweep printed no output summary, see $abc_log"
  exit 1
}
puts "register_diff: ABC: $line"
set file [open $status_file]
set candidates {}
set status_lines 0
foreach line [split [string trim [read $file]] \n] {
  incr status_lines
  set fields [split [string trim $line]]
  if {[llength $fields] > 1} {
    lappend candidates [lindex $fields 0]
    set swept([lindex $fields 0]) [expr {[lindex $fields 1] eq "-" ? "open" : "sat"}]
  }
}
close $file
if {$status_lines != [llength $outputs]} {
  puts "REGISTER DIFF FAIL: the sweep status lists $status_lines outputs, the AIGs have [llength $outputs]"
  exit 1
}

# Check each unproved output alone
# A counterexample from ABC is replayed in yosys on both cut netlists before the point is called different.
set differ [dict create]
set equal_after_check 0
set undecided {}
set unchecked {}
set invalid {}
foreach index $candidates {
  set port [lindex $outputs $index]
  if {[llength [dict keys $differ]] + [llength $undecided] >= $check_limit} {
    lappend unchecked $port
    continue
  }
  set log $work/cone_$index.log
  set cex $work/cone_$index.cex
  set care $work/cone_$index.care
  file delete -force $cex $care
  catch {exec timeout 300 yosys-abc -c "&r $work/miter.aig; &cone -O $index -a; &ps; &put; &cec -m -C 1000000 -T 120;\
      write_cex -n $cex; write_cex -n -m -c $care" > $log 2>@1}
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp "i/o = +[llength $inputs]/ +1 " $text]} {
    lappend undecided $port
    puts "register_diff: $port: the cone of output $index did not come out as a single-output miter, see $log"
    continue
  }
  if {[string match "*Networks are equivalent*" $text]} {
    if {$swept($index) eq "sat"} {
      lappend undecided $port
      puts "register_diff: $port: simulated different in the sweep but proved equal alone, see $log"
      continue
    }
    incr equal_after_check
    continue
  }
  if {![string match "*Networks are NOT EQUIVALENT*" $text] || ![file exists $cex]} {
    lappend undecided $port
    puts "register_diff: $port: undecided, see $log"
    continue
  }

  set values [dict create]
  set file [open $cex]
  foreach line [split [read $file] \n] {
    if {[regexp {^pi([0-9]+)@0=([01])$} $line -> pi value]} {
      dict set values [lindex $inputs [scan $pi %d]] $value
    }
  }
  close $file
  if {[dict size $values] != [llength $inputs]} {
    lappend invalid $port
    puts "register_diff: $port: the counterexample in $cex does not set every input"
    continue
  }
  set care_list {}
  if {[file exists $care]} {
    set file [open $care]
    foreach line [split [read $file] \n] {
      if {[regexp {^pi([0-9]+)@0=([01])$} $line -> pi value]} {
        lappend care_list "[string map {.reg. .} [lindex $inputs [scan $pi %d]]]=$value"
      }
    }
    close $file
  }

  set arguments {}
  dict for {name value} $values {
    lappend arguments -set $name $value
  }
  set result [dict create]
  foreach side $sides {
    tee -q -o $work/cone_$index.$side.eval eval {*}$arguments -show $port $side
    set file [open $work/cone_$index.$side.eval]
    set text [read $file]
    close $file
    if {[regexp {Eval result: \S+ = 1'([01])\.} $text -> value]} {
      dict set result $side $value
    }
  }
  if {[dict size $result] != 2 || [dict get $result gold] eq [dict get $result gate]} {
    lappend invalid $port
    puts "register_diff: $port: ABC counterexample not confirmed by yosys eval, see $work/cone_$index.*.eval"
    continue
  }
  lassign [point_of $port] point pin
  dict lappend differ $point $port
  set shown [lrange $care_list 0 11]
  if {[llength $care_list] > 12} {
    lappend shown "... ([llength $care_list] care inputs, full counterexample in $cex)"
  }
  puts "DIFF $point[expr {$pin ne "" ? " pin $pin" : ""}]: gold [dict get $result gold], gate [dict get $result gate] under\
    [join $shown {, }]"
}
puts "register_diff: [llength $candidates] outputs checked alone, $equal_after_check of them proved equal there"

# Compare with the expected list
set file [open $::env(DIFF_EXPECTED)]
set expected {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend expected $line
  }
}
close $file
set expected [lsort -unique $expected]
set found [lsort [dict keys $differ]]
set open_points [dict create]
foreach port [concat $undecided $unchecked $invalid] {
  dict set open_points [lindex [point_of $port] 0] 1
}
foreach entry $one_sided {
  dict set open_points [lindex [point_of [lindex $entry 1]] 0] 1
}
foreach register [concat $only_gold $only_gate] {
  dict set open_points $register 1
}
set points [dict create]
foreach port $outputs {
  dict set points [lindex [point_of $port] 0] 1
}
set missing [dict create equal {} open {} absent {}]
foreach point $expected {
  if {[lsearch -exact -sorted $found $point] >= 0} {
    continue
  }
  if {[dict exists $open_points $point]} {
    dict lappend missing open $point
  } elseif {[dict exists $points $point]} {
    dict lappend missing equal $point
  } else {
    dict lappend missing absent $point
  }
}
set unexpected {}
foreach point $found {
  if {[lsearch -exact -sorted $expected $point] < 0} {
    lappend unexpected $point
  }
}

foreach register $only_gold {
  puts "ONLY IN GOLD register $register"
}
foreach register $only_gate {
  puts "ONLY IN GATE register $register"
}
foreach entry $one_sided {
  lassign $entry side port
  puts "ONLY IN [string toupper $side] pin $port"
}
foreach port $undecided {
  puts "UNDECIDED $port"
}
foreach port $unchecked {
  puts "UNCHECKED $port (more than $check_limit outputs to check alone)"
}
foreach port $invalid {
  puts "UNCONFIRMED $port"
}
foreach point $unexpected {
  puts "UNEXPECTED DIFF $point"
}
foreach {kind label} {equal "EXPECTED BUT EQUAL" open "EXPECTED BUT NOT DECIDED" absent "EXPECTED BUT NOT A COMPARE POINT"} {
  foreach point [dict get $missing $kind] {
    puts "$label $point"
  }
}

puts "register_diff: finished in [expr {[clock seconds] - $start}] s"
set faults {}
if {[llength $only_gold] + [llength $only_gate] + [llength $one_sided] > 0} {
  lappend faults "[expr {[llength $only_gold] + [llength $only_gate]}] registers and [llength $one_sided] pins in one\
    netlist only"
}
foreach {list label} [list $undecided undecided $unchecked unchecked $invalid "with an unconfirmed counterexample"] {
  if {[llength $list] > 0} {
    lappend faults "[llength $list] $label"
  }
}
if {[llength $unexpected] > 0} {
  lappend faults "[llength $unexpected] differ unexpectedly ([join $unexpected {, }])"
}
foreach {kind label} {equal "expected to differ are equal" open "expected to differ are not decided"
                      absent "expected are not compare points"} {
  set list [dict get $missing $kind]
  if {[llength $list] > 0} {
    lappend faults "[llength $list] $label ([join $list {, }])"
  }
}
if {[llength $faults] > 0} {
  puts "REGISTER DIFF FAIL: [llength $found] differ; [join $faults {; }]"
  exit 1
}
puts "REGISTER DIFF PASS: [llength $found] differ as expected"
