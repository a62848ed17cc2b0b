# Crossings from clk_fold into the divided clocks

set level $::env(CROSSING_LEVEL)
set netlist $::env(CROSSING_NETLIST)
set output $::env(CROSSING_LIST)
set tag "crossing-order-paths: $level"

proc give_up {reason} {
  puts "$::tag: CANNOT RUN: $reason"
  exit 2
}

# Read the slow corner and the macros
set lib_dir $::env(CROSSING_PLATFORM)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      give_up "no single $group $vt library"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  if {![file readable $lib_dir/$macro.lib]} {
    give_up "no library $macro.lib"
  }
  read_liberty $lib_dir/$macro.lib
}

# Link the synthesized netlist
# The top is synthesized with the channel as a black box, so the channel's own
# crossings come from its own netlist and none cross the black box here.
if {![file readable $netlist]} {
  give_up "no netlist $netlist"
}
read_verilog $netlist
if {![link_design $level]} {
  give_up "cannot link $level"
}
read_sdc constraints/$level.func.sdc
puts "$tag: read $netlist"

# Collect the start points of every path into each divided clock
set clocks {clk_half}
if {$level eq "mfe_top"} {
  lappend clocks clk_step
}
set handle [open $output w]
puts $handle "# level $level"
puts $handle "# netlist [file tail $netlist]"
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    give_up "the constraints define no clock $clock"
  }

  # Narrow the search to the structural fan-in of the capture pins
  set capture [all_registers -clock $clock -edge_triggered -data_pins]
  set candidates [get_fanin -to $capture -startpoints_only -flat -trace_arcs enabled]
  puts "$tag: $clock has [llength $capture] capture pins and [llength $candidates] candidate starts"

  # Keep the starts whose paths the timer launches from clk_fold
  set starts 0
  set pairs 0
  foreach candidate $candidates {
    if {[sta::object_type $candidate] ne "Pin"} {
      continue
    }
    set paths [find_timing_paths -from $candidate -to [get_clocks $clock] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
      if {[get_name [get_property $path startpoint_clock]] ne "clk_fold"} {
        continue
      }
      lappend ends [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    if {![llength $ends]} {
      continue
    }
    set start [get_full_name [get_cells -of_objects $candidate]]
    incr starts
    foreach end [lsort -unique $ends] {
      puts $handle "$clock\t$start\t$end"
      incr pairs
    }
  }
  puts "$tag: $clock has $starts clk_fold start registers and $pairs start and capture pairs"
  if {$starts == 0} {
    give_up "no clk_fold path into $clock"
  }
}
close $handle
puts "$tag: wrote $output"
