# Clock tree and repair

source [file join [file dirname [info script]] route_setup.tcl]
load_stage 6_place
set block [ord::get_db_block]

# Read the constraints with ideal clocks
define_scenes func
read_sdc -mode func $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from the registers that feed and read them. They join a register leaf
# once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match $sram_master_pattern [$master getName]]} {
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    lappend srams [list $inst [$net getName]]
    $iterm disconnect
    puts "sram [$inst getName] off [$net getName]"
  }
}

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $reports/cts.rpt

# Name a pin for the timer
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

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

# Read the late arrival of a pin at the slow corner
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin}
  if {![regexp {\(clk_fold \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

# Feed the scan side of each clock mux from the fold tree
# The scan input takes the tree net that arrives with the divider flop's
# output, so in shift mode the divided trees start when they do in func
# mode and stay balanced against the fold registers.
foreach mux $clock_muxes {
  set target [late_arrival [get_pins $mux/A1]]
  set best $port_net
  set best_offset 1e12
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|fold_delay)} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[[tree_root $net] getName] ne [$port_net getName]} {
      continue
    }
    set arrival [late_arrival [get_pins [$inst getName]/Y]]
    if {$arrival ne "" && abs($arrival - $target) < $best_offset} {
      set best $net
      set best_offset [expr {abs($arrival - $target)}]
    }
  }
  set pin [[$block findInst $mux] findITerm B1]
  $pin disconnect
  $pin connect $best
  puts [format "cts %s scan input on %s, %.1f ps from the divider's output" $mux [$best getName] $best_offset]
}

# Hang each SRAM on a buffer of its own beside its clock pin
# The buffer takes the net that drives the nearest ungated register leaf, so
# that the SRAM is clocked with the registers around it.
foreach entry $srams {
  lassign $entry inst root_name
  set pin [$inst findITerm $sram_clock_pin]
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
  set_dont_touch [get_cells ${name}_buffer]
  puts "sram [$inst getName] on $name from [$parent getName]"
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

# Legalize the new cells
detailed_placement

# Read the constraints again with the tree built
estimate_parasitics -placement
read_timing
report_clocks_tree cts_tree
report_clocks_slack cts_before_repair

# Repair limits, setup and hold
# scan_en is freed for the repair of limits, so that the scan enable tree
# keeps its slew after the tree and hold buffers are added.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
hold_turn_loops_apart
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize
detailed_placement
check_placement

# Report the repaired tree
estimate_parasitics -placement
report_clocks_tree cts
report_clocks_slack cts
save_stage 7_cts_func
