# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add vias between layer pairs, some with a wider cut pitch
proc connect_layers {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    set options [list -grid $grid -layers [list $lower $upper]]
    if {$cut_pitch ne ""} {
      lappend options -cut_pitch $cut_pitch
    }
    add_pdn_connect {*}$options
  }
}

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
connect_layers core $pdn_connects

# Join the macros to the grid
foreach {cell connects} $pdn_macro_grids {
  define_pdn_grid -name macro_$cell -voltage_domains CORE -macro -cells $cell -halo $macro_halo
  connect_layers macro_$cell $connects
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
