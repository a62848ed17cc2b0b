# Timing of one level from its hand-off files

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set flat [expr {[info exists ::env(HANDOFF_FLAT_NETLIST)] && $::env(HANDOFF_FLAT_NETLIST) ne ""}]
set tag "$level $mode/$corner"
sta::set_thread_count $::env(HANDOFF_THREADS)

# Stop on anything that keeps the run from timing
proc give_up {reason} {
  puts "handoff-timing $::tag: CANNOT RUN: $reason"
  exit 2
}

proc require_file {path} {
  if {![file readable $path]} {
    give_up "missing file $path"
  }
}

foreach variable {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  require_file $::env($variable)
}

# Read the kit's cells of the corner
# The sequential cells come from copies whose clock gates pass the clock whatever their
# enables. With the kit's own files the timer leaves every register behind a gate untimed
# in shift, where the scan enable holds the gates open.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set folder [expr {$group eq "SEQ" ? $::env(HANDOFF_SEQ_LIBS) : "$platform/lib/NLDM"}]
    set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      give_up "no single $group $vt library at $corner"
    }
    read_liberty [lindex $files 0]
  }
}

# Read the macros' views of the corner
foreach file [string map [list %corner $corner] $::env(HANDOFF_MACRO_LIBS)] {
  require_file $file
  read_liberty $file
}

# Link the level
# Black boxes are refused, so a cell without a view stops the link. A flat run reads
# the channel's netlist in place of its view.
read_verilog $::env(HANDOFF_NETLIST)
if {$flat} {
  require_file $::env(HANDOFF_FLAT_NETLIST)
  read_verilog $::env(HANDOFF_FLAT_NETLIST)
}
if {[catch {link_design -no_black_boxes $level} message] || ![sta::network_is_linked]} {
  give_up "$level does not link: $message"
}

# Read the parasitics
read_spef $::env(HANDOFF_SPEF)
set copies {}
if {$flat} {
  require_file $::env(HANDOFF_FLAT_SPEF)
  foreach channel [get_cells -quiet -filter "ref_name == mfe_channel" *] {
    read_spef -path [get_full_name $channel] $::env(HANDOFF_FLAT_SPEF)
    lappend copies [get_full_name $channel]
  }
  if {![llength $copies]} {
    give_up "no channel copy to read flat"
  }
  puts "handoff-timing $tag: flat, with [llength $copies] channel copies"
}

# Read the constraints
# A flat run reads the project's own constraints with the tree built, because the top's
# hand-off constraints make the divided clocks on the top's clock muxes alone, and in a flat
# netlist the channels' registers behind their own muxes would then have no clock.
if {$flat} {
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
if {$flat} {
  # Widen the bank macros' derate to 10%, as the channel's own constraints do, because
  # the top's constraints name only the schedule store macro.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}
if {![llength [all_clocks]]} {
  give_up "the constraints make no clock"
}

# Report the worst slack
set setup [format %.3f [sta::worst_slack -max]]
set hold [format %.3f [sta::worst_slack -min]]
puts "handoff-timing $tag: setup WNS $setup ps, hold WNS $hold ps"

# Leave out the paths that stay inside one channel copy
# A view holds no such path, and the channel's own sign-off times them. What remains of a
# flat run, the top's paths and those across a channel's edge, is what the view stands for.
# A clock gate's enable check ends such a path too.
if {$flat} {
  set registers [all_registers -cells]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  foreach channel $copies {
    set starts {}
    set ends {}
    foreach cell [concat $registers $gates] {
      if {[string match $channel/* [get_full_name $cell]]} {
        lappend ends $cell
        if {[lsearch -exact $gates $cell] < 0} {
          lappend starts $cell
        }
      }
    }
    set_false_path -from $starts -to $ends
  }
  set setup [format %.3f [sta::worst_slack -max]]
  set hold [format %.3f [sta::worst_slack -min]]
  puts "handoff-timing $tag: across the channel edges and in the top, setup WNS $setup ps, hold WNS $hold ps"
}

# Name the worst paths and the typical-only views they pass
# A slack whose worst path passes such a view is an estimate.
set typical_only [expr {[info exists ::env(HANDOFF_TYPICAL_ONLY)] ? $::env(HANDOFF_TYPICAL_ONLY) : ""}]
foreach {delay kind} {max setup min hold} {
  # Take the worst path over every path group
  set path_end ""
  foreach candidate [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$path_end eq "" || [get_property $candidate slack] < [get_property $path_end slack]} {
      set path_end $candidate
    }
  }
  if {$path_end eq ""} {
    continue
  }
  set passed {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    foreach pattern $typical_only {
      if {[string match $pattern $reference] && [lsearch -exact $passed $reference] < 0} {
        lappend passed $reference
      }
    }
  }
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  puts "handoff-timing $tag: $kind path $from to $to, typical-only views passed: [expr {[llength $passed] ? [join $passed {, }] : "none"}]"
}
