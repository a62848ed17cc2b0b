# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set tag "$mode/$corner"
sta::set_thread_count $::env(FLAT_THREADS)
set failures {}

# Stop on anything that keeps the check from running
proc give_up {reason} {
  puts "flat $::tag: CANNOT RUN: $reason"
  exit 2
}

proc require_file {path} {
  if {![file readable $path]} {
    give_up "missing file $path"
  }
}

# Check the inputs before the long reads
foreach variable {FLAT_LIMITS FLAT_TOP_NETLIST FLAT_CHANNEL_NETLIST FLAT_TOP_SPEF FLAT_CHANNEL_SPEF FLAT_SDC} {
  if {![info exists ::env($variable)]} {
    give_up "$variable is not set"
  }
  require_file $::env($variable)
}

# Read the limits
set limits {}
set stream [open $::env(FLAT_LIMITS)]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} {
    dict set limits [lrange $line 0 end-1] [lindex $line end]
  }
}
close $stream
foreach key {setup_wns hold_wns unannotated_nets skew crossing_skew} {
  if {![dict exists $limits $key]} {
    give_up "$::env(FLAT_LIMITS) gives no $key"
  }
}
puts "flat $tag: limits from $::env(FLAT_LIMITS)"

# Read the cells of the corner
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      give_up "no single $group $vt library at $corner"
    }
    read_liberty [lindex $files 0]
  }
}

# Read the macros
# The kit gives the SRAMs a typical view only, which stands at both corners.
foreach macro {fakeram_256x64 fakeram7_64x256} {
  require_file $platform/lib/NLDM/$macro.lib
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link both levels
# Black boxes are refused, so a cell without a library stops the link.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CHANNEL_NETLIST)
if {[catch {link_design -no_black_boxes mfe_top} message] || ![sta::network_is_linked]} {
  give_up "mfe_top does not link: $message"
}
set channels {}
foreach index {0 1 2 3} {
  set channel [get_cells -quiet u_channel_$index]
  if {[llength $channel] != 1 || [get_property $channel ref_name] ne "mfe_channel"} {
    give_up "u_channel_$index is no instance of mfe_channel"
  }
  lappend channels u_channel_$index
}
puts "flat $tag: linked mfe_top with [llength $channels] channel copies"

# Read the parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach channel $channels {
  read_spef -path $channel $::env(FLAT_CHANNEL_SPEF)
}
puts "flat $tag: read parasitics of the top and of each channel copy"

# Read the constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  give_up "the constraints stop: $message"
}

# Free the scan enable in shift
# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which would leave the gated registers without a clock. With the
# enable free every register is clocked, and the data paths of capture are
# timed beside the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Widen the bank macros' derate to 10%, as the channel's own constraints do, because
# the top's constraints name only the schedule store macro.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Check that every clock of the mode is there
set clock_names [dict get {func {clk_fold clk_half clk_step} shift {clk_scan}} $mode]
foreach name $clock_names {
  if {[llength [get_clocks -quiet $name]] != 1} {
    give_up "clock $name not found"
  }
}
set_propagated_clock [all_clocks]

# Count the nets without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
# Drivers of nets that have no load (unused sum or carry outputs) and outputs
# on no net at all (free spare cells) are left out.
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  give_up "no annotation count in the parasitics report"
}
set unannotated 0
set dangling 0
set lines [split $annotation \n]
set first [lsearch -regexp $lines {Found \d+ unannotated drivers}]
foreach line [lrange $lines $first+1 $first+$listed] {
  set pin [get_pins -quiet [string trim $line]]
  # The timer gives NULL for the net of a pin on no net.
  set nets [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && ($nets in {{} NULL} || [llength [get_pins -quiet -of_objects $nets]] == 1)} {
    incr dangling
  } else {
    incr unannotated
  }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "flat $tag: $unannotated loaded drivers without parasitics ($dangling without load left out), $partial partly annotated"

# Judge one figure against its limit
proc judge {name value limit relation {shown ""}} {
  set pass [expr "$value $relation $limit"]
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  lappend ::rows [list $name [expr {$shown eq "" ? $value : $shown}] "$relation $limit" $verdict]
  if {!$pass} {
    lappend ::failures $name
  }
}
set rows {}
judge "unannotated drivers" [expr {$unannotated + $partial}] [dict get $limits unannotated_nets] <=

# Measure setup and hold over the whole design
set setup_wns [format %.1f [sta::worst_slack -max]]
set setup_tns [format %.1f [sta::total_negative_slack -max]]
set hold_wns [format %.1f [sta::worst_slack -min]]
set hold_tns [format %.1f [sta::total_negative_slack -min]]
puts "flat $tag: setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"

# Keep the worst setup and hold paths in the log
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min
judge "setup WNS (ps)" $setup_wns [dict get $limits setup_wns] >=
judge "setup TNS (ps)" $setup_tns 0 >=
judge "hold WNS (ps)" $hold_wns [dict get $limits hold_wns] >=
judge "hold TNS (ps)" $hold_tns 0 >=
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {delay label} {max setup min hold} {
    set path [lindex [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts "flat $tag: $name $label WNS $slack ps"
  }
}

# Collect the clock arrival of every register
# Each register counts at the midpoint of its early and late arrival, which undoes the
# symmetric derates. The divider registers, which have a tap of their own at the root,
# and the macros are left out.
set arrivals {}
set clock_of {}
set counts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[string match fakeram* [get_property $instance ref_name]]} {
    continue
  }
  set cell [get_full_name $instance]
  if {[regexp {u_clock_divider\.(half|step)_q} $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    give_up "$cell is clocked by [llength $clocks] clocks"
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  set name [get_name $clocks]
  dict set clock_of $cell $name
  dict set arrivals $cell [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
  dict incr counts $name
}
dict for {name count} $counts {
  puts "flat $tag: $name reaches $count registers"
}

# Name the part of the design that holds a register
proc region {cell} {
  if {[regexp {^(u_channel_\d)/} $cell -> channel]} {
    return $channel
  }
  return top
}

# Judge insertion by clock and region, and skew by clock
foreach name $clock_names {
  set limit_key [list insertion $name]
  if {![dict exists $limits $limit_key]} {
    give_up "$::env(FLAT_LIMITS) gives no insertion limit for $name"
  }
  set all {}
  set by_region {}
  dict for {cell clock} $clock_of {
    if {$clock eq $name} {
      set time [dict get $arrivals $cell]
      lappend all $time
      dict lappend by_region [region $cell] $time
    }
  }
  if {![llength $all]} {
    give_up "$name reaches no register"
  }
  foreach part [concat top $channels] {
    if {![dict exists $by_region $part]} {
      # clk_step has no register inside a channel
      continue
    }
    set times [dict get $by_region $part]
    set early [format %.1f [tcl::mathfunc::min {*}$times]]
    set late [format %.1f [tcl::mathfunc::max {*}$times]]
    puts "flat $tag: $name at $part: [llength $times] registers, insertion $early to $late ps"
    judge "insertion $name $part (ps)" $late [dict get $limits $limit_key] <= "$early to $late"
  }
  set skew [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  judge "skew $name (ps)" $skew [dict get $limits skew] <=
}
if {$mode eq "func"} {
  foreach name {clk_fold clk_half} {
    foreach channel $channels {
      if {![llength [dict filter $clock_of script {cell clock} {expr {$clock eq $name && [string match $channel/* $cell]}}]]} {
        give_up "$name reaches no register in $channel"
      }
    }
  }
}

# Judge the skew across each crossing
# The skew of a path is its capture register's arrival less its launch register's, taken
# over the worst setup path and the worst hold path to every endpoint.
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} {
      continue
    }
    set worst {}
    set paths {}
    foreach delay {max min} {
      foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [[get_property $path_end startpoint] instance]]
        set end [get_full_name [[get_property $path_end endpoint] instance]]
        if {![dict exists $arrivals $start] || ![dict exists $arrivals $end]} {
          continue
        }
        set skew [expr {[dict get $arrivals $end] - [dict get $arrivals $start]}]
        set kind "[region $start] to [region $end]"
        regsub -all {u_channel_\d} $kind channel kind
        dict incr paths $kind
        if {![dict exists $worst $kind] || abs($skew) > abs([dict get $worst $kind])} {
          dict set worst $kind $skew
        }
      }
    }
    dict for {kind skew} $worst {
      set skew [format %.1f $skew]
      puts "flat $tag: crossing $launch to $capture, $kind: [dict get $paths $kind] paths, worst skew $skew ps"
      judge "crossing $launch to $capture, $kind (ps)" [expr {abs($skew)}] [dict get $limits crossing_skew] <=
    }
  }
}

# Print the table
puts ""
puts [format "%-48s %16s %8s  %s" "flat $tag" value limit verdict]
foreach row $rows {
  puts [format "%-48s %16s %8s  %s" {*}$row]
}
puts ""
if {[llength $failures]} {
  puts "flat $tag: FAIL ([llength $failures] missed: [join $failures {; }])"
  exit 1
}
puts "flat $tag: PASS"
exit 0
