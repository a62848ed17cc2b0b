# Session setup

set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_CONFIG)
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
file mkdir $results

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the timing views of one corner
if {![info exists corner]} {
  set corner $timing_corner
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt $cell_vts {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*]
  }
}
foreach lib [dict get $macro_libs $corner] {
  read_liberty $lib
}

# Load a stage
proc load_stage {stage} {
  global results
  read_db $results/$stage.odb
  puts "loaded $results/$stage.odb"
}

# Save a stage
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "saved $results/$stage.odb and .def"
}

# Read the constraints and wire values
proc read_constraints {} {
  global platform dont_use_cells
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}
