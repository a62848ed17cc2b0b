# Stand-alone constraints of one mode and corner

set platform $::env(PLATFORM_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners [list $::env(HANDOFF_CORNER)]
set_thread_count $::env(HANDOFF_THREADS)

# Read technology, cells and macros
# The database tells macros and hardened blocks apart, and the constraints' port budgets
# leave their clock pins out of the mean arrival, as sign-off does.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Read the timing views of the corner
# The registers behind a clock gate count into the mean arrival only if the gate passes the
# clock, so the sequential cells come from run-time copies whose gate arcs have no condition.
define_corners {*}$corners
foreach corner $corners {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set folder [expr {$group eq "SEQ" ? $::env(HANDOFF_SEQ_LIBS) : "$platform/lib/NLDM"}]
      read_liberty -corner $corner [glob $folder/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*]
    }
  }
}

# Read the macros' views
# The memories' views serve every corner, so each file is read once a corner.
foreach corner $corners {
  foreach file [string map [list %corner $corner] $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty -corner $corner $file
  }
}

# Read the parasitics before the constraints
# The port budgets take the clock arrival at the registers when the constraints are read,
# and the reference register is chosen nearest the mean at this corner.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
puts "handoff: $level $mode constraints read at $::env(HANDOFF_CORNER), [llength [all_clocks]] clocks"

# Write them with every reference resolved
# The units go on top, so that a timer whose libraries use others warns. Each corner holds
# its own copy of a memory's library, so a derate on it is written once a corner, and the
# repeats are dropped.
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set stream [open $::env(HANDOFF_SDC) w]
puts $stream "set_units -time ps -capacitance fF"
set seen [dict create]
foreach line $lines {
  if {[string index $line 0] ne "#" && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  puts $stream $line
}
close $stream
file delete $written
puts "handoff: wrote $::env(HANDOFF_SDC)"
