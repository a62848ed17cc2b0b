# Clock keep-out for a metal-only ECO's routing
#
# Temporary routing obstructions beside the clock nets' wires keep the ECO's
# new wires, and the wires that the router moves to make way for them, from
# coming nearer to a clock than they were. They lie on the free stretches of
# the tracks within a distance of each clock wire: on the wire's own layer, and
# on the layers above and below it for clock wires from a given layer up. Every
# shape already in the layout keeps its place and its spacing, so the
# obstructions mark no violation; they go again before the database is written.

# Boxes of a wire: {layer x0 y0 x1 y1} for each segment, patch and via layer
proc keepout_wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend boxes [list [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
          [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
      }
    } else {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Boxes of a power net's special wires, vias included
proc keepout_swire_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {$via eq "NULL"} {
          continue
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } else {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

# Do two boxes {x0 y0 x1 y1} overlap
proc keepout_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Subtract intervals from one interval: {lo hi} less {{lo hi} ...}, sorted
proc keepout_subtract {span cuts} {
  set pieces [list $span]
  foreach cut $cuts {
    lassign $cut clo chi
    set next {}
    foreach piece $pieces {
      lassign $piece lo hi
      if {$chi <= $lo || $clo >= $hi} {
        lappend next $piece
        continue
      }
      if {$clo > $lo} {
        lappend next [list $lo $clo]
      }
      if {$chi < $hi} {
        lappend next [list $chi $hi]
      }
    }
    set pieces $next
  }
  return $pieces
}

# Merge intervals {{lo hi} ...} that overlap or touch
proc keepout_merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lo hi
    if {[llength $merged] > 0 && $lo <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
    } else {
      lappend merged [list $lo $hi]
    }
  }
  return $merged
}

# Make the obstructions in a window {x0 y0 x1 y1} (database units)
# distance: how far from a clock wire the keep-out reaches, in database units
# lowest: the lowest layer whose clock wires keep out their own layer
# adjacent_from: the lowest layer whose clock wires also keep out the layers next to them
# highest: the highest routing layer, above which nothing is kept out
# Returns the obstructions, for clock_keepout_prune and clock_keepout_remove.
proc clock_keepout_create {window distance lowest adjacent_from highest} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $window wx0 wy0 wx1 wy1

  # Gather every routed shape in the window, by layer, with its net's spacing
  set shapes [dict create]
  set clock_boxes {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      set boxes [keepout_swire_boxes $net]
      set rule NULL
    } else {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set bbox [$wire getBBox]
      if {$bbox eq "NULL" || ![keepout_overlap [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $window]} {
        continue
      }
      set boxes [keepout_wire_boxes $wire]
      set rule [$net getNonDefaultRule]
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {![keepout_overlap [list $x0 $y0 $x1 $y1] $window]} {
        continue
      }
      # Spacing that this shape asks of a neighbour: its rule's, else the layer's
      set spacing [[$tech findLayer $layer] getSpacing]
      if {$rule ne "NULL"} {
        foreach layer_rule [$rule getLayerRules] {
          if {[[$layer_rule getLayer] getName] eq $layer} {
            set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
          }
        }
      }
      dict lappend shapes $layer [list $x0 $y0 $x1 $y1 $spacing]
      if {$type eq "CLOCK"} {
        lappend clock_boxes [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }

  # Cells' pins and obstructions on the routing layers count as shapes too
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {![keepout_overlap [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]] $window]} {
      continue
    }
    set transform [$inst getTransform]
    set master_boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend master_boxes {*}[$mpin getGeometry]
      }
    }
    lappend master_boxes {*}[[$inst getMaster] getObstructions]
    foreach box $master_boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$layer getSpacing]]
    }
  }

  # Keep-out regions by layer: each clock box grown by the distance, on its own
  # layer from lowest up and, from adjacent_from up, on the routing layers next to it
  set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
  set adjacent_level [[$tech findLayer $adjacent_from] getRoutingLevel]
  set highest_level [[$tech findLayer $highest] getRoutingLevel]
  set regions [dict create]
  foreach box $clock_boxes {
    lassign $box layer x0 y0 x1 y1
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $lowest_level} {
      continue
    }
    set grown [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
    set targets [list $layer]
    if {$level >= $adjacent_level} {
      foreach next [list [expr {$level - 1}] [expr {$level + 1}]] {
        set other [$tech findRoutingLayer $next]
        if {$other ne "NULL"} {
          lappend targets [$other getName]
        }
      }
    }
    foreach target $targets {
      if {[[$tech findLayer $target] getRoutingLevel] <= $highest_level} {
        dict lappend regions $target $grown
      }
    }
  }

  # Block the free stretch of each track that crosses a region
  # A stretch is free where no shape would stand nearer than their spacing to
  # a wire on that track.
  set obstructions {}
  dict for {layer boxes} $regions {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
      continue
    }
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set half [expr {[$tech_layer getWidth] / 2}]
    set own_spacing [$tech_layer getSpacing]
    set grid [$block findTrackGrid $tech_layer]
    if {$grid eq "NULL"} {
      continue
    }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set layer_shapes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set blocked [dict create]
    foreach region $boxes {
      lassign $region rx0 ry0 rx1 ry1
      set rx0 [expr {max($rx0, $wx0)}]
      set ry0 [expr {max($ry0, $wy0)}]
      set rx1 [expr {min($rx1, $wx1)}]
      set ry1 [expr {min($ry1, $wy1)}]
      if {$rx0 >= $rx1 || $ry0 >= $ry1} {
        continue
      }
      foreach track $tracks {
        if {$horizontal ? ($track < $ry0 || $track > $ry1) : ($track < $rx0 || $track > $rx1)} {
          continue
        }
        set span [expr {$horizontal ? [list $rx0 $rx1] : [list $ry0 $ry1]}]
        dict lappend blocked $track $span
      }
    }
    set pitch [$tech_layer getPitch]
    set width [$tech_layer getWidth]
    dict for {track spans} $blocked {
      # A wire on this track spans track +- half. A shape cuts the track where
      # it stands nearer than its spacing, with two pitches more along the
      # track for the end-of-line rules; a shape on the next track cuts it
      # near the shape's ends, for the corner and end-of-line keep-out rules.
      # Wide shapes ask three times the spacing.
      set cuts {}
      foreach shape $layer_shapes {
        lassign $shape x0 y0 x1 y1 spacing
        set spacing [expr {max($spacing, $own_spacing)}]
        if {min($x1 - $x0, $y1 - $y0) > $width} {
          set spacing [expr {max($spacing, 3 * $own_spacing)}]
        }
        if {$horizontal} {
          lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
        } else {
          lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
        }
        set margin [expr {$spacing + $half + 2 * $pitch}]
        if {$across1 + $spacing > $track - $half && $across0 - $spacing < $track + $half} {
          lappend cuts [list [expr {$along0 - $margin}] [expr {$along1 + $margin}]]
        } elseif {$across1 + $spacing + $pitch > $track - $half && $across0 - $spacing - $pitch < $track + $half} {
          lappend cuts [list [expr {$along0 - $margin}] [expr {$along0 + $margin}]]
          lappend cuts [list [expr {$along1 - $margin}] [expr {$along1 + $margin}]]
        }
      }
      foreach span [keepout_merge $spans] {
        foreach piece [keepout_subtract $span $cuts] {
          lassign $piece lo hi
          if {$hi - $lo < 2 * $half} {
            continue
          }
          if {$horizontal} {
            set obstruction [odb::dbObstruction_create $block $tech_layer $lo [expr {$track - $half}] $hi [expr {$track + $half}]]
          } else {
            set obstruction [odb::dbObstruction_create $block $tech_layer [expr {$track - $half}] $lo [expr {$track + $half}] $hi]
          }
          lappend obstructions $obstruction
        }
      }
    }
  }
  return $obstructions
}

# Take away the obstructions that the router's check finds in a violation
# Returns the obstructions that stay. Each round checks the layout, and the
# rounds end when no violation names an obstruction.
proc clock_keepout_prune {obstructions report} {
  set near 100
  for {set round 1} {$round <= 5} {incr round} {
    detailed_route -check_only -verbose 0 -output_drc $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set marks {}
    foreach {all srcs x0 y0 x1 y1 layer} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      if {[string first obstruction $srcs] >= 0} {
        lappend marks [list $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
          [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
      }
    }
    puts "clock keep-out: round $round, [llength $marks] violations with an obstruction"
    if {[llength $marks] == 0} {
      return $obstructions
    }
    set kept {}
    set removed 0
    foreach obstruction $obstructions {
      set box [$obstruction getBBox]
      set layer [[$box getTechLayer] getName]
      set hit 0
      foreach mark $marks {
        lassign $mark mlayer mx0 my0 mx1 my1
        if {$mlayer eq $layer && [$box xMin] < $mx1 + $near && $mx0 - $near < [$box xMax] \
            && [$box yMin] < $my1 + $near && $my0 - $near < [$box yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      } else {
        lappend kept $obstruction
      }
    }
    set obstructions $kept
    puts "clock keep-out: took away $removed obstructions, [llength $obstructions] stay"
  }
  error "clock keep-out: violations with obstructions remain after five rounds"
}

# Take the obstructions away again
proc clock_keepout_remove {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
