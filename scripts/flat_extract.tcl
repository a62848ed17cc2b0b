# Parasitics of one routed level

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLAT_THREADS)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLAT_MACRO_LEFS) {
  read_lef $lef
}

# Read the routed database
read_def $::env(FLAT_DEF)
puts "flat: read $::env(FLAT_DEF)"

# Extract and write
# The kit has one set of extraction rules, so the slow and the fast corner share this file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
puts "flat: wrote $::env(FLAT_SPEF)"
