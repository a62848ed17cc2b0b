# Turn loop boxes

source [file join $::env(FLOW_DIR) common netlist_query.tcl]

# Write the loops of a database, one line each, when run on its own
if {[info exists ::env(LOOPS_OUT)]} {
  source [file join $::env(FLOW_DIR) common setup.tcl]
  read_db $::env(LOOPS_DB)
  set loops [turn_loops [ord::get_db_block] $spare_loop_macros]
  set out [open $::env(LOOPS_OUT) w]
  foreach loop $loops {
    puts $out $loop
    lassign $loop name count origins
    puts "turn loop of $name: $count cells, origins within [lmap v $origins {ord::dbu_to_microns $v}] um"
  }
  close $out
  puts "wrote [llength $loops] turn loops of $::env(LOOPS_DB) to $::env(LOOPS_OUT)"
}
