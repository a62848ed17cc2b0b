# Power estimate of a layout stage

package require json
package require json::write

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "estimate input: $variable is not set"
  }
  return $::env($variable)
}

proc need_files {variable} {
  set paths [need $variable]
  foreach path $paths {
    if {![file isfile $path]} {
      fail "estimate input: $path is missing"
    }
  }
  return $paths
}

proc optional {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc plain_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# Run report_power into a file and read its JSON back
# The report escapes the brackets of bus names, which JSON does not allow, so they are unescaped first.
proc power_report {path args} {
  report_power {*}$args -format json -digits 6 > $path
  set channel [open $path]
  set text [string map {\\[ [ \\] ]} [read $channel]]
  close $channel
  return [json::json2dict $text]
}

proc milliwatts {watts} {
  return [expr {round($watts * 1e7) / 1e4}]
}

# Check the inputs
set platform [need PLATFORM_DIR]
set def [need_files ESTIMATE_DEF]
set sdc [need_files ESTIMATE_SDC]
set activity_path [need_files ESTIMATE_ACTIVITY]
set macro_lefs [need_files ESTIMATE_MACRO_LEFS]
set macro_libs [need_files ESTIMATE_MACRO_LIBS]
set json_path [need ESTIMATE_JSON]
set default_density [optional ESTIMATE_DEFAULT_DENSITY 0.1]
set default_duty [optional ESTIMATE_DEFAULT_DUTY 0.5]
set stated_mw [dict create]
foreach item [optional ESTIMATE_MACRO_MW ""] {
  if {![regexp {^(\w+)=(.+)$} $item -> master figure] || ![string is double -strict $figure] || $figure <= 0} {
    fail "estimate input: macro power '$item' is not MASTER=MILLIWATTS above zero"
  }
  dict set stated_mw $master $figure
}
set_thread_count [optional ESTIMATE_THREADS 2]

# Parse the earlier activities
# Each line sets one pin in transitions per second and duty. A closing foreach block, which applies
# the array in the run that wrote the file, is skipped only when nothing follows it.
set activity_channel [open $activity_path]
set activity_lines [split [read $activity_channel] \n]
close $activity_channel
set activities [dict create]
set skipped_block 0
set line_count [llength $activity_lines]
for {set index 0} {$index < $line_count} {incr index} {
  set line [lindex $activity_lines $index]
  if {[string trim $line] eq ""} continue
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]
      && [string is double -strict $density] && [string is double -strict $duty]
      && $density >= 0 && $duty >= 0 && $duty <= 1} {
    dict set activities [subst -nocommands -novariables $quoted] [list $density $duty]
    continue
  }
  if {[string match "foreach *" $line]} {
    set block $line
    set last $index
    while {![info complete $block] && $last + 1 < $line_count} {
      incr last
      append block \n [lindex $activity_lines $last]
    }
    set rest [string trim [join [lrange $activity_lines [expr {$last + 1}] end] \n]]
    if {[info complete $block] && $rest eq ""} {
      set skipped_block [expr {$last - $index + 1}]
      break
    }
  }
  fail "estimate input: unparsed line [expr {$index + 1}] of $activity_path: [string range $line 0 120]"
}
if {[dict size $activities] == 0} {
  fail "estimate input: $activity_path sets no pin activity"
}
puts "estimate: read [dict size $activities] pin activities from $activity_path"
if {$skipped_block} {
  puts "estimate: skipped the closing block of $skipped_block lines, which applied them in their own run"
}

try {
  # Read the kit at the typical corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set macro_masters {}
  foreach lef $macro_lefs {
    read_lef $lef
    set lef_channel [open $lef]
    foreach {-> master} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read $lef_channel]] {
      lappend macro_masters $master
    }
    close $lef_channel
  }
  set cell_libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]]
  if {[llength $cell_libs] != 15} {
    fail "estimate input: found [llength $cell_libs] typical cell libraries in $platform/lib/NLDM where 15 were expected"
  }
  suppress_message STA 1212
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
  }

  # Read the stage and its constraints
  read_def $def
  set design [[ord::get_db_block] getName]
  set stage [file rootname [file tail $def]]
  if {![regexp {^(\d+)_} $stage -> stage_number]} {
    fail "estimate input: $def is not named after a numbered stage"
  }
  set ::clock_tree_built [expr {$stage_number >= 7}]
  read_sdc $sdc
  source $platform/setRC.tcl
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  puts "estimate: $design at $stage, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

  # Estimate the wires
  # No stage of the layout leaves route guides beside its DEF, so every stage takes the placement estimate.
  estimate_parasitics -placement
  set parasitics placement

  # Index the connected signal pins and the input ports
  set design_pins [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    dict set design_pins [plain_name $pin] $pin
  }
  set input_ports [dict create]
  set port_names [dict create]
  foreach port [get_ports *] {
    dict set port_names [plain_name $port] 1
    if {[get_property $port direction] ne "input"} continue
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    dict set input_ports [plain_name $port] $port
  }

  # Set the earlier activities by name
  set matched_pins 0
  dict for {name pin} $design_pins {
    if {[dict exists $activities $name]} {
      lassign [dict get $activities $name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr matched_pins
    }
  }
  set matched_ports 0
  dict for {name port} $input_ports {
    if {[dict exists $activities $name]} {
      lassign [dict get $activities $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      incr matched_ports
    }
  }
  if {$matched_pins + $matched_ports == 0} {
    fail "estimate input: no pin of $def has a name in $activity_path"
  }
  set unmatched {}
  dict for {name value} $activities {
    if {![dict exists $design_pins $name] && ![dict exists $port_names $name]} {
      lappend unmatched $name
    }
  }

  # Gate the SRAM clocks
  # The timer gives every pin of a clock the full clock rate and ignores a set activity there. So the
  # clock stops at each SRAM clock gate output, and the gate output and the macro clock pin take the
  # clock rate scaled by the duty of the macro's ce_in in the earlier run, a stand-in for the new
  # gate enable.
  set stand_ins {}
  dict for {name pin} $design_pins {
    if {![string match "*.u_clock_gate.u_cell.GCLK" $name]} continue
    set gate [string range $name 0 end-5]
    set macro "[string range $gate 0 end-[string length u_clock_gate.u_cell]]u_macro"
    if {![dict exists $design_pins $macro.clk]} continue
    if {[[dict get $design_pins $macro.clk] net] ne [$pin net]} {
      fail "estimate input: clock gate $gate does not drive the clock pin of the SRAM $macro beside it"
    }
    if {![dict exists $activities $macro.ce_in]} {
      fail "estimate input: $activity_path has no activity for $macro.ce_in, the stand-in for the enable of $gate"
    }
    set periods {}
    foreach clock [get_property [dict get $design_pins $gate.CLK] clocks] {
      lappend periods [get_property $clock period]
    }
    if {$periods eq ""} {
      fail "estimate input: no clock reaches $gate.CLK"
    }
    set enable_duty [lindex [dict get $activities $macro.ce_in] 1]
    set density [expr {2.0 / [tcl::mathfunc::min {*}$periods] * $enable_duty}]
    set duty [expr {0.5 * $enable_duty}]
    set_sense -type clock -stop_propagation $pin
    set_power_activity -pins [list $pin [dict get $design_pins $macro.clk]] -density $density -duty $duty
    lappend stand_ins [list $macro $enable_duty $density $duty]
    puts [format "estimate: stand-in: %s clk at %.4g transitions/ns, duty %.4f, from the duty %.4f of its ce_in in the earlier run" \
      $macro $density $duty $enable_duty]
  }

  # Default the rest
  set_power_activity -input -density $default_density -duty $default_duty
  puts "estimate: other input ports at $default_density transitions/ns and duty $default_duty, other pins propagated from their fan-in"

  # Count the pins by where their activity came from
  # The timer leaves the nets that macro outputs drive without activity, even where one is set,
  # because it propagates none through a macro's clocked arcs. Their switching power and the
  # internal power of their loads are left out.
  set counts [dict create matched 0 stand-in 0 clock 0 defaulted 0 none 0]
  set examples [dict create]
  set stand_in_pins {}
  foreach stand_in $stand_ins {
    set macro [lindex $stand_in 0]
    lappend stand_in_pins $macro.clk "[string range $macro 0 end-7]u_clock_gate.u_cell.GCLK"
  }
  dict for {name pin} $design_pins {
    set origin [lindex [get_property $pin activity] 2]
    if {$name in $stand_in_pins} {
      set kind stand-in
    } elseif {$origin eq "user"} {
      set kind matched
    } elseif {$origin eq "clock"} {
      set kind clock
    } elseif {$origin eq "unknown"} {
      set kind none
    } else {
      set kind defaulted
    }
    dict incr counts $kind
    if {![dict exists $examples $kind] || [llength [dict get $examples $kind]] < 3} {
      dict lappend examples $kind $name
    }
  }
  puts [format "estimate: pins: %d matched, %d defaulted, %d clock, %d SRAM clock stand-ins, %d without activity, of %d" \
    [dict get $counts matched] [dict get $counts defaulted] [dict get $counts clock] [dict get $counts stand-in] \
    [dict get $counts none] [dict size $design_pins]]
  puts "estimate: input ports: $matched_ports matched, [expr {[dict size $input_ports] - $matched_ports}] defaulted"
  puts "estimate: unmatched: [llength $unmatched] names of the activity file are not in the design"
  foreach {kind label} {defaulted defaulted none "without activity"} {
    if {[dict exists $examples $kind]} {
      puts "estimate: $label, for example: [dict get $examples $kind]"
    }
  }
  if {$unmatched ne ""} {
    puts "estimate: unmatched, for example: [lrange $unmatched 0 2]"
  }

  # Report power by group
  report_power
  set groups [power_report [file rootname $json_path].groups.json]

  # Add the stated macro power
  set macro_rows {}
  set stated_total 0.0
  foreach master [lsort -unique $macro_masters] {
    set instances [get_cells -quiet -hierarchical * -filter "ref_name == $master"]
    set count [llength $instances]
    if {$count == 0} {
      if {[dict exists $stated_mw $master]} {
        fail "estimate input: $master has a stated power but no instance in $def"
      }
      continue
    }
    set liberty 0.0
    foreach row [power_report [file rootname $json_path].$master.json -instances $instances] {
      set liberty [expr {$liberty + [dict get $row total]}]
    }
    set each 0.0
    if {[dict exists $stated_mw $master]} {
      set each [dict get $stated_mw $master]
    }
    if {$liberty <= 0 && $each <= 0} {
      fail "estimate input: $master ($count instances) has no power in its Liberty and none was stated"
    }
    set stated_total [expr {$stated_total + $count * $each / 1e3}]
    lappend macro_rows [list $master $count [milliwatts $liberty] $each]
  }
  foreach master [dict keys $stated_mw] {
    if {$master ni $macro_masters} {
      fail "estimate input: $master has a stated power but is no macro of the libraries read"
    }
  }
} on error {message} {
  fail "estimate: $message"
}

# Print the estimate
set figures [dict create]
foreach part {internal switching leakage} {
  dict set figures $part [milliwatts [dict get $groups Total $part]]
}
foreach {group key} {clock Clock sequential Sequential combinational Combinational macro Macro pad Pad} {
  set watts [dict get $groups $key total]
  if {$group eq "macro"} {
    set watts [expr {$watts + $stated_total}]
  }
  dict set figures $group [milliwatts $watts]
}
dict set figures stated_macro [milliwatts $stated_total]
dict set figures total [milliwatts [expr {[dict get $groups Total total] + $stated_total}]]
puts "estimate: macros (master, instances, Liberty mW of all, stated mW each):"
foreach row $macro_rows {
  puts [format "  %-20s %3d %10.4f %8.4f" {*}$row]
}
puts "estimate: power ESTIMATE of $design at $stage in mW, parasitics from $parasitics, activities from an earlier run"
foreach key {internal switching leakage stated_macro clock sequential combinational macro pad total} {
  if {$key eq "pad" && [dict get $figures pad] == 0} continue
  puts [format "  %-14s %10.4f" $key [dict get $figures $key]]
}

# Write the summary
set stand_in_objects {}
foreach stand_in $stand_ins {
  lassign $stand_in macro enable_duty density duty
  lappend stand_in_objects [json::write object macro [json::write string $macro] ce_in_duty $enable_duty \
    density_per_ns [format %.6g $density] duty [format %.6g $duty]]
}
set macro_objects {}
foreach row $macro_rows {
  lassign $row master count liberty each
  lappend macro_objects [json::write object master [json::write string $master] instances $count \
    liberty_mw $liberty stated_mw_each $each]
}
set figure_pairs {}
dict for {key value} $figures {
  lappend figure_pairs $key $value
}
set summary [json::write object \
  kind [json::write string estimate] \
  design [json::write string $design] \
  stage [json::write string $stage] \
  def [json::write string $def] \
  activity [json::write string $activity_path] \
  parasitics [json::write string $parasitics] \
  default_activity [json::write object density_per_ns $default_density duty $default_duty] \
  pins [json::write object matched [dict get $counts matched] defaulted [dict get $counts defaulted] \
    clock [dict get $counts clock] stand_in [dict get $counts stand-in] without_activity [dict get $counts none] \
    total [dict size $design_pins] unmatched [llength $unmatched] input_ports_matched $matched_ports \
    input_ports_defaulted [expr {[dict size $input_ports] - $matched_ports}]] \
  stand_ins [json::write array {*}$stand_in_objects] \
  macros [json::write array {*}$macro_objects] \
  estimate_mw [json::write object {*}$figure_pairs]]
set json_channel [open $json_path w]
puts $json_channel $summary
close $json_channel
puts "estimate: wrote $json_path"
