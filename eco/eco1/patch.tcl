# Gate edits of ECO 1 at the changed selects

# Follow a net up through buffers to the net that feeds the first non-buffer cell
proc eco1_root {net} {
  while 1 {
    set driver [eco1_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc eco1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco1_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every load pin below a net, through buffers
proc eco1_leaves {net} {
  set leaves {}
  foreach iterm [eco1_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[eco1_leaves [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Find a register by its RTL name; the database keeps the brackets escaped and appends the flop's kind
set eco1_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\[ [ \\] ]} [lindex [split [$inst getName] \$] 0]]
    dict lappend eco1_registers $name $inst
  }
}

proc eco1_register {name} {
  if {![dict exists $::eco1_registers $name] || [llength [dict get $::eco1_registers $name]] != 1} {
    error "eco1: register $name is not a single instance"
  }
  return [dict get $::eco1_registers $name]
}

proc eco1_cell {inst} {
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} function
  return $function
}

# True when net is the register's QN, directly or through buffers
proc eco1_is_qn {net register} {
  set driver [eco1_driver [eco1_root $net]]
  return [expr {$driver ne "NULL" && [$driver getInst] eq $register && [[$driver getMTerm] getName] eq "QN"}]
}

# Partner pin of a pin in an AND group of an AO, OA, AOI or OAI cell (A1 with A2, B1 with B2)
proc eco1_partner {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^([A-C])([12])$} $pin -> group index]} {
    error "eco1: pin $pin of [[$iterm getInst] getName] has no partner"
  }
  return [[$iterm getInst] findITerm $group[expr {3 - $index}]]
}

proc eco1_new_cell {master name connections} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco1_added $inst
  puts "eco1: added $name ($master)"
  return $inst
}

proc eco1_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc eco1_move_pin {iterm net} {
  set old [$iterm getNet]
  lappend ::eco1_unloaded $old
  $iterm disconnect
  $iterm connect $net
  puts "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}

set eco1_added {}
set eco1_unloaded {}

# Issue register: give a configuration read the counter in its sequence field
# Each sequence bit is loaded through AOI21 (hold term, OA211); one OR2 of the OA211 takes the counter bit
# (u_issue.header_op) and a select that is low for a header or a posted receive. That select must also be low for a
# host word of kind 3 that the issue stage picks.
set select_pins {}
set select_roots {}
for {set bit 0} {$bit < 16} {incr bit} {
  set register [eco1_register "issue_op\[[expr {168 + $bit}]\]"]
  set counter [eco1_register "u_issue.header_op\[[expr {168 + $bit}]\]"]
  set load [eco1_driver [[$register findITerm D] getNet]]
  if {[eco1_cell [$load getInst]] ne "AOI21"} {
    error "eco1: [$register getName] is loaded by [[[$load getInst] getMaster] getName], not AOI21"
  }
  set merge [eco1_driver [eco1_root [[[$load getInst] findITerm B] getNet]]]
  if {[eco1_cell [$merge getInst]] ne "OA211"} {
    error "eco1: [$register getName] takes its data through [[[$merge getInst] getMaster] getName], not OA211"
  }
  set found {}
  foreach pin {A1 A2 B C} {
    set gate [eco1_driver [eco1_root [[[$merge getInst] findITerm $pin] getNet]]]
    if {$gate eq "NULL" || [eco1_cell [$gate getInst]] ne "OR2"} {
      continue
    }
    set a [[$gate getInst] findITerm A]
    set b [[$gate getInst] findITerm B]
    if {[eco1_is_qn [$a getNet] $counter]} {
      lappend found $b
    } elseif {[eco1_is_qn [$b getNet] $counter]} {
      lappend found $a
    }
  }
  if {[llength $found] != 1} {
    error "eco1: no single counter select for [$register getName]"
  }
  lappend select_pins [lindex $found 0]
  dict set select_roots [[eco1_root [[lindex $found 0] getNet]] getName] 1
}
if {[dict size $select_roots] != 1} {
  error "eco1: the counter selects have [dict size $select_roots] roots: [dict keys $select_roots]"
}
set counter_select [$block findNet [dict keys $select_roots]]
puts "eco1: issue counter select [$counter_select getName] feeds [llength $select_pins] sequence bits"

# Find the host pick: bit 0 of the issued host kind is host_data[124] when the host word is picked
set pick_roots {}
foreach bit {0 1} {
  set register [eco1_register "issue_op\[$bit\]"]
  set kind [eco1_register "host_data\[[expr {124 + $bit}]\]"]
  set load [eco1_driver [[$register findITerm D] getNet]]
  if {[eco1_cell [$load getInst]] ne "OAI22"} {
    error "eco1: [$register getName] is loaded by [[[$load getInst] getMaster] getName], not OAI22"
  }
  set found {}
  foreach pin {A1 A2 B1 B2} {
    if {[eco1_is_qn [[[$load getInst] findITerm $pin] getNet] $kind]} {
      lappend found [eco1_root [[eco1_partner [[$load getInst] findITerm $pin]] getNet]]
    }
  }
  if {[llength $found] != 1} {
    error "eco1: no single host pick for [$register getName]"
  }
  dict set pick_roots [[lindex $found 0] getName] 1
}
if {[dict size $pick_roots] != 1} {
  error "eco1: the host kind bits have [dict size $pick_roots] picks: [dict keys $pick_roots]"
}
set host_not_picked [$block findNet [dict keys $pick_roots]]
puts "eco1: host pick (low when picked) [$host_not_picked getName]"

# Decode kind 3 from the host word's QN outputs, and keep the select low for a picked read
set kind_qn {}
foreach bit {124 125 126 127} {
  lappend kind_qn [[[eco1_register "host_data\[$bit\]"] findITerm QN] getNet]
}
set kind_high [eco1_new_net eco1_host_kind_high]
eco1_new_cell NAND2x1_ASAP7_75t_L eco1_host_kind_high_nand [dict create A [lindex $kind_qn 2] B [lindex $kind_qn 3] Y $kind_high]
set not_read [eco1_new_net eco1_host_not_read]
eco1_new_cell OR3x1_ASAP7_75t_L eco1_host_not_read_or [dict create A [lindex $kind_qn 0] B [lindex $kind_qn 1] C $kind_high Y $not_read]
set new_select [eco1_new_net eco1_issue_counter_select]
set select_leaves [lsort [lmap pin [eco1_leaves $counter_select] {$pin getId}]]
if {$select_leaves eq [lsort [lmap pin $select_pins {$pin getId}]]} {
  # Insert at the root, so that its buffers keep their loads
  set root_loads [eco1_loads $counter_select]
  eco1_new_cell OA21x2_ASAP7_75t_L eco1_issue_counter_select_oa [dict create A1 $host_not_picked A2 $not_read B $counter_select Y $new_select]
  foreach pin $root_loads {
    eco1_move_pin $pin $new_select
  }
} else {
  eco1_new_cell OA21x2_ASAP7_75t_L eco1_issue_counter_select_oa [dict create A1 $host_not_picked A2 $not_read B $counter_select Y $new_select]
  foreach pin $select_pins {
    eco1_move_pin $pin $new_select
  }
}

# Exception push register: write the read's sequence field into bits 119:104 of record 6
# Each bit is loaded through AO222, whose terms are hold, the operation's own sequence bit (u_relaxed.d_strict_op,
# op3's entry) and the flushed entry's. The operation term's select must also be high for a configuration read
# (op3 kind 4) in a valid stage 3.
set select_pins {}
set select_nets {}
set pin_count [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set register [eco1_register "pipe_exc_data\[[expr {104 + $bit}]\]"]
  set sequence [eco1_register "u_relaxed.d_strict_op\[[expr {142 + $bit}]\]"]
  set load [eco1_driver [[$register findITerm D] getNet]]
  if {[eco1_cell [$load getInst]] ne "AO222"} {
    error "eco1: [$register getName] is loaded by [[[$load getInst] getMaster] getName], not AO222"
  }
  set found {}
  foreach pin {A1 A2 B1 B2 C1 C2} {
    set iterm [[$load getInst] findITerm $pin]
    set gate [eco1_driver [eco1_root [$iterm getNet]]]
    if {$gate ne "NULL" && [eco1_cell [$gate getInst]] eq "INV"
        && [eco1_is_qn [[[$gate getInst] findITerm A] getNet] $sequence]} {
      lappend found [eco1_partner $iterm]
    }
  }
  if {[llength $found] != 1} {
    error "eco1: no single operation select for [$register getName]"
  }
  lappend select_pins [lindex $found 0]
  dict set select_nets [[[lindex $found 0] getNet] getName] 1
}
set roots [lsort -unique [lmap name [dict keys $select_nets] {[eco1_root [$block findNet $name]] getName}]]
if {[llength $roots] != 1} {
  error "eco1: the operation selects have roots $roots"
}

# Take the select from the first buffer net below its root, on the branch that most of the 16 pins share
# A new load on the root slows every field of the record: taken there in the first try, it cost the other fields
# of pipe_exc_data 30 ps of setup once routed. One level below, the OR2 replaces the loads that it takes over and
# skips the buffers further down.
set shared ""
set most 0
foreach pin $select_pins {
  set name [[$pin getNet] getName]
  dict incr pin_count $name
  if {[dict get $pin_count $name] > $most} {
    set most [dict get $pin_count $name]
    set shared $name
  }
}
set operation_select [$block findNet $shared]
while 1 {
  set driver [eco1_driver $operation_select]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set above [[[$driver getInst] findITerm A] getNet]
  if {[$above getName] eq $roots} {
    break
  }
  set operation_select $above
}
puts "eco1: operation select [$operation_select getName] (root $roots, $most of bits 119:104 on $shared)"

# Decode a valid configuration read in stage 3 from the QN outputs of valid3 and op3's kind (bits 197:194)
set valid_qn [[[eco1_register "u_relaxed.valid3"] findITerm QN] getNet]
set op_kind_qn {}
foreach bit {194 195 196 197} {
  lappend op_kind_qn [[[eco1_register "u_relaxed.op3\[$bit\]"] findITerm QN] getNet]
}
set valid_kind4 [eco1_new_net eco1_stage3_valid_kind2]
eco1_new_cell NOR2x1_ASAP7_75t_L eco1_stage3_valid_kind2_nor [dict create A $valid_qn B [lindex $op_kind_qn 2] Y $valid_kind4]
set read3 [eco1_new_net eco1_stage3_read]
eco1_new_cell AND4x1_ASAP7_75t_L eco1_stage3_read_and [dict create A $valid_kind4 B [lindex $op_kind_qn 0] C [lindex $op_kind_qn 1] D [lindex $op_kind_qn 3] Y $read3]
set sequence_select [eco1_new_net eco1_exc_sequence_select]
eco1_new_cell OR2x4_ASAP7_75t_L eco1_exc_sequence_select_or [dict create A $operation_select B $read3 Y $sequence_select]
foreach pin $select_pins {
  eco1_move_pin $pin $sequence_select
}
