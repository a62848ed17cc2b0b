# Netlist queries

# Find the clock source net of a flop through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getBTermCount] > 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

# Follow combinational cells from a set of nets
# Registers, clock gates and macros end the walk.
proc cone {nets direction} {
  set seen [dict create]
  set todo $nets
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} {
        continue
      }
      if {$direction eq "forward" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "backward" && ![$iterm isOutputSignal]} {
        continue
      }
      dict set seen [$inst getName] $inst
      foreach other [$inst getITerms] {
        set wanted [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend todo [$other getNet]
        }
      }
    }
  }
  return $seen
}

# Find the cells of each bank's turn loop and the boxes around them
# A loop runs from a bank's read data through the merge logic into the same
# bank's write data, so its cells are those in both cones. Each entry holds
# the macro, the cell count, the box of the cell origins and the box of the
# cells themselves, in database units.
proc turn_loops {block macro_pattern} {
  set loops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set reads {}
    set writes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match rd_out* $pin]} {
        lappend reads $net
      } elseif {[string match wd_in* $pin]} {
        lappend writes $net
      }
    }
    set forward [cone $reads forward]
    set backward [cone $writes backward]
    set origins {}
    set extents {}
    set count 0
    dict for {name cell} $forward {
      if {![dict exists $backward $name]} {
        continue
      }
      incr count
      lassign [$cell getLocation] x y
      set box [$cell getBBox]
      if {$origins eq {}} {
        set origins [list $x $y $x $y]
        set extents [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $origins x1 y1 x2 y2
        set origins [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
        lassign $extents x1 y1 x2 y2
        set extents [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
    if {$count > 0} {
      lappend loops [list [$inst getName] $count $origins $extents]
    }
  }
  return $loops
}
