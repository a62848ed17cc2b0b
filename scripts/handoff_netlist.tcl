# Hand-off netlist and parasitics of one routed level

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(HANDOFF_THREADS)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_MACRO_LEFS) {
  read_lef $lef
}

# Read the routed layout
read_def $::env(HANDOFF_DEF)
puts "handoff: read $::env(HANDOFF_DEF)"

# Write the netlist without fill and taps
# They have no timing view, so a timer links the netlist as it is. Netlist and parasitics
# come from the same layout and name every net alike.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern {FILLER* TAPCELL*} {
      if {[string match $pattern [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST) without [llength $physical_cells] fill and tap cells"

# Give the vias the kit's resistance
# The technology LEF has none, so without the kit's values every via would count as a short.
# Its values are in the units of the kit's Liberty, so one library is read for them.
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]
source $platform/setRC.tcl

# Extract and write
# The kit has one set of extraction rules, so this file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
