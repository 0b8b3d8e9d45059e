# Spare cell database with one group removed or one spare input open

source flow/setup.tcl
read_db $::env(SPARES_CASE_ODB)
set case $::env(SPARES_CASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the groups and their centers
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_[a-z0-9]+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "spares_case: no spare groups in $::env(SPARES_CASE_ODB)"
}
set centers [dict create]
dict for {group members} $groups {
  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set centers $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

if {$case eq "remove_group"} {
  # Find the group whose loss leaves a register farthest from the others
  set spread [dict create]
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances {}
    dict for {group center} $centers {
      lappend distances [list $group [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]]
    }
    lassign [lsort -real -index 1 $distances] nearest second
    set group [lindex $nearest 0]
    if {![dict exists $spread $group] || [lindex $second 1] > [dict get $spread $group]} {
      dict set spread $group [lindex $second 1]
    }
  }
  lassign [lsort -real -decreasing -stride 2 -index 1 $spread] chosen distance

  # Remove its cells and tie nets
  set nets [dict create]
  foreach inst [dict get $groups $chosen] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match ${chosen}_* [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
  set removed 0
  foreach inst [dict get $groups $chosen] {
    odb::dbInst_destroy $inst
    incr removed
  }
  puts [format "spares_case: removed %s (%d cells), leaving a register %.2f um from the nearest group" $chosen \
    $removed $distance]
} elseif {$case eq "open_input"} {
  # Disconnect the scan enable of one spare flop
  set group [lindex [lsort -dictionary [dict keys $groups]] 0]
  set inst [$block findInst ${group}_flop0]
  if {$inst eq "NULL"} {
    error "spares_case: ${group}_flop0 is not in the database"
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  puts "spares_case: left [$inst getName]/SE open, taken off [$net getName]"
} else {
  error "spares_case: unknown case $case"
}

write_db $::env(SPARES_CASE_OUT)
puts "spares_case: wrote $::env(SPARES_CASE_OUT)"
