# Functional ECO on the routed database

source [file join [file dirname [info script]] route_setup.tcl]
set start $::env(FLOW_ECO_START)
read_db $start/9_final.odb
puts "loaded $start/9_final.odb"
read_timing {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set stream [open $::env(FLOW_ECO_PLAN)]
set plan [read $stream]
close $stream
puts "eco: plan for [dict get $plan scope], registers [join [dict get $plan changed] {, }]"

# Record the start state of every cell
set start_cells [dict create]
set by_plain [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set by_plain [string map {\\ {}} $name] $inst
}

# Find a cell of the plan
proc plan_inst {name} {
  global by_plain
  if {![dict exists $by_plain $name]} {
    error "eco: no cell $name in the database"
  }
  return [dict get $by_plain $name]
}

# Find or make the net that a reference of the plan names
proc plan_net {reference} {
  global block
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    if {[dict exists $::created_nets $name]} {
      return [dict get $::created_nets $name]
    }
    if {[$block findNet $name] ne "NULL"} {
      error "eco: the database already has a net $name"
    }
    set net [odb::dbNet_create $block $name]
    dict set ::created_nets $name $net
    return $net
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no net on port [dict get $reference port]"
    }
    set net [$bterm getNet]

    # Take an input behind its port buffer, where every other load of the port sits
    set loads [$net getITerms]
    if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            puts "eco: port [dict get $reference port] taken behind [$buffer getName]"
            return [$iterm getNet]
          }
        }
      }
    }
    return $net
  }
  set inst [plan_inst [dict get $reference inst]]
  set iterm [$inst findITerm [dict get $reference pin]]
  if {$iterm eq "NULL"} {
    error "eco: no pin [dict get $reference pin] on [dict get $reference inst]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_eco_[dict get $reference pin]]
    $iterm connect $net
  }
  return $net
}

# Resolve every reference before the edit
set created_nets [dict create]
set touched [dict create]
set additions {}
foreach cell [dict get $plan add] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set pins {}
  dict for {pin reference} [dict get $cell pins] {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "eco: [dict get $cell master] has no pin $pin"
    }
    lappend pins $pin [plan_net $reference]
  }
  lappend additions [list [dict get $cell name] $master $pins]
}
set moves {}
foreach move [dict get $plan reconnect] {
  set iterm [[plan_inst [dict get $move inst]] findITerm [dict get $move pin]]
  if {$iterm eq "NULL"} {
    error "eco: no pin [dict get $move pin] on [dict get $move inst]"
  }
  lappend moves [list $iterm [plan_net [dict get $move net]]]
}

# Start the incremental routing session
global_route -start_incremental

# Remove the dead gates of the old cones
foreach name [dict get $plan remove] {
  set inst [plan_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts "eco: removed $name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# Add the new cone gates
set new_cells {}
foreach addition $additions {
  lassign $addition name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the database already has a cell $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_cells $inst
  puts "eco: added $name ([$master getName])"
}

# Move each register input to its new driver
foreach move $moves {
  lassign $move iterm net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  puts "eco: connected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}
global_connect

# Rename the registers that the new netlist names otherwise
foreach rename [dict get $plan rename] {
  set inst [plan_inst [dict get $rename inst]]
  set old_name [$inst getName]
  $inst rename [string map {[ \\[ ] \\]} [dict get $rename name]]
  dict set start_cells [$inst getName] [dict get $start_cells $old_name]
  dict unset start_cells $old_name
  puts "eco: renamed [dict get $rename inst] to [$inst getName]"
}

# Remove the nets left without pins
set removed_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed_nets
  }
}
puts "eco: [llength [dict get $plan remove]] cells removed, [llength $new_cells] added, $removed_nets nets removed"

# Put each new cell at the middle of the cells it connects
# Cells that connect only new cells take the middle of those, so a few
# rounds settle the whole cone.
set places [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $neighbour] >= 0} {
          if {![dict exists $places $neighbour]} {
            continue
          }
          lassign [dict get $places $neighbour] x y
        } else {
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "eco: [$inst getName] connects no placed cell"
  }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Clear the fillers around the new cells
# A window of 1 um gives the legalizer seven rows of free sites around each
# new cell, which a cone of a few dozen small gates fits into.
set eco_filler_window 1.0
set window [ord::microns_to_dbu $eco_filler_window]
set fillers 0
set filler_insts {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend filler_insts $inst
  }
}
foreach other $filler_insts {
  set box [$other getBBox]
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      odb::dbInst_destroy $other
      incr fillers
      break
    }
  }
}
puts "eco: $fillers fillers cleared around the new cells"

# Legalize the new cells alone
# Every other cell is locked for the legalizer and set back to PLACED after
# it, so that only the new cells can move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement 4
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Mark the nets of the new cells for rerouting
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the touched nets in detail
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $route_top_layer]
detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_args -verbose 1

# Repair the touched paths where they miss the margins
# Every cell and net outside the ECO is held, so that the repair can neither
# resize nor buffer them. Paths that meet the margins are left as they are.
use_extraction_rules $platform/rcx_patterns.rules
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
unset_dont_use $hold_cells
repair_extracted_timing 0 $hold_margin $route_args
set_dont_use $dont_use_cells
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# Report the touched registers on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clocks_slack eco_routed
foreach mode $::timing_modes {
  use_mode $mode
  foreach move [dict get $plan reconnect] {
    set pin [get_pins [string map {[ \\[ ] \\]} [dict get $move register]]/D]
    foreach kind {max min} {
      set path [lindex [find_timing_paths -to $pin -scenes [mode_scenes] -path_delay $kind] 0]
      if {$path ne ""} {
        puts [format "eco: %s %s %s slack %.1f ps" $mode [dict get $move register] \
          [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
      }
    }
  }
}
use_mode [lindex $::timing_modes 0]

# Check the route and the antennas
set drc_count [router_violations]
puts "drc violations after the ECO route: $drc_count"
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
puts "antenna violations after the ECO route: $antenna_count"

# Count the changes against the start
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  incr kept
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || $orient ne [$inst getOrient]} {
    incr moved
    puts "eco: moved $name"
  }
}
set removed 0
dict for {name state} $start_cells {
  if {![string match FILLER* [lindex $state 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco figures: cells added $added, removed $removed, resized $resized, moved $moved, nets routed again $rerouted, fillers cleared $fillers"
save_stage 8_route
