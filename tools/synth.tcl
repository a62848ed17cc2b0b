# Synthesis of one level

lassign $argv level out_dir channel_lib
if {$level ni {mfe_channel mfe_top}} {
  error "usage: gatesyn tools/synth.tcl mfe_channel|mfe_top OUT_DIR \[CHANNEL_LIB\], from the project root"
}
puts "synth: $level into $out_dir"
file mkdir $out_dir

# Pin the thread count
set_thread_count 4

# Read the slow corner, RVT first for its units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
if {$level eq "mfe_top" && $channel_lib ne ""} {
  puts "synth: channel timing from $channel_lib"
  read_liberty $channel_lib
}

# Bar cells without a scan twin, scan and gating cells, latches and the weakest sizes
set_dont_use {
  *DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *DHLx* *DLLx* *SDF* *ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Read wires from the layout views
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $lef_dir/fakeram_256x64.lef
read_lef -library $lef_dir/fakeram7_64x256.lef
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the RTL, from the folder that SYNTH_RTL_DIR names if set
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL_DIR)] && $::env(SYNTH_RTL_DIR) ne ""} {
  set rtl_dir $::env(SYNTH_RTL_DIR)
  puts "synth: RTL from $rtl_dir"
}
set sources [lsort [glob $rtl_dir/*.sv]]
if {$level eq "mfe_top"} {
  read_rtl -top mfe_top -blackbox mfe_channel $sources
} else {
  read_rtl -top mfe_channel $sources
}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Check the clocks
set expected {clk_fold clk_half}
if {$level eq "mfe_top"} {
  lappend expected clk_step
}
foreach clock $expected {
  set found [get_clocks -quiet $clock]
  if {![llength $found] || ![llength [get_property $found sources]]} {
    error "synth.tcl: the constraints define no clock $clock on a pin of the design"
  }
}

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -stages $out_dir/stages -removed $out_dir/registers.tsv

# Report
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
report_check_types -violators > $out_dir/checks.rpt

# Count cells by kind and threshold
set counts [dict create all 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 ties 0 slvt 0 lvt 0 rvt 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts all
  if {[string match fakeram* $ref] || [string match mfe_* $ref]} {
    dict incr counts macros
    continue
  }
  if {[string match DFF* $ref]} {
    dict incr counts flops
  } elseif {[string match BUF* $ref]} {
    dict incr counts buffers
  } elseif {[string match INV* $ref]} {
    dict incr counts inverters
  } elseif {[string match ICG* $ref]} {
    dict incr counts clock_gates
  } elseif {[string match TIE* $ref]} {
    dict incr counts ties
  }
  if {[string match *_ASAP7_75t_SL $ref]} {
    dict incr counts slvt
  } elseif {[string match *_ASAP7_75t_L $ref]} {
    dict incr counts lvt
  } else {
    dict incr counts rvt
  }
}
set standard [expr {[dict get $counts all] - [dict get $counts macros]}]
set logic [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]
set channel [open $out_dir/cells.rpt w]
puts $channel "level $level"
puts $channel "cells [dict get $counts all]"
puts $channel "standard_cells $standard"
puts $channel "logic_cells $logic"
foreach kind {flops buffers inverters clock_gates ties macros slvt lvt rvt} {
  puts $channel "$kind [dict get $counts $kind]"
}
puts $channel [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / $standard}]]
puts $channel [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $channel [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $channel

# Write the netlist
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
