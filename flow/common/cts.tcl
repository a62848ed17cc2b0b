# Clock tree and repair

set stage_repairs 1
source [file join [file dirname [info script]] route_setup.tcl]
load_stage 6_place
set block [ord::get_db_block]

# Read the constraints with ideal clocks
define_scenes func
read_sdc -mode func $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Name a pin for the timer
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from the registers that feed and read them. They join a register leaf
# once the tree stands. An SRAM behind a clock gate of its own leaves the tree
# by the gate's clock pin, with the gate. A level may give these gates a
# stronger cell (sram_clock_gate_master) for the macro's heavy clock pin.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match $sram_master_pattern [$master getName]]} {
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        if {[info exists sram_clock_gate_master]} {
          [$driver getInst] swapMaster [[ord::get_db] findMaster $sram_clock_gate_master]
        }
        set iterm [[$driver getInst] findITerm CLK]
        set net [$iterm getNet]
      }
    }
    lappend srams [list $inst [$net getName] $iterm]
    $iterm disconnect
    puts "sram [$inst getName] off [$net getName] at [iterm_name $iterm]"
  }
}

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $reports/cts.rpt

# Clock the dividers straight from the port
# A divided clock leaves its divider flop and clock mux behind the fold
# root, so those flops take an early tap of their own. Chains of buffers on
# the fold side or behind the muxes then bring the trees together.
set port_net [[$block findBTerm $clock_port] getNet]
set divider_pins {}
foreach inst [$block getInsts] {
  foreach pattern $divider_flops {
    if {[string match $pattern [$inst getName]]} {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $port_net
      $inst swapMaster [[ord::get_db] findMaster $divider_flop_master]
      lappend divider_pins [iterm_name $pin]
    }
  }
}
set divider_buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $divider_pins] \
  -buffer_name divider_clock_buffer -net_name divider_clock]
set_dont_touch $divider_buffer
puts "cts divider flops on their own tap: $divider_pins"

# Delay the clock pins of the hardened blocks
# A block's timing view gives its latest register, a divided one, as its
# clock tree path, and the tree builder balances the top against that. Most
# of the block's registers sit well before it.
foreach pin [get_pins -quiet $block_clock_pins] {
  set name [string map {/ _} [get_full_name $pin]]
  for {set stage 1} {$stage <= $block_clock_buffers} {incr stage} {
    set buffer [insert_buffer -buffer_cell $chain_buffer -load_pins $pin \
      -buffer_name ${name}_delay_${stage}_buffer -net_name ${name}_delay_$stage]
    set_dont_touch $buffer
  }
  puts "cts $block_clock_buffers buffers ahead of [get_full_name $pin]"
}

# Measure the mean register arrival of a clock at the slow corner
proc mean_arrival {clock} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  return [mean_clock_arrival $clock func_slow]
}

# Delay the fold tree until the divided clocks lie within reach
set_propagated_clock [all_clocks]
set chain_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [get_name $divider_buffer]} {
    lappend chain_loads [iterm_name $iterm]
  }
}
set stages 0
set chain {}
while {1} {
  set fold [mean_arrival clk_fold]
  set late 0.0
  foreach clock $divided_clocks {
    set late [expr {max($late, [mean_arrival $clock])}]
  }
  puts [format "cts chain of %d buffers: clk_fold %.1f ps, latest divided clock %.1f ps" $stages $fold $late]
  if {$late - $fold <= $clock_balance || $stages >= $chain_limit} {
    break
  }
  incr stages
  if {$stages == 1} {
    set buffer [insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins $chain_loads] \
      -buffer_name fold_delay_${stages}_buffer -net_name fold_delay_$stages]
  } else {
    set buffer [insert_buffer -buffer_cell $chain_buffer -net $chain_net_name \
      -buffer_name fold_delay_${stages}_buffer -net_name fold_delay_$stages]
  }
  lappend chain $buffer
  set chain_net_name [get_full_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
}

# Delay each divided clock that comes too early
# Where the fold tree is already late (behind the channels at the top), the
# divided clocks get buffers behind their mux instead.
foreach clock $divided_clocks mux $clock_muxes {
  set head [get_full_name [get_nets -of_objects [get_pins $mux/Y]]]
  set delays 0
  while {$delays < $chain_limit} {
    set fold [mean_arrival clk_fold]
    set divided [mean_arrival $clock]
    puts [format "cts %s behind %d buffers: %.1f ps, clk_fold %.1f ps" $clock $delays $divided $fold]
    if {$divided - $fold >= $clock_balance - $clock_balance_step / 2} {
      break
    }
    incr delays
    set buffer [insert_buffer -buffer_cell $chain_buffer -net $head \
      -buffer_name ${clock}_delay_${delays}_buffer -net_name ${clock}_delay_$delays]
    lappend chain $buffer
    set head [get_full_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
  }
}

foreach buffer $chain {
  set_dont_touch $buffer
}

# Order each scan chain by clock leaf
# The chains were stitched by place before the tree stood. Flops that share
# a leaf net now follow one another, so that most shift paths start and end
# on one leaf and keep their hold without padding.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# Remove a buffer that drives nothing, and the buffers behind it
proc remove_idle_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([$net getBTermCount] > 0 || [llength [$net getITerms]] > 1)} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  set removed 1
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      incr removed [remove_idle_buffer $driver]
    }
  }
  return $removed
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set inst [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$inst eq ""} {
    error "scan_in\[$chain\] reaches no scan flop"
  }
  set first_net [[$inst findITerm SI] getNet]
  set groups [dict create]
  set length 0
  while {$inst ne ""} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    incr length
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }

  # Connect the chain again in its new order
  set drivers {}
  set previous $first_net
  foreach inst [concat {*}[dict values $groups]] {
    set pin [$inst findITerm SI]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_buffer [$block findInst scan_out_buffer_$chain]
  set pin [$out_buffer findITerm A]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  $pin disconnect
  $pin connect $previous
  lassign [$inst getLocation] x y
  $out_buffer setLocation $x $y

  # Remove the buffers that fed the old order alone
  set removed 0
  foreach name [lsort -unique $drivers] {
    set driver [$block findInst $name]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      incr removed [remove_idle_buffer $driver]
    }
  }
  puts "cts chain $chain: $length flops in [dict size $groups] leaf groups, $removed idle buffers removed"
}

# Delay the clock gates that the settings name
# Their registers launch into a divided clock's registers with little logic
# between, and a little lag on their branch pays that hold.
foreach gate [get_cells -quiet $delayed_clock_gates] {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  set name [string map {. _ \\ {} [ _ ] _} [get_full_name $gate]]_clock
  for {set stage 1} {$stage <= $delayed_clock_gate_buffers} {incr stage} {
    set buffer [insert_buffer -buffer_cell $chain_buffer -load_pins $pin \
      -buffer_name ${name}_delay_${stage}_buffer -net_name ${name}_delay_$stage]
    set_dont_touch $buffer
  }
  puts "cts $delayed_clock_gate_buffers buffers ahead of [get_full_name $gate]"
}

# Delay the scan path out of each divider flop
# The divider flops are clocked well ahead of the fold registers, so the
# next flop of their scan chain needs this much delay for hold in both modes.
foreach pattern $divider_flops {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set load [iterm_name $iterm]
      for {set index 0} {$index < $divider_scan_buffers} {incr index} {
        insert_buffer -buffer_cell $divider_scan_buffer -load_pins [get_pins $load] \
          -buffer_name divider_scan_delay_buffer -net_name divider_scan_delay
      }
      puts "cts $divider_scan_buffers buffers ahead of $load"
    }
  }
}

# Read the late arrival of a pin at the slow corner
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin}
  if {![regexp {\(clk_fold \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clk_fold arrival at [get_full_name $pin]"
  }
  return $late
}

# Feed the scan side of each clock mux through a copy of the divider delay
# The scan input takes the divider flops' tap through buffers that match the
# flop's clock-to-output, so that in shift the divided trees lag the fold
# tree by scan_balance instead of the functional clock_balance.
set divider_net [[$block findInst [get_name $divider_buffer]] findITerm Y]
set divider_net [$divider_net getNet]
foreach mux $clock_muxes {
  set mux_inst [$block findInst $mux]
  set pin [$mux_inst findITerm B1]
  $pin disconnect
  set name [string map {. _} $mux]_scan
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_match_buffer] ${name}_match_buffer]
  set net [odb::dbNet_create $block ${name}_match]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $divider_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$mux_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells ${name}_match_buffer]
  set stages 1
  while {1} {
    estimate_parasitics -placement
    set target [expr {[late_arrival [get_pins $mux/A1]] - $clock_balance + $scan_balance}]
    set arrival [late_arrival [get_pins $mux/B1]]
    puts [format "cts %s scan input at %.1f ps behind %d buffers, target %.1f ps" $mux $arrival $stages $target]
    if {$arrival >= $target - $scan_match_step / 2 || $stages >= $chain_limit} {
      break
    }
    incr stages
    set buffer [insert_buffer -buffer_cell $scan_match_buffer -load_pins [get_pins $mux/B1] \
      -buffer_name ${name}_match_${stages}_buffer -net_name ${name}_match_$stages]
    set_dont_touch $buffer
  }
}

# Find the net at the head of a chain of buffers
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
}

# Hang each SRAM on a buffer of its own beside its clock pin
# The buffer takes a net above the nearest ungated register leaf, high
# enough that the macro is clocked sram_clock_advance ahead of the registers
# around it, which pays its hold time on the write side.
foreach entry $srams {
  lassign $entry inst root_name pin
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[[tree_root $net] getName] ne $root_name} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  set clock [get_pins [$inst getName]/$sram_clock_pin]
  set leaf [get_pins [$best getName]/Y]

  # Hang a gated SRAM by its gate, on the level nearest the advance
  # The gate drives the macro itself, so it takes no buffer of its own. Its
  # delay makes the first level that reaches the advance overshoot by up to
  # a buffer stage, which the registers behind the macro would pay in hold.
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    set levels {}
    $pin connect $parent
    while {1} {
      estimate_parasitics -placement
      set lead [expr {[late_arrival $leaf] - [late_arrival $clock]}]
      lappend levels [list [expr {abs($lead - $sram_clock_advance)}] $parent $lead]
      set driver ""
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
      $pin disconnect
      $pin connect $parent
    }
    lassign [lindex [lsort -real -index 0 $levels] 0] gap parent lead
    $pin disconnect
    $pin connect $parent
    puts [format "sram %s by %s from %s, %.1f ps ahead of its registers" [$inst getName] [iterm_name $pin] \
      [$parent getName] $lead]
    continue
  }

  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {int($pin_x + $side * [ord::microns_to_dbu 2.0])}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  # Move the buffer up the tree until the macro leads its registers
  while {1} {
    estimate_parasitics -placement
    set lead [expr {[late_arrival $leaf] - [late_arrival $clock]}]
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$lead >= $sram_clock_advance - $sram_advance_step / 2 || $driver eq ""
        || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
  }
  set_dont_touch [get_cells ${name}_buffer]
  puts [format "sram %s on %s from %s, %.1f ps ahead of its registers" [$inst getName] $name [$parent getName] $lead]
}
global_connect

# Buffer inputs that meet logic directly
# Sign-off wants a buffer at every port that switches, and repair leaves a
# port alone where its single load already meets timing.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq $clock_port} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer -net_name ${name}_port
    puts "cts buffer behind input [$bterm getName]"
  }
}

# Buffer outputs that a block drives directly
# A level may set buffer_block_outputs 1. Where the router's crosstalk cures
# are left out, no other step puts a cell between a channel's scan output and
# the top's port, and sign-off wants one there.
if {[info exists buffer_block_outputs] && $buffer_block_outputs} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] isBlock]} {
      set name [string map {[ _ ] _} [$bterm getName]]
      insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer -net_name ${name}_port
      puts "cts buffer ahead of output [$bterm getName]"
    }
  }
}

# Legalize the new cells
detailed_placement

# Read the constraints again with the tree built
estimate_parasitics -placement
read_timing
hold_turn_loops_apart
report_clocks_tree cts_tree
report_clocks_slack cts_before_repair

# Repair limits, setup and hold
# The turn loops are held first, because setup repair mends hold as well.
# scan_en is freed for the repair of limits, so that the scan enable tree
# keeps its slew after the tree and hold buffers are added.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# Keep the tree before hold repair
save_stage 7_cts_tree
repair_hold

# Legalize
detailed_placement
check_placement

# Report the repaired tree
estimate_parasitics -placement
report_clocks_tree cts
report_clocks_slack cts
save_stage 7_cts_func
