# Clock tree with one weak leaf buffer

read_db $::env(CLOCK_SLEW_CASE_ODB)
set out $::env(CLOCK_SLEW_CASE_OUT)
set block [ord::get_db_block]

# Find the buffer that drives the most register clock pins
set chosen NULL
set chosen_sinks {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} {
      lappend sinks "[string map {\\ {}} [$sink getName]]/CLK"
    }
  }
  if {[llength $sinks] > [llength $chosen_sinks]} {
    set chosen $inst
    set chosen_sinks $sinks
  }
}
if {$chosen eq "NULL"} {
  error "clock_slew_case: no buffer drives a register clock pin"
}

# Swap it for the smallest buffer
set old [[$chosen getMaster] getName]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$weak eq "NULL" || ![$chosen swapMaster $weak]} {
  error "clock_slew_case: cannot swap [$chosen getName] to BUFx2_ASAP7_75t_R"
}
puts "clock_slew_case: [$chosen getName] from $old to BUFx2_ASAP7_75t_R, driving [llength $chosen_sinks] register clock pins"

set listing [open $out/sinks.txt w]
puts $listing [join $chosen_sinks \n]
close $listing
write_db $out/final.odb
puts "clock_slew_case: wrote $out/final.odb"
