# Spare group removal

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set group $::env(SPARES_GROUP)

# Free the group's tie net, which keeps dont_touch like its cells
set tie [$block findNet ${group}_tie]
if {$tie ne "NULL"} {
  $tie setDoNotTouch 0
}

# Take the group's flops out of their chains and remove every cell
# Each flop's successor is joined to its scan input net, so that only the
# missing group is wrong in the result.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ${group}_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL"} {
    set scan_input [[$inst findITerm SI] getNet]
    set scan_output [[$inst findITerm QN] getNet]
    foreach iterm [$scan_output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $scan_input
      }
    }
    foreach bterm [$scan_output getBTerms] {
      $bterm disconnect
      $bterm connect $scan_input
    }
    odb::dbNet_destroy $scan_output
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  error "no cells of $group in $::env(CHECK_DB)"
}
if {$tie ne "NULL"} {
  odb::dbNet_destroy $tie
}
write_db $::env(SPARES_OUT)
puts "removed $removed cells of $group, wrote $::env(SPARES_OUT)"
