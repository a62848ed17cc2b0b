# Exceptions among functional clocks

set functional_clocks {clk_fold clk_half clk_step}
set sdc_file $::env(CHECK_SDC)
set written_file $::env(CHECK_WRITTEN)
set tag "check-exceptions: [file tail $sdc_file]"

proc fail {message} {
  global tag
  puts "$tag: FAIL, $message"
  exit 1
}

# Read the libraries and the netlist
foreach library $::env(CHECK_LIBS) {
  if {![file exists $library]} {
    fail "no library $library"
  }
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library ($message)"
  }
}
if {![file exists $::env(CHECK_NETLIST)]} {
  fail "no netlist $::env(CHECK_NETLIST)"
}
if {[catch {read_verilog $::env(CHECK_NETLIST); link_design $::env(CHECK_TOP)} message]} {
  fail "cannot link $::env(CHECK_TOP) ($message)"
}

# Source the constraints with the variables that the flow sets
foreach {name value} $::env(CHECK_VARIABLES) {
  set ::$name $value
}
puts "$tag: reading with $::env(CHECK_VARIABLES)"
if {![file exists $sdc_file]} {
  fail "no file $sdc_file"
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read the constraints ($message)"
}
set defined {}
foreach clock [all_clocks] {
  lappend defined [get_name $clock]
}
puts "$tag: clocks [lsort $defined]"

# Write the constraints as the timer holds them
write_sdc $written_file
set handle [open $written_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle

# Record every exception instead of applying it again
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename $command {}
  proc $command {args} [format {lappend ::exceptions [list %s $args $::current_line]} $command]
}
set statements 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)\M} $line]} {
    set ::current_line [regsub -all {\s+} [string trim $line] " "]
    if {[catch {uplevel #0 $line} message]} {
      fail "cannot read back '$line' ($message)"
    }
    incr statements
  }
}
puts "$tag: $statements exceptions"

# Find the clocks that an exception point stands for
proc point_clocks {objects} {
  global defined
  set clocks {}
  foreach object $objects {
    set kind [sta::object_type $object]
    switch $kind {
      Clock {
        lappend clocks [get_name $object]
        continue
      }
      Pin {
        set found [get_property $object clocks]
        if {$found eq ""} {
          set instance [get_cells -of_objects $object]
          foreach pin [get_pins -of_objects $instance] {
            lappend found {*}[get_property $pin clocks]
          }
        }
      }
      Instance {
        set found {}
        foreach pin [get_pins -of_objects $object] {
          lappend found {*}[get_property $pin clocks]
        }
      }
      default {
        set found {}
      }
    }
    if {$found eq ""} {
      return $defined
    }
    foreach clock $found {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

# Judge each exception by the functional clocks at both ends
set failures 0
foreach exception $exceptions {
  lassign $exception command arguments line
  set from {}
  set to {}
  set groups {}
  set has_from 0
  set has_to 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?from$} {
        incr index
        lappend from {*}[lindex $arguments $index]
        set has_from 1
      }
      {^-(rise_|fall_)?to$} {
        incr index
        lappend to {*}[lindex $arguments $index]
        set has_to 1
      }
      {^-(rise_|fall_)?through$} - {^-name$} - {^-comment$} {
        incr index
      }
      {^-group$} {
        incr index
        lappend groups [point_clocks [lindex $arguments $index]]
      }
    }
  }
  if {$command eq "set_clock_groups"} {
    set functional_groups 0
    foreach group $groups {
      foreach clock $group {
        if {$clock in $functional_clocks} {
          incr functional_groups
          break
        }
      }
    }
    set from_clocks [concat {*}$groups]
    set to_clocks $from_clocks
    if {[llength $groups] == 1} {
      set to_clocks {}
      foreach clock $defined {
        if {$clock ni $from_clocks && $clock in $functional_clocks} {
          lappend to_clocks $clock
        }
      }
      if {$functional_groups == 1 && $to_clocks ne ""} {
        incr functional_groups
      }
    }
    set between [expr {$functional_groups > 1}]
  } else {
    set from_clocks [expr {$has_from ? [point_clocks $from] : $defined}]
    set to_clocks [expr {$has_to ? [point_clocks $to] : $defined}]
    set between 0
    foreach clock $from_clocks {
      if {$clock in $functional_clocks} {
        foreach other $to_clocks {
          if {$other in $functional_clocks} {
            set between 1
          }
        }
      }
    }
  }
  if {$between} {
    incr failures
    puts "$tag: $command between [lsort -unique $from_clocks] and [lsort -unique $to_clocks]: $line"
  }
}

if {$failures > 0} {
  puts "$tag: FAIL, $failures exceptions between functional clocks"
  exit 1
}
puts "$tag: PASS"
exit 0
