# Session setup from the clock tree on

set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_CONFIG)
source $::env(FLOW_ROUTE_SETTINGS)
source $::env(FLOW_TOOL_HOOKS)
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the timing views of the session's corners
# Repair times the slow and the fast corner together, every mode and corner
# a scene of its own. Reports and views load one corner, as sign-off does.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
set corner_libs [dict create]
foreach corner $corners {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $cell_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*]
      read_liberty $file
      dict lappend corner_libs $corner $file
    }
  }
  foreach file [dict get $macro_libs $corner] {
    read_liberty $file
    dict lappend corner_libs $corner $file
  }
}

# Make a scene for every mode and corner
# The scenes must stand before the constraints are read, because their port
# budgets measure the clock arrival in each scene.
set scenes {}
proc define_scenes {modes} {
  global corners corner_libs scenes
  foreach mode $modes {
    if {[lsearch -glob $scenes ${mode}_*] >= 0} {
      continue
    }
    use_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
      lappend scenes ${mode}_$corner
    }
  }
  use_mode [lindex $modes 0]
}

# Make a mode current for the commands that follow
proc use_mode {mode} {
  set_mode $mode
  set ::timing_mode $mode
}

# List the scenes of the current mode
proc mode_scenes {} {
  global scenes
  return [lsearch -all -inline -glob $scenes ${::timing_mode}_*]
}

# Load a stage
# A level may set noise_cures 0, which leaves out the router's own buffering of
# block inputs and wires over blocks against crosstalk, and then holds for
# every later step. A level may also set coupling_repairs 1: the stages that
# repair (stage_repairs) then time with the router's crosstalk terms, which
# the database keeps, and every other session ends them on loading, so that
# reports and views time as sign-off does.
proc load_stage {stage} {
  global results
  read_db $results/$stage.odb
  puts "loaded $results/$stage.odb"
  if {![info exists ::stage_repairs]} {
    plain_timing
  }
  if {[info exists ::noise_cures]} {
    set_noise_cures $::noise_cures
  }
}

# Save a stage
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "saved $results/$stage.odb and .def"
}

# Read the constraints with the tree built
# The constraints then take port budgets from the mean clock arrival at the
# registers, and sdc.tcl accepts that reference only once in a session.
proc read_timing {{modes func}} {
  global platform dont_use_cells
  set ::clock_tree_built 1
  define_scenes $modes
  foreach mode $modes {
    read_sdc -mode $mode [expr {$mode eq "shift" ? $::env(FLOW_SHIFT_SDC) : $::env(FLOW_SDC)}]
  }
  set ::timing_modes $modes
  use_mode [lindex $modes 0]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  if {[info exists ::stage_repairs] && [info exists ::coupling_repairs] && $::coupling_repairs} {
    crosstalk_repairs
  }
}

# Count the router's violations on the routed design
proc router_violations {} {
  with_output_to_variable text {detailed_route -check_only -verbose 1}
  set count ""
  foreach {line number} [regexp -all -inline {Number of violations = (\d+)} $text] {
    set count $number
  }
  if {$count eq ""} {
    error "the router reported no violation count"
  }
  return $count
}

# Report setup and hold by clock in every mode read
proc report_clocks_slack {tag} {
  global reports
  set first $::timing_mode
  foreach kind {setup hold limits} {
    close [open $reports/${tag}_$kind.rpt w]
  }
  foreach mode $::timing_modes {
    use_mode $mode
    set in_mode [mode_scenes]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set total 0.0
      set ends 0
      foreach path [find_timing_paths -scenes $in_mode -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr ends
      }
      # Read each slack at once, because the next search frees the paths.
      set path [lindex [find_timing_paths -scenes $in_mode -path_group $name -path_delay min -group_path_count 1] 0]
      set hold [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      set path [lindex [find_timing_paths -scenes $in_mode -path_group $name -path_delay max -group_path_count 1] 0]
      set setup [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts "$tag clock $name: setup WNS $setup ps, TNS [format %.1f $total] ps over $ends ends, hold WNS $hold ps"
    }
    report_checks -scenes $in_mode -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded >> $reports/${tag}_setup.rpt
    report_checks -scenes $in_mode -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded >> $reports/${tag}_hold.rpt
    report_check_types -scenes $in_mode -max_slew -max_capacitance -max_fanout -violators >> $reports/${tag}_limits.rpt
  }
  use_mode $first
}

# Report insertion and skew by clock and corner
# Registers alone count, as the constraints' mean arrival counts them: clock
# gates, dividers and macros are left out, and macro clock pins are listed
# apart. A crossing's skew is the capture register's arrival less the launch
# register's.
proc report_clocks_tree {tag} {
  global reports
  set file $reports/${tag}_clocks.rpt
  set stream [open $file w]
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times {}
      dict for {pin time} $pins {
        set pin_name [get_full_name $pin]
        set divider 0
        foreach pattern $::divider_flops {
          if {[string match $pattern [string map {\\ {}} $pin_name]]} {
            set divider 1
          }
        }
        if {$divider} {
          set line [format "%s tree: %s at %s: divider %s at %.1f ps" $tag $name $corner $pin_name $time]
          puts $line
          puts $stream $line
          continue
        }
        dict set arrivals $corner $pin_name $time
        lappend times $time
      }
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s tree: %s at %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $tag $name $corner [llength $times] $early $late $mean [expr {$late - $early}]]
      puts $line
      puts $stream $line
    }
  }

  # Report the clock pins of macros
  foreach block_inst [[ord::get_db_block] getInsts] {
    if {![[$block_inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$block_inst getName]] -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      foreach corner [mode_scenes] {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
        foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text] {
          set line "$tag tree: macro pin [get_full_name $pin] on $clock at $corner: $early to $late ps"
          puts $line
          puts $stream $line
        }
      }
    }
  }

  # Report the worst skew of each crossing
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} {
        continue
      }
      set paths [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set pairs {}
      foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property [get_property $path startpoint] is_port] || [get_property $end is_port]} {
          continue
        }
        lappend pairs [list [get_full_name [get_cells -of_objects $start]]/CLK [get_full_name [get_cells -of_objects $end]]/CLK]
      }
      foreach corner [dict keys $arrivals] {
        set worst 0.0
        set counted 0
        foreach pair $pairs {
          lassign $pair from to
          if {[dict exists $arrivals $corner $from] && [dict exists $arrivals $corner $to]} {
            set skew [expr {[dict get $arrivals $corner $to] - [dict get $arrivals $corner $from]}]
            if {abs($skew) > abs($worst)} {
              set worst $skew
            }
            incr counted
          }
        }
        if {$counted > 0} {
          set line [format "%s tree: crossing %s to %s at %s: %d register pairs, worst skew %.1f ps" \
            $tag [get_name $launch] [get_name $capture] $corner $counted $worst]
          puts $line
          puts $stream $line
        }
      }
    }
  }

  # Keep the timer's own reports beside them
  foreach corner [mode_scenes] {
    foreach clock [all_clocks] {
      with_output_to_variable latency {report_clock_latency -clock $clock -scenes $corner}
      with_output_to_variable skew {report_clock_skew -clock $clock -scenes $corner}
      puts $stream "== [get_name $clock] at $corner\n$latency\n$skew"
    }
  }
  close $stream
}

# Keep hold buffers off the turn loops
# Hold repair pads the merged word right at a bank's write-data pins, which
# puts the buffers on the read-merge-write loop itself. Holding those nets
# moves the padding onto the register legs ahead of the merge.
proc hold_turn_loops_apart {} {
  set count 0
  foreach macro [get_cells -quiet -filter "ref_name == fakeram_256x64" *] {
    foreach pin [get_pins [get_full_name $macro]/wd_in*] {
      set_dont_touch [get_nets -of_objects $pin]
      incr count
    }
  }
  puts "turn loops: $count write-data nets held"
}

# Repair hold with the delay cells freed
# The delay cells stay barred elsewhere, because they are slow. In hold
# repair one of them does the work of two or three small buffers.
proc repair_hold {} {
  global hold_cells hold_margin hold_buffer_percent dont_use_cells
  unset_dont_use $hold_cells
  repair_missed_hold $hold_margin $hold_buffer_percent
  set_dont_use $dont_use_cells
}
