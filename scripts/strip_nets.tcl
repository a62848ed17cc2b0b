# Nets between the south strip and the channels

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "strip input: $variable is not set"
  }
  foreach path $::env($variable) {
    if {![file isfile $path]} {
      fail "strip input: $path is missing"
    }
  }
  return $::env($variable)
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Print a table, first column left, the rest right
proc table {title header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  puts $title
  foreach row [linsert $rows 0 $header] {
    set line " "
    set column 0
    foreach cell $row {
      set width [lindex $widths $column]
      if {$column == 0} {
        append line " " [format "%-${width}s" $cell]
      } else {
        append line " " [format "%${width}s" $cell]
      }
      incr column
    }
    puts $line
  }
}

# Count values into bins with upper edges
proc bins {values edges unit} {
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach value $values {
    set index 0
    foreach edge $edges {
      if {$value < $edge} break
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  set rows {}
  set lower 0
  foreach edge $edges count [lrange $counts 0 end-1] {
    lappend rows [list [string trim "$lower to $edge $unit"] $count]
    set lower $edge
  }
  lappend rows [list "[string trim "$lower $unit"] and more" [lindex $counts end]]
  return $rows
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

set def [need STRIP_DEF]
set spef [need STRIP_SPEF]
set map [need STRIP_MAP]
set macro_lefs [need STRIP_MACRO_LEFS]
set macro_libs [need STRIP_MACRO_LIBS]
set platform $::env(PLATFORM_DIR)
if {![file isdirectory $platform]} {
  fail "strip input: no platform folder $platform"
}
set corner [expr {[info exists ::env(STRIP_CORNER)] ? $::env(STRIP_CORNER) : "TT"}]

# Read the kit, the macros and the routed top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
set libraries [glob -nocomplain $platform/lib/NLDM/*_${corner}_nldm_*.lib*]
if {$libraries eq {}} {
  fail "strip input: no $corner libraries in $platform/lib/NLDM"
}
foreach library $libraries {
  read_liberty $library
}
foreach library $macro_libs {
  read_liberty $library
}
read_def $def
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "strip: read $def and $spef"

# Read the repair cells of the map
set repair [dict create]
set stream [open $map]
gets $stream header
if {[lrange [split $header "\t"] 0 2] ne {instance master origin}} {
  fail "strip input: $map has no map header"
}
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    fail "strip input: unparsed line of $map: $line"
  }
  if {[lindex $fields 2] eq "repair of slew and capacitance"} {
    dict set repair [lindex $fields 0] 1
  }
}
close $stream
puts "strip: [dict size $repair] repair cells of slew and capacitance in the map"

# Find the nets with a channel pin and a pin of a top-level cell or port
set strip_nets {}
set direction_count [dict create]
set channel_count [dict create]
set net_direction [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set channel_pins {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "mfe_channel"} {
      lappend channel_pins $iterm
    } else {
      incr other
    }
  }
  incr other [llength [$net getBTerms]]
  if {$channel_pins eq {} || $other == 0} continue
  set directions {}
  foreach iterm $channel_pins {
    set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "channel to top" : "top to channel"}]
    if {$direction ni $directions} {
      lappend directions $direction
    }
    dict incr channel_count "[[$iterm getInst] getName] $direction"
  }
  set direction [join $directions ", "]
  dict incr direction_count $direction
  dict set net_direction [$net getName] $direction
  lappend strip_nets $net
}
if {$strip_nets eq {}} {
  fail "strip nets: no net joins a channel pin to a top-level cell or port"
}
set rows {}
foreach direction [lsort [dict keys $direction_count]] {
  lappend rows [list $direction [dict get $direction_count $direction]]
}
lappend rows [list total [llength $strip_nets]]
table "Strip nets by direction" {Direction Nets} $rows
set channel_bottom 1e9
foreach net $strip_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mfe_channel"} {
      set channel_bottom [expr {min($channel_bottom, [microns [lindex [[$iterm getInst] getLocation] 1]])}]
    }
  }
}
set rows {}
foreach key [lsort [dict keys $channel_count]] {
  lappend rows [list $key [dict get $channel_count $key]]
}
table "Channel pins on strip nets" {{Channel and direction} Pins} $rows

# Sum the routed length by layer from the DEF's wires
set wanted [dict create]
foreach net $strip_nets {
  dict set wanted [$net getName] 1
}
set length [dict create]
set routed [dict create]
set stream [open $def]
while {[gets $stream line] >= 0} {
  if {[string match "NETS *" $line]} break
}
set current ""
while {[gets $stream line] >= 0} {
  if {[string match "END NETS*" $line]} break
  set text [string trim $line]
  if {[string match "- *" $text]} {
    set name [string map {\\ {}} [lindex [split $text] 1]]
    set current [expr {[dict exists $wanted $name] ? $name : ""}]
    set layer ""
    set previous {}
    set wiring 0
  }
  if {$current eq ""} continue
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "+"} {
      set wiring [expr {[lindex $tokens $index+1] in {ROUTED FIXED COVER NOSHIELD}}]
    } elseif {!$wiring || $token eq ";"} {
    } elseif {$token in {ROUTED FIXED COVER NOSHIELD NEW}} {
      set layer [lindex $tokens [incr index]]
      set previous {}
    } elseif {$token eq "TAPER"} {
    } elseif {$token eq "TAPERRULE" || $token eq "STYLE" || $token eq "MASK" || $token eq "SHAPE"} {
      incr index
    } elseif {$token eq "RECT"} {
      set index [expr {$index + 6}]
    } elseif {$token eq "("} {
      set x [lindex $tokens [incr index]]
      set y [lindex $tokens [incr index]]
      while {[lindex $tokens [incr index]] ne ")"} {}
      if {$previous ne {}} {
        if {$x eq "*"} { set x [lindex $previous 0] }
        if {$y eq "*"} { set y [lindex $previous 1] }
        set step [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        dict set length $layer [expr {[dict exists $length $layer] ? [dict get $length $layer] + $step : $step}]
        dict set routed $current 1
      }
      set previous [list $x $y]
    } elseif {[regexp {^[A-Za-z]} $token] && $layer ne "" && $previous ne {}} {
      # A via ends its segment here, so a point after it has no layer of its own.
      set previous {}
      set layer "after $token"
    } elseif {![regexp {^[A-Za-z]} $token]} {
      fail "strip wires: unparsed token '$token' of net $current: $text"
    }
    incr index
  }
}
close $stream
foreach layer [dict keys $length] {
  if {[string match "after *" $layer]} {
    fail "strip wires: a wire continues after a via, on net $current"
  }
}
set unrouted {}
foreach net $strip_nets {
  if {![dict exists $routed [$net getName]]} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  fail "strip wires: [llength $unrouted] strip nets have no wire in the DEF: [lrange $unrouted 0 9]"
}
set rows {}
set total 0.0
foreach layer [lsort -dictionary [dict keys $length]] {
  set value [microns [dict get $length $layer]]
  set total [expr {$total + $value}]
  lappend rows [list $layer [format %.2f $value]]
}
lappend rows [list total [format %.2f $total]]
table "Routed length of the strip nets by layer" {Layer {Length (um)}} $rows

# Compare wire and pin capacitance
set scene [sta::cmd_scene]
set wires {}
set pins {}
set ratios {}
set wire_total 0.0
set pin_total 0.0
set direction_nets [dict create]
# Channel inputs without a load inside the channel carry next to no pin capacitance
set idle_pin 0.05
set idle [dict create]
set idle_nets [dict create]
set idle_wire [dict create]
set direction_wire [dict create]
set direction_pin [dict create]
foreach net $strip_nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    fail "strip capacitance: the timer has no net [$net getName]"
  }
  set wire [expr {1e15 * [$sta_net wire_capacitance $scene max]}]
  set pin [expr {1e15 * [$sta_net pin_capacitance $scene max]}]
  lappend wires $wire
  lappend pins $pin
  lappend ratios [expr {$pin > 0 ? $wire / $pin : 1e9}]
  set wire_total [expr {$wire_total + $wire}]
  set pin_total [expr {$pin_total + $pin}]
  set direction [dict get $net_direction [$net getName]]
  if {$direction eq "top to channel" && $pin < $idle_pin} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "mfe_channel"} {
        regsub {\[\d+\]$} [[$iterm getMTerm] getName] "" port
      }
    }
    dict set idle [$net getName] $port
    dict incr idle_nets $port
    dict set idle_wire $port [expr {[dict exists $idle_wire $port] ? [dict get $idle_wire $port] + $wire : $wire}]
  }
  dict incr direction_nets $direction
  dict set direction_wire $direction [expr {[dict exists $direction_wire $direction] ? [dict get $direction_wire $direction] + $wire : $wire}]
  dict set direction_pin $direction [expr {[dict exists $direction_pin $direction] ? [dict get $direction_pin $direction] + $pin : $pin}]
}
set rows [list \
  [list "wire capacitance" [format %.1f $wire_total] [format %.2f [quantile $wires 0.5]] \
     [format %.2f [quantile $wires 0.9]] [format %.2f [quantile $wires 1.0]]] \
  [list "pin capacitance" [format %.1f $pin_total] [format %.2f [quantile $pins 0.5]] \
     [format %.2f [quantile $pins 0.9]] [format %.2f [quantile $pins 1.0]]] \
  [list "wire over pin" [format %.2f [expr {$wire_total / $pin_total}]] [format %.2f [quantile $ratios 0.5]] \
     [format %.2f [quantile $ratios 0.9]] [format %.2f [quantile $ratios 1.0]]]]
table "Capacitance of the strip nets at $corner (fF, ratio for the last row)" {Quantity Total Median {90th percentile} Largest} $rows
set rows {}
foreach direction [lsort [dict keys $direction_nets]] {
  set wire [dict get $direction_wire $direction]
  set pin [dict get $direction_pin $direction]
  lappend rows [list $direction [dict get $direction_nets $direction] [format %.1f $wire] [format %.1f $pin] \
    [format %.2f [expr {$wire / $pin}]]]
}
table "Capacitance of the strip nets by direction at $corner" {Direction Nets {Wire (fF)} {Pins (fF)} {Wire over pins}} $rows
table "Strip nets by wire capacitance" {{Wire capacitance} Nets} [bins $wires {1 2 5 10 20} fF]
table "Strip nets by wire over pin capacitance" {Ratio Nets} [bins $ratios {1 2 5 10 20} ""]

# Place the repair cells on the strip nets by row
set on_strip [dict create]
set idle_repair [dict create]
foreach net $strip_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $repair [$inst getName]]} {
      dict set on_strip [$inst getName] [list $inst [dict get $net_direction [$net getName]]]
      if {[dict exists $idle [$net getName]]} {
        dict set idle_repair [$inst getName] [dict get $idle [$net getName]]
      }
    }
  }
}
set repair_by_port [dict create]
foreach port [dict values $idle_repair] {
  dict incr repair_by_port $port
}
set rows {}
foreach port [lsort [dict keys $idle_nets]] {
  lappend rows [list $port [dict get $idle_nets $port] [format %.1f [dict get $idle_wire $port]] \
    [expr {[dict exists $repair_by_port $port] ? [dict get $repair_by_port $port] : 0}]]
}
if {$rows ne {}} {
  table "Strip nets into channel pins of under $idle_pin fF" \
    {{Channel port} Nets {Wire (fF)} {Repair cells}} $rows
}
set rows_y [lsort -real -decreasing -unique [lmap row [$block getRows] {microns [lindex [$row getOrigin] 1]}]]
set strip_rows {}
foreach y $rows_y {
  if {$y < $channel_bottom} {
    lappend strip_rows $y
  }
}
set bands {{1 1} {2 2} {3 3} {4 4} {5 5} {6 10} {11 20} {21 50} {51 100} {101 1000}}
set band_count [lrepeat [llength $bands] 0]
set band_x [lrepeat [llength $bands] {}]
foreach name [dict keys $on_strip] {
  lassign [dict get $on_strip $name] inst direction
  lassign [$inst getLocation] x y
  set row [expr {[lsearch -exact -real $strip_rows [microns $y]] + 1}]
  if {$row == 0} {
    fail "strip repair: $name lies on no row of the strip, at y [microns $y] um"
  }
  set band 0
  while {$row > [lindex $bands $band 1]} {
    incr band
  }
  lset band_count $band [expr {[lindex $band_count $band] + 1}]
  lset band_x $band [concat [lindex $band_x $band] [microns $x]]
}
set rows {}
foreach band $bands count $band_count xs $band_x {
  lassign $band first last
  if {$first > [llength $strip_rows]} break
  set last [expr {min($last, [llength $strip_rows])}]
  set label [expr {$first == $last ? "$first" : "$first to $last"}]
  set span [format "%.2f" [lindex $strip_rows $first-1]]
  if {$first != $last} {
    set span [format "%.2f to %.2f" [lindex $strip_rows $last-1] [lindex $strip_rows $first-1]]
  }
  set xs [lsort -real $xs]
  set extent [expr {$xs eq {} ? "" : [format "%.1f to %.1f" [lindex $xs 0] [lindex $xs end]]}]
  lappend rows [list $label $span $count $extent]
}
lappend rows [list total "" [dict size $on_strip] ""]
table "Repair cells of slew and capacitance on the strip nets, by row counted down from the channels" \
  {Rows {Row y (um)} Cells {x (um)}} $rows
puts "PASS strip nets: [llength $strip_nets] nets, [format %.1f $wire_total] fF of wire against [format %.1f $pin_total] fF of pins, [dict size $on_strip] repair cells on them"
