# Hold classes of a stage

source [file join [file dirname [info script]] route_setup.tcl]
set stage $::env(FLOW_HOLD_STAGE)
set out $::env(FLOW_HOLD_OUT)
load_stage $stage
read_timing {func shift}
if {$stage eq "9_final"} {
  read_spef $results/9_final.spef
} elseif {[string match 8_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Map every register to its functional clock tree
use_mode func
set tree [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock] {
    dict set tree [get_full_name $cell] [get_name $clock]
  }
}

# Name the tree of a pin's instance, or its kind
proc pin_tree {pin} {
  global tree
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[get_property [get_cells $cell] is_macro]} {
    return macro
  }
  if {[dict exists $tree $cell]} {
    return [dict get $tree $cell]
  }
  return logic
}

# Name the kind of a hold endpoint
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return output
  }
  if {[get_name $pin] eq "SI" || [string match */SI [get_full_name $pin]]} {
    return scan
  }
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    return macro
  }
  return data
}

# List the endpoints under the repair margin in each mode and corner
set stream [open $out/hold_endpoints.tsv w]
puts $stream "mode\tcorner\tkind\tlaunch\tcapture\tslack_ps\tendpoint\tstartpoint"
set slack_max [expr {[info exists ::env(FLOW_HOLD_SLACK_MAX)] ? $::env(FLOW_HOLD_SLACK_MAX) : $hold_margin}]
foreach mode {func shift} {
  use_mode $mode
  foreach scene [mode_scenes] {
    set count 0
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $slack_max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set start [get_property $path startpoint]
      set kind [end_kind $end]
      if {[get_property $start is_port] && $kind ne "output"} {
        set kind input
      }
      puts $stream [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $mode [lindex [split $scene _] end] $kind \
        [pin_tree $start] [pin_tree $end] [get_property $path slack] [get_full_name $end] [get_full_name $start]]
      incr count
    }
    puts "hold classes: $scene has $count endpoints under $slack_max ps"
  }
}
close $stream

# Report the setup slack of each clock pair in the functional mode
use_mode func
set stream [open $out/setup_pairs.tsv w]
puts $stream "launch\tcapture\tslack_ps\tendpoint"
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    foreach scene [mode_scenes] {
      if {![string match *slow $scene]} {
        continue
      }
      set path [lindex [find_timing_paths -scenes $scene -from $launch -to $capture -path_delay max -group_path_count 1] 0]
      if {$path ne ""} {
        puts $stream [format "%s\t%s\t%.2f\t%s" [get_name $launch] [get_name $capture] [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
close $stream

# Trace each hold buffer to its sinks and its source
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc sinks_of {inst} {
  set result {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend result {*}[sinks_of $load]
    } else {
      lappend result "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $result
}
proc source_of {inst} {
  set net [[$inst findITerm A] getNet]
  foreach bterm [$net getBTerms] {
    return port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[is_hold_buffer $driver]} {
        return [source_of $driver]
      }
      return "[$driver getName]/[[$iterm getMTerm] getName]"
    }
  }
  return none
}
use_mode func
set stream [open $out/hold_buffers.tsv w]
puts $stream "buffer\tkind\tlaunch\tcapture\tsink\tsource"
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set sinks [sinks_of $inst]
  set source [source_of $inst]
  set through [get_pins [$inst getName]/A]
  set path [lindex [find_timing_paths -scenes [mode_scenes] -through $through -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    puts $stream "[$inst getName]\tunknown\tnone\tnone\t[lindex $sinks 0]\t$source"
    incr total
    continue
  }
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set kind [end_kind $end]
  if {[get_property $start is_port] && $kind ne "output"} {
    set kind input
  }
  puts $stream "[$inst getName]\t$kind\t[pin_tree $start]\t[pin_tree $end]\t[get_full_name $end]\t[get_full_name $start]"
  incr total
}
close $stream
puts "hold classes: $total hold buffers in $stage"
