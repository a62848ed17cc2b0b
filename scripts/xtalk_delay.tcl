# Crosstalk delay loss at one mode and corner

set signoff $::env(XTALK_SIGNOFF_DIR)
set mode $::env(XTALK_MODE)
set corner $::env(XTALK_CORNER)
set out $::env(XTALK_OUT)
set trace_count $::env(XTALK_TRACE)
set scan [expr {[info exists ::env(XTALK_SCAN)] && $::env(XTALK_SCAN)}]
set tag [expr {$scan ? "scan_en $mode/$corner" : "$mode/$corner"}]
set start [clock milliseconds]

# Stop the session on an input that it cannot use
proc fail {reason} {
  puts "FAIL xtalk-delay $::tag: $reason"
  exit 1
}

# Report progress with the time since the start
proc note {text} {
  puts "xtalk-delay $::tag: $text ([expr {([clock milliseconds] - $::start) / 1000.0}] s)"
}

# Refuse a file that is missing
proc require_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

# Read a list that a sign-off script sets, such as the libraries of its corner
proc signoff_list {script name} {
  require_file $script
  set stream [open $script]
  set text [read $stream]
  close $stream
  if {![regexp "set ::so::$name \\\[list (\[^\]\]*)\\\]" $text -> items]} {
    fail "$script sets no $name"
  }
  return [lmap item $items { string trim $item \" }]
}

# Check the sign-off folder
# Sign-off times every corner on the slow corner's SPEF, and so does this session.
set timing $signoff/timing/$mode/$corner
set spef $signoff/parasitics/SS.spef
if {![file readable $spef]} {
  fail "SPEF $spef is missing"
}
if {![file readable $timing/sta.tsv]} {
  fail "sign-off slacks $timing/sta.tsv are missing"
}
foreach path [list $timing/effective.sdc $signoff/layout/final.def] {
  require_file $path
}

# Pin the threads and load the router's hooks
file mkdir $out
set_thread_count $::env(XTALK_THREADS)
source $::env(FLOW_TOOL_HOOKS)

# Read the corner's libraries and the layout
# The layout comes from DEF and the LEF files that sign-off's export names, because the
# router does not read the database that OpenROAD wrote.
suppress_message STA 1212
foreach library [signoff_list $timing/sta.tcl libs] {
  require_file $library
  read_liberty $library
}
foreach lef [signoff_list $signoff/layout/export.tcl lefs] {
  require_file $lef
  read_lef $lef
}
read_def $signoff/layout/final.def
read_spef $spef
note "read [sta::network_leaf_instance_count] cells"

# Read the constraints as sign-off holds them
# Sign-off writes effective.sdc in nanoseconds and femtofarads, while the kit's first
# library counts picoseconds, so the units are set before it is read.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {![llength [all_clocks]]} {
  fail "the constraints make no clock"
}

# Find the worst slack at each end, in ns
proc end_slacks {side} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [get_full_name [$end pin]]
    dict set ::end_pins $pin [$end pin]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Format a time in ns
proc ns {value} {
  format %.6f $value
}

# Collect the latest arrival and slew at each sink of scan_en
proc scan_arrivals {crosstalk sinks} {
  set rows {}
  foreach sink $sinks {
    lassign $sink pin kind
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    lappend rows [list $crosstalk [get_full_name $pin] $kind [ns $arrival] [ns [get_property $pin slew_max]]]
  }
  return $rows
}

if {$scan} {
  # Free scan_en and launch it from the scan clock
  set port [get_ports -quiet scan_en]
  set clock [get_clocks -quiet clk_scan]
  if {![llength $port] || ![llength $clock]} {
    fail "no port scan_en or no clock clk_scan"
  }
  unset_case_analysis $port
  set_input_delay 0 -clock $clock $port
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] ne "X"} {
    fail "scan_en is still constant"
  }

  # Collect the sinks behind the buffers and inverters of scan_en
  set sinks {}
  set nets [list [get_nets -of_objects $port]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set view [sta::Instance_liberty_cell $cell]
      set master [get_property $cell ref_name]
      if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next] && ![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend nets $next
          }
        }
        continue
      }
      set name [get_property $pin lib_pin_name]
      if {[string match ICG* $master]} {
        set kind "clock gate $name"
      } elseif {[string match SDF* $master] && $name eq "SE"} {
        set kind "scan flop SE"
      } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set kind "block $name"
      } else {
        set kind "logic $master/$name"
      }
      lappend sinks [list $pin $kind]
    }
  }
  if {![llength $sinks]} {
    fail "scan_en reaches no sink"
  }
  note "scan_en reaches [llength $sinks] sinks through [dict size $seen] buffered nets"

  # Time the sinks with the crosstalk terms on and off
  coupling_aim 1
  set rows [scan_arrivals on $sinks]
  coupling_aim 0
  set rows [concat $rows [scan_arrivals off $sinks]]
  set stream [open $out/scan_en.tsv w]
  puts $stream [join {crosstalk sink kind arrival_ns slew_ns} \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
  set period [format %.4f [get_property $clock period]]
  set stream [open $out/scan_en.period w]
  puts $stream $period
  close $stream
  note "wrote $out/scan_en.tsv, clk_scan period $period ns"
  exit 0
}

# Read sign-off's worst slack at each end
set signoff_slacks {max {} min {}}
set stream [open $timing/sta.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - side - - value endpoint
  if {[llength $fields] < 7 || ![string is double -strict $value]} {
    fail "unparsed slack line in $timing/sta.tsv: $line"
  }
  if {![dict exists $signoff_slacks $side $endpoint] || $value < [dict get $signoff_slacks $side $endpoint]} {
    dict set signoff_slacks $side $endpoint $value
  }
}
close $stream
note "sign-off lists [dict size [dict get $signoff_slacks max]] setup and [dict size [dict get $signoff_slacks min]] hold ends"

# Time every end with the crosstalk terms on, then off
set end_pins {}
coupling_aim 1
set on [dict create max [end_slacks max] min [end_slacks min]]
note "timed with the crosstalk terms on"
coupling_aim 0
set off [dict create max [end_slacks max] min [end_slacks min]]
note "timed with the crosstalk terms off"

# Refuse an aim that changes no slack
set changed 0
foreach side {max min} {
  dict for {pin slack} [dict get $on $side] {
    if {[dict exists $off $side $pin] && abs($slack - [dict get $off $side $pin]) > 1e-6} {
      incr changed
    }
  }
}
if {!$changed} {
  fail "the crosstalk terms change no slack, so the aim does not reach the timing"
}
note "$changed ends change"

# Join with sign-off by end
# An end that only one side times is kept with dashes, so that the summary counts it.
set stream [open $out/${mode}_$corner.tsv w]
puts $stream [join {endpoint check signoff_slack_ns loss_ns slack_less_loss_ns slack_on_ns slack_off_ns} \t]
set ranked {max {} min {}}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set pins [lsort -unique [concat [dict keys [dict get $signoff_slacks $side]] [dict keys [dict get $on $side]] [dict keys [dict get $off $side]]]]
  set rows {}
  foreach pin $pins {
    set reference [expr {[dict exists $signoff_slacks $side $pin] ? [dict get $signoff_slacks $side $pin] : "-"}]
    set slack_on [expr {[dict exists $on $side $pin] ? [dict get $on $side $pin] : "-"}]
    set slack_off [expr {[dict exists $off $side $pin] ? [dict get $off $side $pin] : "-"}]
    if {"-" in [list $reference $slack_on $slack_off]} {
      lappend rows [list $pin $check $reference - - $slack_on $slack_off]
      continue
    }
    set loss [expr {$slack_off - $slack_on}]
    set less [expr {$reference - $loss}]
    lappend rows [list $pin $check $reference [ns $loss] [ns $less] [ns $slack_on] [ns $slack_off]]
    dict lappend ranked $side [list $pin $loss $less]
  }
  foreach row [lsort -real -index 4 [lsearch -all -inline -not -index 4 $rows -]] {
    puts $stream [join $row \t]
  }
  foreach row [lsearch -all -inline -index 4 $rows -] {
    puts $stream [join $row \t]
  }
}
close $stream
note "wrote $out/${mode}_$corner.tsv"

# Pick the ends to trace: the worst by slack less loss and the largest losses
set traced {max {} min {}}
foreach side {max min} {
  set ends [dict get $ranked $side]
  set picks [lmap end [lrange [lsort -real -index 2 $ends] 0 $trace_count-1] { lindex $end 0 }]
  lappend picks {*}[lmap end [lrange [lsort -real -decreasing -index 1 $ends] 0 $trace_count-1] { lindex $end 0 }]
  dict set traced $side [lsort -unique $picks]
}

# List the stages of a path: driver, net, delay from the driver's input to the next input
# The first stage starts at the launching pin, so it holds the wire alone.
proc path_stages {end} {
  set points [$end points]
  set stages {}
  for {set at 0} {$at < [llength $points] - 1} {incr at} {
    set point [lindex $points $at]
    set pin [$point pin]
    if {!([$pin is_top_level_port] && $at == 0) && [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set from [expr {$at > 0 ? [lindex $points $at-1] : $point}]
    set to [lindex $points $at+1]
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? [get_full_name $pin] : [get_full_name $net]}]
    lappend stages [list [get_full_name $pin] $net_name [expr {([$to arrival] - [$from arrival]) * 1e9}]]
  }
  return $stages
}

# Trace the picked ends with the crosstalk terms on, then again through the same pins with them off
coupling_aim 1
set paths {}
foreach side {max min} {
  foreach pin [dict get $traced $side] {
    set end [lindex [sta::find_timing_paths -path_delay $side -to [dict get $end_pins $pin]] 0]
    if {$end eq ""} {
      fail "no $side path to $pin with the crosstalk terms on"
    }
    set pins [lmap point [$end points] { $point pin }]
    dict set paths $side $pin [list $pins [path_stages $end] [expr {[$end data_arrival_time] * 1e9}] \
      [expr {[$end data_required_time] * 1e9}] [expr {[[lindex [$end points] 0] arrival] * 1e9}]]
  }
}
coupling_aim 0
set stages_out [open $out/${mode}_$corner.stages.tsv w]
puts $stages_out [join {check endpoint driver net delay_on_ns delay_off_ns} \t]
set paths_out [open $out/${mode}_$corner.paths.tsv w]
puts $paths_out [join {check endpoint startpoint start_on_ns start_off_ns arrival_on_ns arrival_off_ns required_on_ns required_off_ns} \t]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  dict for {pin path} [dict get $paths $side] {
    lassign $path pins stages arrival required launch
    set through [concat {*}[lmap point [lrange $pins 1 end-1] { list -through $point }]]
    set end [lindex [sta::find_timing_paths -path_delay $side -from [lindex $pins 0] {*}$through -to [lindex $pins end]] 0]
    if {$end eq ""} {
      fail "no $side path to $pin through the same pins with the crosstalk terms off"
    }
    set delays {}
    foreach stage [path_stages $end] {
      dict set delays [lindex $stage 0] [lindex $stage 2]
    }
    foreach stage $stages {
      lassign $stage driver net delay
      if {![dict exists $delays $driver]} {
        fail "stage $driver of the path to $pin is missing with the crosstalk terms off"
      }
      puts $stages_out [join [list $check $pin $driver $net [ns $delay] [ns [dict get $delays $driver]]] \t]
    }
    puts $paths_out [join [list $check $pin [get_full_name [lindex $pins 0]] [ns $launch] \
      [ns [expr {[[lindex [$end points] 0] arrival] * 1e9}]] [ns $arrival] [ns [expr {[$end data_arrival_time] * 1e9}]] \
      [ns $required] [ns [expr {[$end data_required_time] * 1e9}]]] \t]
  }
}
close $stages_out
close $paths_out
note "traced [llength [dict get $traced max]] setup and [llength [dict get $traced min]] hold ends"
