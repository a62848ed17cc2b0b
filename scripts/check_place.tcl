# Placement check for CI

source [file join $::env(FLOW_DIR) common setup.tcl]
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
puts "checking $::env(CHECK_STAGE) of $design with $::env(FLOW_SDC)"

# Record a result
set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the constraints, keeping the warnings of objects that match nothing
with_output_to_variable sdc_messages {read_constraints}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches no|empty)} $sdc_messages]
puts -nonewline $sdc_messages
result "constraints match" [expr {$unmatched == 0}] "$unmatched constraints name missing objects"

# Look for endpoints without a constraint and clock pins without a clock
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
puts -nonewline $setup_messages
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_messages -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $setup_messages -> unclocked
result "constrained endpoints" [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
result "clocked registers" [expr {$unclocked == 0}] "$unclocked registers without a clock"

# Macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result "macros legal" [expr {[llength $illegal] == 0}] "[llength $macros] macros [join $illegal {, }]"

# Every cell with an output drives something
set unloaded {}
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getBTermCount] > 0} {
      set loaded 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set loaded 1
      }
    }
  }
  if {$outputs > 0 && !$loaded} {
    lappend unloaded [$inst getName]
  }
}
result "loaded cells" [expr {[llength $unloaded] == 0}] "[llength $unloaded] cells drive nothing [lrange $unloaded 0 4]"

# Every supply pin on its net, and each net one connected grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result "supply pins" [expr {[llength $floating] == 0}] "[llength $floating] unconnected [lrange $floating 0 4]"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  result "grid $net" $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

if {$failures > 0} {
  puts "check_place: $failures checks failed"
  exit 1
}
puts "check_place: all checks passed"
exit 0
