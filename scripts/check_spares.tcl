# Spare cell check

source [file join $::env(FLOW_DIR) common setup.tcl]
source [file join [file dirname [info script]] spare_loops.tcl]

# Read the database, an .odb or a .def
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "no database $database"
}
set from_def [expr {[file extension $database] eq ".def"}]
if {$from_def} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set after_tree [expr {[info exists ::env(CHECK_SPARES_TREE)] && $::env(CHECK_SPARES_TREE)}]
puts "checking the spare cells of $database against $::env(FLOW_CONFIG)[expr {$after_tree ? ", after the clock tree" : ""}]"

# Record a result
set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  return [expr {min($x2, $ox2) > max($x1, $ox1) && min($y2, $oy2) > max($y1, $oy1)}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the first few examples of a fault
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])"
}

proc box_um {box} {
  return [join [lmap value $box {format %.2f [um $value]}] " "]
}

# Name the nets on the pins of a cell
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  return [join $pins " "]
}

# Find the driving pin of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Find the clocks of each control unit's registers
# A group beside a unit holds one flop for each of them, a grid group none.
read_sdc $::env(FLOW_SDC)
set unit_clocks [dict create]
set register_clocks [dict create]
foreach {unit unit_pattern count} $spare_units {
  dict set unit_clocks $unit {}
  foreach inst [$block getInsts] {
    if {[string match $unit_pattern [$inst getName]] && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      set clocks {}
      foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
        set name [get_name $clock]
        if {$name in $spare_clocks} {
          lappend clocks $name
          if {$name ni [dict get $unit_clocks $unit]} {
            dict lappend unit_clocks $unit $name
          }
        }
      }
      dict set register_clocks [$inst getName] $clocks
    }
  }
  puts "control unit $unit: registers on [join [lsort [dict get $unit_clocks $unit]] {, }]"
}

# Give the planned count of a type in a group
proc planned_count {group type} {
  global kind_count unit_clocks spare_units
  if {![string match flop_* $type]} {
    return [dict get $kind_count $type]
  }
  foreach {unit unit_pattern count} $spare_units {
    if {[regexp "^spare_${unit}_\\d+\$" $group]} {
      return [expr {[string range $type 5 end] in [dict get $unit_clocks $unit] ? 1 : 0}]
    }
  }
  return 0
}

# Sort the spares by group and type
# The plan's kinds, the tie cell and one flop per clock make the types.
set kinds {}
set kind_master [dict create]
set kind_count [dict create]
foreach {kind master count} $spare_gates {
  lappend kinds $kind
  dict set kind_master $kind $master
  dict set kind_count $kind $count
}
set flop_types [lmap clock $spare_clocks {string cat flop_ $clock}]
set types [concat tielo $kinds $flop_types]
foreach type [concat tielo $flop_types] {
  dict set kind_master $type [expr {$type eq "tielo" ? $spare_tie : $spare_flop}]
  dict set kind_count $type 1
}
set pattern "^spare_(.+)_(tielo|([join $kinds |])_(\\d+)|flop_([join $spare_clocks |]))\$"

set groups [dict create]
set spares {}
set unplanned {}
set wrong_master {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp $pattern $name -> region suffix kind index clock]} {
    lappend unplanned $name
    continue
  }
  set type [expr {$suffix eq "tielo" ? "tielo" : ($kind ne "" ? $kind : "flop_$clock")}]
  dict lappend groups spare_$region [list $type $inst]
  lappend spares [list spare_$region $type $inst]
  if {[[$inst getMaster] getName] ne [dict get $kind_master $type]} {
    lappend wrong_master "$name is [[$inst getMaster] getName]"
  }
}
puts "found [llength $spares] spare cells in [dict size $groups] groups"
result "planned spares" [expr {[llength $unplanned] == 0 && [llength $wrong_master] == 0}] \
  "[llength $spares] cells, [llength $unplanned] outside the plan[examples $unplanned], [llength $wrong_master] of another master[examples $wrong_master]"

# Take the core and the macro keep-outs as the spare stage does
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macro_boxes {}
set stage_keepouts {}
set margin [dbu [expr {$macro_halo + $spare_keepout}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend macro_boxes [list [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
    lappend stage_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Add the turn loops of the global placement that the spare stage saw
# Without them the grid points near the loops are unknown, and every grid
# group present is accepted.
set loops_known 1
if {[info exists ::env(CHECK_LOOPS)] && $::env(CHECK_LOOPS) ne ""} {
  set loops_file [open $::env(CHECK_LOOPS)]
  set pad [dbu $spare_keepout]
  foreach line [split [string trim [read $loops_file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [lindex $line 2] x1 y1 x2 y2
    lappend stage_keepouts [list [expr {$x1 - $pad}] [expr {$y1 - $pad}] [expr {$x2 + $pad}] [expr {$y2 + $pad}]]
    puts "turn loop of [lindex $line 0] at global placement: [lindex $line 1] cells"
  }
  close $loops_file
} elseif {$spare_loop_macros ne ""} {
  set loops_known 0
  puts "turn loops at global placement not given, so every grid group present is accepted"
}

proc admissible {x y keepouts} {
  global core_box
  if {![inside $core_box $x $y]} {
    return 0
  }
  foreach box $keepouts {
    if {[inside $box $x $y]} {
      return 0
    }
  }
  return 1
}

# Work out the planned groups
set expected {}
foreach {unit unit_pattern count} $spare_units {
  for {set index 0} {$index < $count} {incr index} {
    lappend expected spare_${unit}_$index
  }
}
set grid_allowed {}
set grid_planned 0
lassign $spare_grid columns rows
lassign $core_box cx1 cy1 cx2 cy2
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int($cx1 + ($column + 0.5) * ($cx2 - $cx1) / $columns)}]
    set y [expr {int($cy1 + ($row + 0.5) * ($cy2 - $cy1) / $rows)}]
    if {$loops_known && [admissible $x $y $stage_keepouts]} {
      lappend expected spare_grid_${row}_$column
      incr grid_planned
    } elseif {!$loops_known && [admissible $x $y [lrange $stage_keepouts 0 [llength $macro_boxes]-1]]} {
      lappend grid_allowed spare_grid_${row}_$column
    }
  }
}
if {$loops_known} {
  puts "grid of $columns by $rows: $grid_planned points planned, [expr {$columns * $rows - $grid_planned}] in keep-outs"
}
set missing_groups [lmap group $expected {expr {[dict exists $groups $group] ? [continue] : $group}}]
set extra_groups [lmap group [dict keys $groups] {expr {$group in $expected || $group in $grid_allowed ? [continue] : $group}}]
set planned [concat $expected [lmap group $grid_allowed {expr {[dict exists $groups $group] ? $group : [continue]}}]]
result "spare groups" [expr {[llength $missing_groups] == 0 && [llength $extra_groups] == 0}] \
  "[llength $planned] groups planned, missing: [expr {$missing_groups eq {} ? "none" : $missing_groups}], outside the plan: [expr {$extra_groups eq {} ? "none" : $extra_groups}]"

# Count the spares by group and type
set header [format "%-28s" group]
foreach type $types {
  append header [format " %*s" [expr {max(5, [string length $type])}] $type]
}
puts $header
set totals [dict create]
set short {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set counts [dict create]
  foreach entry [dict get $groups $group] {
    dict incr counts [lindex $entry 0]
  }
  set line [format "%-28s" $group]
  foreach type $types {
    set count [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    dict incr totals $type $count
    append line [format " %*d" [expr {max(5, [string length $type])}] $count]
    if {$count != [planned_count $group $type]} {
      lappend short "$group $type $count of [planned_count $group $type]"
    }
  }
  puts $line
}
set line [format "%-28s" total]
set expected_line [format "%-28s" "planned ([llength $planned] groups)"]
set short_totals {}
foreach type $types {
  set width [expr {max(5, [string length $type])}]
  set total [expr {[dict exists $totals $type] ? [dict get $totals $type] : 0}]
  set want 0
  foreach group $planned {
    incr want [planned_count $group $type]
  }
  append line [format " %*d" $width $total]
  append expected_line [format " %*d" $width $want]
  if {$total != $want} {
    lappend short_totals "$type $total of $want"
  }
}
puts $line
puts $expected_line
result "spare counts" [expr {[llength $short] == 0}] "[llength $short] group counts off the plan[examples $short]"
result "spare totals" [expr {[llength $short_totals] == 0}] \
  "[llength $types] types, off the plan: [expr {$short_totals eq {} ? "none" : [join $short_totals {, }]}]"

# Check each group's tie net and driver
set tie_nets [dict create]
set bad_ties {}
foreach group [dict keys $groups] {
  set net [$block findNet ${group}_tie]
  set tie [$block findInst ${group}_tielo]
  if {$net eq "NULL" || $tie eq "NULL"} {
    lappend bad_ties "$group has no tie net or tie cell"
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [[lindex $drivers 0] getInst] ne $tie || [$net getBTermCount] > 0} {
    lappend bad_ties "${group}_tie is not driven by ${group}_tielo alone"
    continue
  }
  dict set tie_nets [$net getName] $group
}

# Sort the gates and flops into tied and used
# A gate with an input off its tie net, or an output with a load, is used.
# A flop is used when its D leaves the tie nets.
set used {}
foreach entry $spares {
  lassign $entry group type inst
  if {$type eq "tielo"} {
    continue
  }
  set tie_name ${group}_tie
  set in_use 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[string match flop_* $type]} {
      if {$pin ne "D"} {
        continue
      }
      if {$net eq "NULL"} {
        lappend bad_ties "[$inst getName]/D is open"
      } elseif {![dict exists $tie_nets [$net getName]]} {
        set in_use 1
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend bad_ties "[$inst getName]/$pin is open"
      } elseif {[$net getName] ne $tie_name} {
        set in_use 1
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[$net getBTermCount] > 0 || [llength [$net getITerms]] > 1} {
        set in_use 1
      }
    }
  }
  if {$in_use} {
    lappend used $inst
    puts "used [$inst getName] [[$inst getMaster] getName] [pin_nets $inst]"
  }
}
result "spare ties" [expr {[llength $bad_ties] == 0}] \
  "[dict size $tie_nets] tie nets, [llength $bad_ties] faults[examples $bad_ties]"

# Compare the uses with those expected, a count or a list of names
set expected_uses [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : 0}]
set used_names [lsort [lmap inst $used {$inst getName}]]
if {[string is integer -strict $expected_uses]} {
  result "spare uses" [expr {[llength $used] == $expected_uses}] "[llength $used] used, $expected_uses expected"
} else {
  set unexpected [lmap name $used_names {expr {$name in $expected_uses ? [continue] : $name}}]
  set idle [lmap name $expected_uses {expr {$name in $used_names ? [continue] : $name}}]
  result "spare uses" [expr {[llength $unexpected] == 0 && [llength $idle] == 0}] \
    "[llength $used] used, [llength $expected_uses] expected, unexpected: [expr {$unexpected eq {} ? "none" : $unexpected}], still tied: [expr {$idle eq {} ? "none" : $idle}]"
}

# Gates and tie cells keep dont_touch, flops do not
# A DEF does not record dont_touch, so this part needs the .odb.
set touch_faults {}
if {$from_def} {
  lappend touch_faults "$database is a DEF, which does not record dont_touch"
}
foreach entry $spares {
  lassign $entry group type inst
  set flop [string match flop_* $type]
  if {!$from_def && [$inst isDoNotTouch] == $flop} {
    lappend touch_faults "[$inst getName] [expr {$flop ? "has" : "lacks"}] dont_touch"
  }
}
result "dont_touch" [expr {[llength $touch_faults] == 0}] "[llength $spares] cells, [llength $touch_faults] faults[examples $touch_faults]"

# Follow a net back through repeaters: returns the root net, the repeaters
# passed and the number of inverters among them
proc trace_back {net} {
  set repeaters 0
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getBTermCount] > 0} {
      break
    }
    set source [driver $net]
    if {$source eq "" || ![is_repeater [$source getInst]]} {
      break
    }
    set inst [$source getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    incr repeaters
    set net [$input getNet]
  }
  return [list $net $repeaters $inversions]
}

# Find the scan inputs and ports that a net reaches through repeaters
proc trace_forward {net} {
  set reached {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend reached [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [$inst getName]/SI
      } elseif {[is_repeater $inst]} {
        set out [$inst getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $reached
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

# Find each planned clock's source net from the constraints
set source_nets [dict create]
foreach clock $spare_clocks {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "clock $clock has [llength $sources] sources"
  }
  set name [get_full_name [lindex $sources 0]]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set split [string last / $name]
    set net [[[$block findInst [string range $name 0 $split-1]] findITerm [string range $name $split+1 end]] getNet]
  }
  dict set source_nets $clock [$net getName]
  puts "clock $clock starts on net [$net getName]"
}

# Check each spare flop's place on its scan chain and clock
set enable_faults {}
set input_faults {}
set output_faults {}
set clock_faults {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $spares {
  lassign $entry group type inst
  if {![string match flop_* $type]} {
    continue
  }
  set name [$inst getName]
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    lappend enable_faults "$name/SE is open"
  } else {
    lassign [trace_back $enable] root repeaters inversions
    if {$root ne $scan_enable || $inversions % 2 != 0} {
      lappend enable_faults "$name/SE comes from [$root getName] through $repeaters repeaters"
    }
  }

  set scan_input [[$inst findITerm SI] getNet]
  if {$scan_input eq "NULL"} {
    lappend input_faults "$name/SI is open"
  } else {
    set root [lindex [trace_back $scan_input] 0]
    set source [driver $root]
    set from_port [expr {[llength [lmap bterm [$root getBTerms] {expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]}}]] > 0}]
    set from_flop [expr {$source ne "" && [[$source getMTerm] getName] eq "QN" && [is_scan_flop [$source getInst]]
      && [$source getInst] ne $inst}]
    if {!$from_port && !$from_flop} {
      lappend input_faults "$name/SI comes from [$root getName]"
    }
  }

  set scan_output [[$inst findITerm QN] getNet]
  if {$scan_output eq "NULL"} {
    lappend output_faults "$name/QN is open"
  } else {
    set reached [lmap target [trace_forward $scan_output] {
      expr {[string match scan_out* $target] || ([string match */SI $target] && $target ne "$name/SI") ? $target : [continue]}
    }]
    if {[llength $reached] != 1} {
      lappend output_faults "$name/QN reaches [expr {$reached eq {} ? "no scan input or scan_out" : $reached}]"
    }
  }

  # Before the tree the flop hangs on the source net, after it on a tree buffer
  set clock [string range $type 5 end]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend clock_faults "$name/CLK is open"
    continue
  }
  lassign [trace_back $clock_net] root repeaters
  if {[$root getName] ne [dict get $source_nets $clock] || ($after_tree && $repeaters == 0)} {
    lappend clock_faults "$name/CLK on [$clock_net getName], root [$root getName] behind $repeaters repeaters"
  }
}
set flop_count [llength [lmap entry $spares {expr {[string match flop_* [lindex $entry 1]] ? 1 : [continue]}}]]
result "scan enable" [expr {[llength $enable_faults] == 0}] \
  "$flop_count spare flops, [llength $enable_faults] off scan_en[examples $enable_faults]"
result "scan input" [expr {[llength $input_faults] == 0}] \
  "$flop_count spare flops, [llength $input_faults] not fed by a scan flop or scan_in[examples $input_faults]"
result "scan output" [expr {[llength $output_faults] == 0}] \
  "$flop_count spare flops, [llength $output_faults] not feeding one scan flop or scan_out[examples $output_faults]"
result "spare clocks" [expr {[llength $clock_faults] == 0}] \
  "$flop_count spare flops, [llength $clock_faults] off their planned clock[expr {$after_tree ? " tree" : ""}][examples $clock_faults]"

# Keep the spares out of macro keep-outs and turn loops
set loops [turn_loops $block $spare_loop_macros]
foreach loop $loops {
  lassign $loop name count origins extents
  puts "turn loop of $name: $count cells within [box_um $extents] um"
}
set in_keepouts {}
set in_loops {}
foreach entry $spares {
  set inst [lindex $entry 2]
  set box [box_of $inst]
  foreach macro $macro_boxes {
    if {[overlaps $box [lindex $macro 1]]} {
      lappend in_keepouts "[$inst getName] by [lindex $macro 0]"
    }
  }
  foreach loop $loops {
    if {[overlaps $box [lindex $loop 3]]} {
      lappend in_loops "[$inst getName] in the loop of [lindex $loop 0]"
    }
  }
}
result "macro keep-outs" [expr {[llength $in_keepouts] == 0}] \
  "[llength $macro_boxes] macros with a $macro_halo um halo, [llength $in_keepouts] spares inside[examples $in_keepouts]"
result "turn loops" [expr {[llength $in_loops] == 0}] \
  "[llength $loops] loops, [llength $in_loops] spares inside[examples $in_loops]"

# Bound the reach from a control register to a spare
# A spare wired in by an ECO drives an unbuffered wire out and back, which
# its x1 drive must charge within a tenth of the period (Elmore delay).
# Take an x1 gate as a driver of about 2.5 kOhm
set driver_resistance 2.5
# Use the platform's signal wire values (kOhm/um, fF/um)
set wire_resistance 0.0323
set wire_capacitance 0.173
# Allow a tenth of the grade's period (ps)
set clock_period 750.0
set delay_share 0.10
set delay_budget [expr {$delay_share * $clock_period}]
set wire_term [expr {$wire_resistance * $wire_capacitance / 2}]
set driver_term [expr {$driver_resistance * $wire_capacitance}]
set round_trip [expr {(-$driver_term + sqrt($driver_term ** 2 + 4 * $wire_term * $delay_budget)) / (2 * $wire_term)}]
set reach [expr {$round_trip / 2}]
puts [format "reach bound %.1f um: a %.0f um round trip from %.1f kOhm takes %.1f ps" $reach $round_trip \
  $driver_resistance $delay_budget]

# Find the control registers
set registers {}
foreach {unit unit_pattern count} $spare_units {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $unit_pattern [$inst getName]] && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers [list $unit $inst {*}[centre $inst]]
      incr found
    }
  }
  puts "control unit $unit: $found registers"
}

# Measure the worst distance to the nearest unused spare of each type
# A spare flop serves the registers of its own clock, so only they count for it.
set far {}
foreach type [lrange $types 1 end] {
  set points {}
  foreach entry $spares {
    lassign $entry group spare_type inst
    if {$spare_type eq $type && $inst ni $used} {
      lappend points [centre $inst]
    }
  }
  set worst -1
  set worst_register ""
  foreach register $registers {
    lassign $register unit inst x y
    if {[string match flop_* $type] && [string range $type 5 end] ni [dict get $register_clocks [$inst getName]]} {
      continue
    }
    set nearest ""
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      set worst inf
      set worst_register [$inst getName]
      break
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register [$inst getName]
    }
  }
  set worst_um [expr {$worst eq "inf" ? "inf" : [format %.1f [um $worst]]}]
  puts [format "reach %-14s %8s um from %s" $type $worst_um $worst_register]
  if {$worst eq "inf" || [um $worst] > $reach} {
    lappend far "$type $worst_um um"
  }
}
result "spare reach" [expr {[llength $registers] > 0 && [llength $far] == 0}] \
  "[llength $registers] control registers, bound [format %.1f $reach] um, beyond it: [expr {$far eq {} ? "none" : [join $far {, }]}]"

if {$failures > 0} {
  puts "check_spares: $failures checks failed"
  exit 1
}
puts "check_spares: all checks passed"
exit 0
