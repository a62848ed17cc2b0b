# Routing rules for quiet nets and clocks

# Buffers and inverters pass a quiet net on to the nets that they drive
proc passes_on {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Follow nets through buffers and inverters, towards the loads or the driver
proc trace_nets {seeds direction} {
  set found [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]] || [$net getSigType] ni {SIGNAL RESET SCAN}} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![passes_on $inst]} {
        continue
      }
      if {$direction eq "loads" && [$iterm isInputSignal]} {
        lappend queue {*}[output_nets $inst]
      } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
        lappend queue {*}[input_nets $inst]
      }
    }
  }
  return [dict values $found]
}

# Collect the quiet nets
# Ports and registers seed a tree towards its loads; pins of SRAMs, clock
# gates and channels seed one back towards its driver.
proc quiet_nets {ports registers pins} {
  set block [ord::get_db_block]
  set forward {}
  foreach bterm [$block getBTerms] {
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend forward [$bterm getNet]
        break
      }
    }
  }
  set backward {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach pattern $registers {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        lappend forward {*}[output_nets $inst]
        break
      }
    }
    foreach entry $pins {
      lassign [split $entry :] master_pattern pin_pattern
      if {![string match $master_pattern $master]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend backward [$iterm getNet]
        }
      }
    }
  }
  set nets [dict create]
  foreach net [concat [trace_nets $forward loads] [trace_nets $backward driver]] {
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# Drive strength of a cell from its name, such as 0.67 for xp67 or 3 for x3
proc cell_size {master} {
  if {![regexp {^(.+?)x([0-9]*)p?([0-9]*)(f?)_(ASAP7_75t_.+)$} $master -> base whole fraction fast library]} {
    return {}
  }
  set size [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
  return [list $base $library $size]
}

# Swap a combinational driver for the smallest cell of its kind with at least the given size
proc strengthen_driver {inst size} {
  set master [$inst getMaster]
  if {[$master isSequential] || [regexp {^(ICG|HB|TIE)} [$master getName]]} {
    return 0
  }
  set kind [cell_size [$master getName]]
  if {$kind eq "" || [lindex $kind 2] >= $size} {
    return 0
  }
  lassign $kind base library
  set best {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [cell_size [$candidate getName]]
      if {$other eq "" || [lrange $other 0 1] ne [list $base $library] || [lindex $other 2] < $size} {
        continue
      }
      if {$best eq "" || [lindex $other 2] < [lindex $best 1]} {
        set best [list $candidate [lindex $other 2]]
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  $inst swapMaster [lindex $best 0]
  if {[info exists ::quiet_driver_kept] && $::quiet_driver_kept} {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  }
  return 1
}

# Centre of a pin in database units
proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a long net with a buffer halfway between its driver and the middle of its loads
proc split_net {net cell index} {
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre $iterm]
    } else {
      lappend loads [pin_centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [pin_centre $bterm]
    } else {
      lappend loads [pin_centre $bterm]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return 0
  }
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([lindex $driver 0] + $x / [llength $loads]) / 2.0 / $units}]
  set y [expr {([lindex $driver 1] + $y / [llength $loads]) / 2.0 / $units}]
  lappend ::quiet_repeaters [insert_buffer -buffer_cell $cell -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -location [list $x $y] -buffer_name quiet_repeater_$index -net_name quiet_repeater_$index]
  return 1
}

proc span {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Split the longest quiet nets of the trees given
# A repeater halves the wire that the net's driver must hold against its
# neighbours, where a stronger driver alone no longer helps. A half that is
# still long is split once more. Repairs leave the repeaters as they are, and
# the strengthened drivers too where quiet_driver_kept is set.
if {[info exists quiet_repeater]} {
  lassign $quiet_repeater length cell ports registers pins
  set ::quiet_repeaters {}
  set split 0
  foreach round {1 2} {
    set before $split
    foreach net [quiet_nets $ports $registers $pins] {
      if {[span $net] > $length} {
        incr split [split_net $net $cell $split]
      }
    }
    puts "protect: round $round split [expr {$split - $before}] quiet nets over $length um by $cell"
  }
  foreach repeater $::quiet_repeaters {
    set_dont_touch $repeater
  }
}

# Protect the quiet nets
# Wider spacing cuts their coupling, stronger drivers hold them, and long ones
# keep to the upper layers, whose wires have less resistance.
if {[info exists quiet_net_spacing]} {
  create_ndr -name quiet_spacing -spacing $quiet_net_spacing
  set protected [quiet_nets $quiet_ports $quiet_registers $quiet_pins]
  set strengthened 0
  set long_nets {}
  foreach net $protected {
    assign_ndr -ndr quiet_spacing -net [$net getName]
    set size [expr {[info exists quiet_driver_size] ? $quiet_driver_size : 0}]
    if {[info exists quiet_long_net] && [span $net] > [lindex $quiet_long_net 0]} {
      lappend long_nets [$net getName]
      set size [expr {max($size, [lindex $quiet_long_net 2])}]
    }
    foreach iterm [$net getITerms] {
      if {$size > 0 && [$iterm isOutputSignal]} {
        incr strengthened [strengthen_driver [$iterm getInst] $size]
      }
    }
  }
  puts "protect: [llength $protected] quiet nets at spacing $quiet_net_spacing, $strengthened drivers strengthened"
  if {[llength $long_nets]} {
    keep_net_layers $long_nets [lindex $quiet_long_net 1]
    puts "protect: [llength $long_nets] long quiet nets on [lindex $quiet_long_net 1]"
  }
  if {$strengthened || [info exists quiet_repeater]} {
    detailed_placement
    check_placement
  }
}

# Strengthen the drivers of the long nets that feed the SRAMs
# The SRAMs' inputs carry hold buffers for the macros' input hold, and
# their delay follows the edge that they are given. Single inverters behind
# the scan flops drive the long wires ahead of them, and the coupling of
# those wires slows that edge most, which the hold buffers pass on. Drivers
# of the nets in the SRAMs' input cones, traced back through logic to the
# given depth, that span over the given length are made of the given size at
# least, and where the fifth value is 1 they are kept from later resizing:
# hold repair otherwise makes them small again for the delay. The nets stay
# on the default rule: spacing over a thousand of them crowded the strip's
# layers into detours.
proc input_cone {seeds depth} {
  set found [dict create]
  set queue {}
  foreach net $seeds {
    lappend queue [list $net 0]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set found [$net getName] [list $net $level]
    if {$level >= $depth} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach input [input_nets $inst] {
        lappend queue [list $input [expr {$level + 1}]]
      }
    }
  }
  return [dict values $found]
}

if {[info exists sram_cone_driver]} {
  lassign $sram_cone_driver masters depth length size kept
  set seeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend seeds [$iterm getNet]
      }
    }
  }
  set long 0
  set strengthened 0
  foreach entry [input_cone $seeds $depth] {
    lassign $entry net level
    if {[span $net] <= $length} {
      continue
    }
    incr long
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        incr strengthened [strengthen_driver $inst $size]
        if {$kept ne "" && $kept && ![[$inst getMaster] isSequential]} {
          set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        }
      }
    }
  }
  puts "protect: $long nets of [llength $seeds] SRAM input cones over $length um, $strengthened drivers strengthened to size $size"
  if {$strengthened} {
    detailed_placement
    check_placement
  }
}

# Give every clock net wider spacing
if {[info exists clock_net_spacing]} {
  create_ndr -name clock_spacing -spacing $clock_net_spacing
  assign_ndr -ndr clock_spacing -all_clocks
  puts "protect: clock nets at spacing $clock_net_spacing"
}
