# Floorplan and scan check

# Targets of each level
set targets {
  mfe_channel {
    utilization {54.0 58.0}
    aspect_max 1.3
    top_layer M6
    supply_pin_layer M6
    pin_layers {M3 M5}
    scan_chains 4
    halo 0.9
    pin_field 3.0
  }
  mfe_top {
    aspect {2.7 3.3}
    top_layer M7
    supply_pin_layer M7
    pin_layers {M3 M5 M7}
    scan_chains 8
    halo 0.9
    pin_field 3.0
    channel_gap_max 10.0
  }
}

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set target [dict get $targets $level]
puts "checking $def_file against the $level targets"

# Read the settings and the placed design
source $::env(CHECK_CONFIG)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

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

# Convert database units to microns
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Take the core from the die and the margins of the settings
set die [$block getDieArea]
lassign $core_space space_bottom space_top space_left space_right
set core [odb::Rect]
$core init [expr {[$die xMin] + [ord::microns_to_dbu $space_left]}] [expr {[$die yMin] + [ord::microns_to_dbu $space_bottom]}] \
  [expr {[$die xMax] - [ord::microns_to_dbu $space_right]}] [expr {[$die yMax] - [ord::microns_to_dbu $space_top]}]

# Sort the instances
set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      lappend flops $inst
    }
  }
}

# Utilization over the core, macros and taps included
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "[format %.1f $utilization]% of [format %.0f $core_area] um2, target $low to $high%"
}

# Die shape
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$height > 0 ? max($width, $height) / min($width, $height) : 0}]
if {[dict exists $target aspect_max]} {
  result aspect [expr {$ratio <= [dict get $target aspect_max]}] \
    "die [format %.2f $width] x [format %.2f $height] um, [format %.2f $ratio]:1, at most [dict get $target aspect_max]:1"
} else {
  lassign [dict get $target aspect] low high
  result aspect [expr {$ratio >= $low && $ratio <= $high}] \
    "die [format %.2f $width] x [format %.2f $height] um, [format %.2f $ratio]:1, target $low to $high:1"
}

# Macros inside the core, flush north or south, pins facing their logic
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set core_middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set by_x {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend by_x [list [um [$box xMin]] $inst]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result "macro [$inst getName] inside core" $inside "at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
}
set by_x [lsort -real -index 0 $by_x]
if {$level eq "mfe_channel"} {
  set banks [lmap entry $by_x {lindex $entry 1}]
  set orients [lmap inst $banks {$inst getOrient}]
  result "bank count" [expr {[llength $banks] == 4}] "[llength $banks] banks"
  result "bank orientation" [expr {$orients eq {MY R0 MY R0}}] \
    "west to east $orients, pairs MY R0 face their merge channels"
  # Banks may stand up to one M4 track pitch below the edge, which keeps
  # their pins on the tracks.
  set flush 1
  foreach inst $banks {
    if {[um [[$inst getBBox] yMax]] > $core_top || $core_top - [um [[$inst getBBox] yMax]] > 0.048} {
      set flush 0
    }
  }
  result "banks flush north" $flush "core top at $core_top um"
} else {
  set channels {}
  set srams {}
  foreach entry $by_x {
    set inst [lindex $entry 1]
    if {[[$inst getMaster] getName] eq "mfe_channel"} {
      lappend channels $inst
    } else {
      lappend srams $inst
    }
  }
  result "channel count" [expr {[llength $channels] == 4}] "[llength $channels] channels"
  set widest 0.0
  set flush 1
  for {set index 0} {$index < [llength $channels]} {incr index} {
    set box [[lindex $channels $index] getBBox]
    if {abs([um [$box yMax]] - $core_top) > 0.01 || [[lindex $channels $index] getOrient] ne "R0"} {
      set flush 0
    }
    if {$index > 0} {
      set gap [expr {[um [$box xMin]] - [um [[[lindex $channels [expr {$index - 1}]] getBBox] xMax]]}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  result "channels flush north in R0" $flush "core top at $core_top um"
  result "channel gaps" [expr {$widest <= [dict get $target channel_gap_max]}] \
    "widest [format %.2f $widest] um, at most [dict get $target channel_gap_max] um"
  set placed {}
  foreach inst $srams {
    set box [$inst getBBox]
    set side [expr {[um [$box xMax]] <= $core_middle ? "west" : ([um [$box xMin]] >= $core_middle ? "east" : "middle")}]
    lappend placed "[$inst getName] $side [$inst getOrient]"
    if {[string match *sram_0* [$inst getName]]} {
      result "SRAM 0 west of the middle in R0" [expr {$side eq "west" && [$inst getOrient] eq "R0"}] "$side [$inst getOrient]"
    } elseif {[string match *sram_1* [$inst getName]]} {
      result "SRAM 1 east of the middle in MY" [expr {$side eq "east" && [$inst getOrient] eq "MY"}] "$side [$inst getOrient]"
    }
  }
  result "SRAM count" [expr {[llength $srams] == 2}] [join $placed ", "]
}

# Keep-outs around macros and over the pin field
set halo [dict get $target halo]
set pin_field [dict get $target pin_field]
set in_halo 0
set in_field 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] < [um [$die yMin]] + $pin_field} {
    incr in_field
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[um [$box xMax]] > [um [$macro_box xMin]] - $halo && [um [$box xMin]] < [um [$macro_box xMax]] + $halo
        && [um [$box yMax]] > [um [$macro_box yMin]] - $halo && [um [$box yMin]] < [um [$macro_box yMax]] + $halo} {
      incr in_halo
      break
    }
  }
}
result "macro halos" [expr {$in_halo == 0}] "$in_halo cells within $halo um of a macro"
result "pin field" [expr {$in_field == 0}] "$in_field cells within $pin_field um of the south edge"

# Signal pins on the south edge on the allowed layers, clock at the middle
set off_side {}
set off_layer {}
set die_middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set clock_x ""
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne [dict get $target supply_pin_layer]} {
          lappend off_layer "[$bterm getName] on $layer"
        }
        continue
      }
      if {[$box yMin] != [$die yMin]} {
        lappend off_side [$bterm getName]
      }
      if {$layer ni [dict get $target pin_layers]} {
        lappend off_layer "[$bterm getName] on $layer"
      }
      if {[$bterm getName] eq "clk_fold"} {
        set clock_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      }
    }
  }
}
result "pins on the south edge" [expr {[llength $off_side] == 0}] \
  "[llength $off_side] elsewhere [lrange $off_side 0 4]"
result "pin layers" [expr {[llength $off_layer] == 0}] \
  "[llength $off_layer] off their layers [lrange $off_layer 0 4]"
result "clock pin at the middle" [expr {$clock_x ne "" && abs($clock_x - $die_middle) <= 1.0}] \
  "clk_fold at $clock_x um, middle at $die_middle um"

# Pins in the order of the pin order file
set order_file [open $pin_order_file]
set previous -1
set out_of_order {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "span"} {
    continue
  }
  set names [list $line]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus high low]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend out_of_order "$name missing"
      continue
    }
    set x [um [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
    if {$x < $previous} {
      lappend out_of_order $name
    }
    set previous $x
  }
}
close $order_file
result "pin order" [expr {[llength $out_of_order] == 0}] \
  "[llength $out_of_order] out of order [lrange $out_of_order 0 4]"

# Routing layers of the settings
proc layer_number {name} {
  return [string range $name 1 end]
}
set top_target [layer_number [dict get $target top_layer]]
lassign [split $signal_layers -] low_layer high_layer
lassign [split $clock_layers -] clock_low clock_high
result "routing layers" [expr {[layer_number $high_layer] <= $top_target && [layer_number $clock_high] <= $top_target}] \
  "signal $signal_layers, clock $clock_layers, top [dict get $target top_layer]"
set strap_top 0
foreach {layer width pitch offset} $pdn_straps {
  set strap_top [expr {max($strap_top, [layer_number $layer])}]
}
result "supply straps" [expr {$strap_top <= $top_target && $pdn_pin_layers eq [list [dict get $target supply_pin_layer]]}] \
  "straps up to M$strap_top, supply pins on $pdn_pin_layers"

# Find the scan inputs and ports that a net reaches through buffers
# Repairs put buffers and inverters on scan nets, so the search passes them.
proc scan_loads {net} {
  set inputs {}
  set ports {}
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
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

# Trace the scan chains from their inputs
set on_chain [dict create]
set chains_found 0
set broken {}
for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken "no net on scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set reached_out 0
  while {$net ne "NULL"} {
    lassign [scan_loads $net] inputs ports
    if {"scan_out\[$chain\]" in $ports} {
      set reached_out 1
    }
    set net "NULL"
    if {[llength $inputs] > 1} {
      lappend broken "chain $chain forks after $length flops"
    } elseif {[llength $inputs] == 1} {
      set inst [[lindex $inputs 0] getInst]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend broken "chain $chain meets [$inst getName] twice"
      } else {
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
      }
    }
  }
  if {$length > 0 && $reached_out} {
    incr chains_found
  } else {
    lappend broken "chain $chain: $length flops, reaches scan_out\[$chain\]: $reached_out"
  }
}
result "scan chains" [expr {$chains_found == [dict get $target scan_chains] && $scan_chains == [dict get $target scan_chains]}] \
  "$chains_found of [dict get $target scan_chains] chains whole, $scan_chains in the settings [join $broken {, }]"
set missing [expr {[llength $flops] - [dict size $on_chain]}]
result "flops on chains" [expr {[llength $flops] > 0 && $missing == 0}] \
  "[dict size $on_chain] of [llength $flops] flops"
set plain 0
foreach inst $flops {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
result "scan flops" [expr {$plain == 0}] "$plain flops without scan"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
