# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Link the netlist
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Size the core from the netlist where the settings give no height
# Every flop grows by the scan swap, and the placed cells by the taps,
# the scan enable tree and repair. The height is rounded up to whole rows.
set block [ord::get_db_block]
if {![info exists core_height]} {
  set cell_area 0.0
  set macro_area 0.0
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFF* [$master getName]]} {
      incr flop_count
    }
  }
  set placed_area [expr {($cell_area + $flop_count * $scan_flop_growth) * (1.0 + $placement_growth)}]
  set core_area [expr {($placed_area + $macro_area) / ($core_utilization / 100.0)}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  puts [format "core from %.0f um2 of cells (%d flops), %.0f placed, %.0f of macros: %.3f x %.3f um" \
    $cell_area $flop_count $placed_area $macro_area $core_width $core_height]
}

# Make die, core and rows
lassign $core_space space_bottom space_top space_left space_right
set die_width [expr {$space_left + $core_width + $space_right}]
set die_height [expr {$space_bottom + $core_height + $space_top}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space_left $space_bottom [expr {$space_left + $core_width}] [expr {$space_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place macros by name pattern, matched without escapes
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
foreach {pattern orient x y} [subst $macro_places] {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro pattern $pattern matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [$inst getOrient] at [expr {$core_x + $x}] [expr {$core_y + $y}]"
}

# Check that every macro is placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] has no place in macro_places"
  }
}

# Read the pin order
set order_file [open $pin_order_file]
set spans {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "span"} {
    set span [lindex $line 1]
    dict set spans $span {}
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict lappend spans $span "$bus\[$bit\]"
    }
  } else {
    dict lappend spans $span $line
  }
}
close $order_file

# Check the pin order against the ports
set listed [concat {*}[dict values $spans]]
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which is no port"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from $pin_order_file"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "pin order lists a port twice"
}

# Place pins along the south edge, span by span
foreach {span names} $spans {
  lassign [dict get $pin_spans $span] x1 x2
  set count [llength $names]
  set step [expr {($x2 - $x1) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [expr {$x1 + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
  puts "span $span: $count pins, [format %.3f $step] um apart"
}

# Cut rows around macros and add taps
# Drop row pieces narrower than row_min_width, which would get no tap. The
# plain channels between macros then hold no cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

report_design_area
save_stage 1_floorplan
