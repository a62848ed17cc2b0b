# Spare cells

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist_query.tcl]
load_stage 4_global_place
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# Collect the macros' keep-outs
set keepouts {}
set margin [um [expr {$macro_halo + $spare_keepout}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
puts "spares: [llength $keepouts] macro keep-outs"

# Keep out of each turn loop's cone
foreach loop [turn_loops $block $spare_loop_macros] {
  lassign $loop name count origins
  set pad [um $spare_keepout]
  lassign $origins x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $pad}] [expr {$y1 - $pad}] [expr {$x2 + $pad}] [expr {$y2 + $pad}]]
  puts "spares: turn loop of $name, $count cells, kept out of [format {%.1f %.1f %.1f %.1f} \
    {*}[lmap v [lindex $keepouts end] {ord::dbu_to_microns $v}]] um"
}

proc admissible {x y} {
  global keepouts core_box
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

# Find the middle of each cell of a set of registers
# The box of the registers is cut into columns and rows of equal size, and a
# cell's place is the middle of its registers. An empty cell takes the middle
# of its column's registers, or its own centre.
proc median_place {registers} {
  set xs [lsort -integer [lmap entry $registers {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $registers {lindex $entry 2}]]
  set middle [expr {[llength $registers] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc cell_middles {registers columns rows} {
  set xs [lsort -integer [lmap entry $registers {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $registers {lindex $entry 2}]]
  set x1 [lindex $xs 0]
  set y1 [lindex $ys 0]
  set width [expr {double([lindex $xs end] - $x1 + 1) / $columns}]
  set height [expr {double([lindex $ys end] - $y1 + 1) / $rows}]
  set places {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lmap entry $registers {expr {int(([lindex $entry 1] - $x1) / $width) == $column ? $entry : [continue]}}]
    for {set row 0} {$row < $rows} {incr row} {
      set cell [lmap entry $slice {expr {int(([lindex $entry 2] - $y1) / $height) == $row ? $entry : [continue]}}]
      if {[llength $cell] > 0} {
        lappend places [median_place $cell]
      } elseif {[llength $slice] > 0} {
        lappend places [median_place $slice]
      } else {
        lappend places [list [expr {int($x1 + ($column + 0.5) * $width)}] [expr {int($y1 + ($row + 0.5) * $height)}]]
      }
    }
  }
  return $places
}

# Find each control unit's registers and their clocks
set group_places {}
set flop_places [dict create]
set clock_nets [dict create]
foreach {unit pattern groups} $spare_units {
  set registers {}
  set unit_clocks {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] \
        && [$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      set clocks {}
      foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
        set name [get_name $clock]
        if {$name in $spare_clocks} {
          lappend clocks $name
          dict lappend clock_nets $name [clock_source $inst]
          if {$name ni $unit_clocks} {
            lappend unit_clocks $name
          }
        }
      }
      lappend registers [list $inst $x $y $clocks]
    }
  }
  if {[llength $registers] < $groups} {
    error "control unit $unit ($pattern) has [llength $registers] registers for $groups spare groups"
  }

  # Place a group at the middle of each cell of the unit's registers
  # Each of its flops goes to the middle of the registers on the flop's clock
  # in a cell of that clock's own registers, so that it lies among that
  # clock's leaves.
  set rows [expr {[info exists spare_unit_rows] && [dict exists $spare_unit_rows $unit] ? [dict get $spare_unit_rows $unit] : 1}]
  set columns [expr {$groups / $rows}]
  set index 0
  foreach place [cell_middles $registers $columns $rows] {
    lappend group_places [list ${unit}_$index {*}$place [lsort $unit_clocks]]
    incr index
  }
  foreach clock $unit_clocks {
    set index 0
    set clocked [lmap entry $registers {expr {$clock in [lindex $entry 3] ? $entry : [continue]}}]
    foreach place [cell_middles $clocked $columns $rows] {
      dict set flop_places "${unit}_$index $clock" $place
      incr index
    }
  }
  puts "spares: $unit, [llength $registers] registers on [join [lsort $unit_clocks] {, }], $columns by $rows groups"
}

# Take each clock's source net from the control units' registers
foreach clock $spare_clocks {
  if {![dict exists $clock_nets $clock]} {
    error "no control register is clocked by $clock"
  }
  set counts [dict create]
  foreach net [dict get $clock_nets $clock] {
    dict incr counts $net
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict set clock_nets $clock [$block findNet $best]
  puts "spares: flops on $clock hang on net $best"
}

# Lay a regular grid over the core, leaving out the keep-outs
# The grid's groups hold gates only. Flops there would hang far from their
# clock's registers and stretch its tree: with a flop of each clock on every
# point, the top's clk_fold tree grew by 60 ps and hold repair took 4,974
# buffers.
lassign $spare_grid columns rows
lassign $core_box cx1 cy1 cx2 cy2
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int($cx1 + ($column + 0.5) * ($cx2 - $cx1) / $columns)}]
    set y [expr {int($cy1 + ($row + 0.5) * ($cy2 - $cy1) / $rows)}]
    if {[admissible $x $y]} {
      lappend group_places [list grid_${row}_$column $x $y {}]
    } else {
      incr dropped
    }
  }
}
puts "spares: grid of $columns by $rows, $dropped points in keep-outs left out"

# Move a place out of a keep-out to the nearest free point
proc free_place {name x y} {
  set step [um 1.0]
  if {[admissible $x $y]} {
    return [list $x $y]
  }
  for {set radius 1} {$radius < 60} {incr radius} {
    foreach {dx dy} [list $radius 0 -$radius 0 0 $radius 0 -$radius $radius $radius -$radius -$radius $radius -$radius -$radius $radius] {
      set nx [expr {$x + $dx * $step}]
      set ny [expr {$y + $dy * $step}]
      if {[admissible $nx $ny]} {
        return [list $nx $ny]
      }
    }
  }
  error "no free place for spare $name"
}
set placed_groups {}
foreach entry $group_places {
  lassign $entry name x y clocks
  lappend placed_groups [list $name {*}[free_place $name $x $y] $clocks]
}

# Create each group: gates and flops tied low, outputs free
# The gates keep dont_touch, so that repair neither removes nor resizes them.
# The flops stay free for the tree builder, and the scan stitch puts them on
# the chains of their clock.
set row_height [um $row_height]
set total 0
foreach entry $placed_groups {
  lassign $entry name x y clocks
  set group spare_$name
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${group}_tielo]
  set tie_net [odb::dbNet_create $block ${group}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  foreach clock $clocks {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${group}_flop_$clock]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    lassign [free_place [$flop getName] {*}[dict get $flop_places "$name $clock"]] flop_x flop_y
    $flop setLocation $flop_x $flop_y
    $flop setPlacementStatus PLACED
    incr total
  }

  # Stack the group's gates in two rows around its point
  set offset 0
  set half [expr {([llength $cells] + 1) / 2}]
  set index 0
  foreach inst $cells {
    if {$index == $half} {
      set offset 0
    }
    set cell_y [expr {$y + ($index < $half ? 0 : $row_height)}]
    $inst setLocation [expr {$x + $offset}] $cell_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    incr index
  }
  $tie_net setDoNotTouch 1
  incr total [llength $cells]
  puts "spare group $group at [format {%.2f %.2f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] um, [llength $cells] gates and ties, flops on [expr {$clocks eq {} ? "no clock" : [join $clocks {, }]}]"
}
global_connect
puts "spares: [llength $placed_groups] groups, $total cells"

save_stage 4_spares
