# Metal-only ECO from spare cells

source [file join [file dirname [info script]] route_setup.tcl]
set start $::env(FLOW_ECO_START)
read_db $start/9_final.odb
puts "loaded $start/9_final.odb"
read_timing {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
source $::env(FLOW_ECO_PLAN)

# A level's settings for the ECO's routing, where the ECO names a file
# eco_branches 1: a net that only gains loads keeps its wires, and the router
#   adds a branch to each new pin, so that the wires beside it stay as they were.
#   A net that loses a pin is routed anew, since its old wire would end in a stub.
# eco_clock_keepout {DISTANCE LOWEST ADJACENT MARGIN}: while the ECO routes,
#   the free track stretches within DISTANCE um of the clock wires on LOWEST
#   and above, and on the layers next to the clock wires on ADJACENT and above,
#   are blocked in a window MARGIN um round the spares and registers of the
#   plan, so that neither the new wires nor the wires that the router moves
#   come nearer to a clock than they were (eco_keepout.tcl).
set eco_branches 0
if {[info exists ::env(FLOW_ECO_ROUTE_SETTINGS)] && $::env(FLOW_ECO_ROUTE_SETTINGS) ne ""} {
  source $::env(FLOW_ECO_ROUTE_SETTINGS)
  puts "eco: routing settings from $::env(FLOW_ECO_ROUTE_SETTINGS)"
}
foreach name {eco_net_prefix eco_scope eco_gates eco_reconnect} {
  if {![info exists $name]} {
    error "eco: the plan sets no $name"
  }
}
puts "eco: [llength $eco_gates] gates from spare cells in $eco_scope, [llength $eco_reconnect] inputs moved"

# Record the start state of every cell
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find a cell by the name the netlist prints
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

# Find a register of the scope by its name in the RTL
# Synthesis appends the kind of flop to each register's name.
proc find_register {name} {
  global eco_scope
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$eco_scope.$name\$_*" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: [llength $matches] registers match $eco_scope.$name"
  }
  return [lindex $matches 0]
}

# Tell whether a spare gate is still free: every input on its group's tie net
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Collect the free spares of each kind
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && [spare_free $inst]} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "eco: [llength $insts] free spare $kind gates"
}

# Resolve a reference of the plan to a net
# {register NAME PIN} is the net on a register's pin, {gate NAME} a gate's output and
# {before_hold REFERENCE} the net ahead of the hold buffers that drive the reference.
# hold_steps counts the hold buffers stepped over.
set gate_nets [dict create]
set hold_steps 0
proc plan_net {reference} {
  global gate_nets
  switch [lindex $reference 0] {
    register {
      set iterm [[find_register [lindex $reference 1]] findITerm [lindex $reference 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $reference"
      }
      return [$iterm getNet]
    }
    before_hold {
      # Step back over the hold buffers that repair put between the reference and its driver
      # Repair names its buffers hold<N>, whatever cell it picks.
      set net [plan_net [lindex $reference 1]]
      while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          return $net
        }
        set inputs {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
          error "eco: hold buffer [$driver getName] has no single driven input"
        }
        puts "eco: [lindex $reference 1] taken ahead of hold buffer [$driver getName] ([[$driver getMaster] getName])"
        incr ::hold_steps
        set net [[lindex $inputs 0] getNet]
      }
    }
    gate {
      if {![dict exists $gate_nets [lindex $reference 1]]} {
        error "eco: gate [lindex $reference 1] is used before it is built"
      }
      return [dict get $gate_nets [lindex $reference 1]]
    }
    default {
      error "eco: cannot read reference $reference"
    }
  }
}

# Find the middle of the registers that a gate's inputs and the plan's target name
proc anchor {references} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach reference $references {
    if {[lindex $reference 0] ne "register"} {
      continue
    }
    set box [[find_register [lindex $reference 1]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "eco: no register to anchor $references"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Start the incremental routing session
global_route -start_incremental

# Build each gate from the nearest free spare of its kind
# A gate is anchored at the registers of the whole plan, so the gates of one
# fix come from the same few groups.
set touched [dict create]
set lost [dict create]
set used {}
set references {}
foreach gate $eco_gates {
  dict for {pin reference} [dict get $gate pins] {
    lappend references $reference
  }
}
foreach move $eco_reconnect {
  lappend references [list register [dict get $move register] [dict get $move pin]]
}
lassign [anchor $references] anchor_x anchor_y
foreach gate $eco_gates {
  set name [dict get $gate name]
  set kind [dict get $gate kind]

  # A gate marked {pad 1} stands in for the hold buffers that its input steps back over.
  # Where its input steps over none, that net serves the gate's loads and no spare is taken.
  if {[dict exists $gate pad] && [dict get $gate pad]} {
    if {[dict size [dict get $gate pins]] != 1} {
      error "eco: pad $name has more than one input"
    }
    set hold_steps 0
    set input_net [plan_net [lindex [dict values [dict get $gate pins]] 0]]
    if {$hold_steps == 0} {
      dict set gate_nets $name $input_net
      puts "eco: gate $name left out, since no hold buffer stands ahead of its input"
      continue
    }
  }
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "eco: no free spare $kind gate for $name"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    lassign [$inst getLocation] x y
    set distance [expr {int(abs($x - $anchor_x) + abs($y - $anchor_y))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]

  # Move the inputs from the tie net to the plan's nets
  # dont_touch guards the spare and its tie net against repair, and is set again after the edit.
  $best setDoNotTouch 0
  set tie_net ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  $tie_net setDoNotTouch 0
  dict for {pin reference} [dict get $gate pins] {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "eco: [[$best getMaster] getName] has no input $pin"
    }
    dict set touched [[$iterm getNet] getName] 1
    dict set lost [[$iterm getNet] getName] 1
    set net [plan_net $reference]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_tie [[$iterm getNet] getName]]} {
      error "eco: the plan leaves [$best getName]/[[$iterm getMTerm] getName] tied"
    }
  }

  # Give the output a net of its own
  set output ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[$output getNet] ne "NULL"} {
    error "eco: spare [$best getName] already drives [[$output getNet] getName]"
  }
  set net [odb::dbNet_create $block ${eco_net_prefix}_$name]
  $output connect $net

  # Route the new net with the spacing rule of the nets it joins, where the layout has one
  if {[info exists eco_net_rule] && [set rule [$block findNonDefaultRule $eco_net_rule]] ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  $best setDoNotTouch 1
  $tie_net setDoNotTouch 1
  dict set gate_nets $name $net
  dict set touched [$net getName] 1
  lappend used [list $name [$best getName] [[$best getMaster] getName] [format %.1f [ord::dbu_to_microns $best_distance]]]
  puts "eco: gate $name is [$best getName] ([[$best getMaster] getName]), [format %.1f [ord::dbu_to_microns $best_distance]] um from the registers"
}

# Move each register input to its new driver
foreach move $eco_reconnect {
  set iterm [[find_register [dict get $move register]] findITerm [dict get $move pin]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  set net [plan_net [dict get $move net]]
  $iterm connect $net
  dict set touched [$net getName] 1
  puts "eco: connected [[$iterm getInst] getName]/[dict get $move pin] to [$net getName]"
}

# Route the touched nets again, or branch those that only gain loads
set rerouted 0
set branched 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $eco_branches && ![dict exists $lost $name]} {
    puts "eco: net $name keeps its wires and gains a branch"
    incr branched
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again, $branched to branch"
# Keep the routing off the clock wires round the plan's cells
# The obstructions stand before the global routes are updated, so that those
# of the touched nets go round them too.
set keepout {}
if {[info exists eco_clock_keepout]} {
  source [file join [file dirname [info script]] eco_keepout.tcl]
  lassign $eco_clock_keepout distance lowest adjacent margin
  set boxes {}
  foreach entry $used {
    lappend boxes [[find_cell [lindex $entry 1]] getBBox]
  }
  foreach reference $references {
    if {[lindex $reference 0] eq "register"} {
      lappend boxes [[find_register [lindex $reference 1]] getBBox]
    }
  }
  set margin [ord::microns_to_dbu $margin]
  set window [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
  set keepout [clock_keepout_create $window [ord::microns_to_dbu $distance] $lowest $adjacent $route_top_layer]
  set keepout [clock_keepout_prune $keepout $reports/eco_keepout_drc.rpt]
  puts "eco: [llength $keepout] clock keep-out obstructions in the window [lmap value $window {ord::dbu_to_microns $value}] um"
}
global_route -end_incremental
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $route_top_layer]

detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_args -verbose 1
if {[llength $keepout] > 0} {
  clock_keepout_remove $keepout
  puts "eco: clock keep-out taken away"
}

# Check the route and the antennas
set drc_count [router_violations]
puts "final drc violations: $drc_count"
set antenna_count [check_antennas -report_file $reports/antenna_final.rpt]
puts "final antenna violations: $antenna_count"
set wiring_faults [check_wiring]
puts "final wiring faults: $wiring_faults"

# Count the changes against the start: a metal-only ECO changes none
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco: added $name"
    incr changed
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  lassign [$inst getLocation] new_x new_y
  if {$master ne [[$inst getMaster] getName] || $new_x != $x || $new_y != $y || $orient ne [$inst getOrient]} {
    puts "eco: changed $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "eco: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed > 0} {
  error "eco: $changed cells differ from the start, where a metal-only ECO changes none"
}
puts "eco figures: spares used [llength $used], cells added 0, removed 0, resized 0, moved 0, nets routed again $rerouted, nets branched $branched"

# Write the final database before extraction, which drops the router's patches
save_stage 9_final
write_verilog $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final_pg.v

# Extract and report the moved registers
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_final.spef
puts "final parasitics in $results/9_final.spef"
foreach mode $::timing_modes {
  use_mode $mode
  foreach move $eco_reconnect {
    set pin [get_pins -of_objects [get_cells [[find_register [dict get $move register]] getName]] -filter "name == [dict get $move pin]"]
    foreach kind {max min} {
      set path [lindex [find_timing_paths -to $pin -scenes [mode_scenes] -path_delay $kind] 0]
      if {$path ne ""} {
        puts [format "eco: %s %s %s slack %.1f ps" $mode [dict get $move register] \
          [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
      }
    }
  }
}
report_clocks_slack eco_routed
