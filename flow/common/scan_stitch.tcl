# Scan stitch

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist_query.tcl]
# Start from the spare cells where the layout has them
if {[info exists spare_gates]} {
  load_stage 4_spares
} else {
  load_stage 4_global_place
}

set db [ord::get_db]
set block [ord::get_db_block]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# Find the port net of a scan pin, making one where the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the output net of a flop, making one where QN drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the tie, buffer or inverter behind it
proc remove_unloaded {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Order flops in rows of scan_row_height, turning at the end of each row
proc snake {flops direction} {
  global scan_row_height
  set row_height [ord::microns_to_dbu $scan_row_height]
  set rows [dict create]
  foreach entry $flops {
    dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
  }
  set row_order [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set row_order [lreverse $row_order]
  }
  set order {}
  set turn 0
  foreach row $row_order {
    set by_x [lsort -integer -index 1 [dict get $rows $row]]
    if {$turn} {
      set by_x [lreverse $by_x]
    }
    lappend order {*}$by_x
    set turn [expr {!$turn}]
  }
  return $order
}

# Snake through each clock's flops in turn
# A scan path between two clocks needs hold buffers for the skew between
# their trees, so a chain crosses from one clock to the next only a few times.
proc snake_by_clock {flops direction sources} {
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [dict get $sources [lindex $entry 0]] $entry
  }
  set keys [lsort [dict keys $groups]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  foreach key $keys {
    lappend order {*}[snake [dict get $groups $key] $direction]
  }
  return $order
}

# Cut the die into vertical bands of equal flop count, one chain a band
# Each chain runs north through the west half of its band and back south
# through the east half, so that both ends lie near the south pin field.
set scan_enable [port_net scan_en]
set sources [dict create]
foreach entry $flops {
  set inst [lindex $entry 0]
  dict set sources $inst [clock_source $inst]
}
set by_x [lsort -integer -index 1 $flops]
set per_chain [expr {double($flop_count) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  set band [lrange $by_x $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat [snake_by_clock [lrange $band 0 [expr {$half - 1}]] north $sources] \
    [snake_by_clock [lrange $band $half end] south $sources]]

  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  set last_place {}
  set crossings 0
  set last_source ""
  foreach entry $order {
    lassign $entry inst x y
    set source [dict get $sources $inst]
    if {$last_source ne "" && $source ne $last_source} {
      incr crossings
    }
    set last_source $source
    if {$last_place ne ""} {
      set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    }
    set last_place [list $x $y]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst]
  }

  # Free the scan output from its tie-off
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  if {$tie_net ne "NULL"} {
    remove_unloaded $tie_net
  }
  set out_net [odb::dbNet_create $block scan_out_chain_$chain]
  $bterm connect $out_net

  # Drive the scan output through a buffer beside the last flop
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\], [format %.0f [ord::dbu_to_microns $length]] um between flops, $crossings changes of clock"
}
global_connect

save_stage 5_scan_stitch
