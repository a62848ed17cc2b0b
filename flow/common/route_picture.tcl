# Routed picture

source $::env(FLOW_CONFIG)
set platform $::env(PLATFORM_DIR)
set results [file normalize $::env(FLOW_RESULTS)]

# Read the routed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results/9_final.def

# Draw the wires and macros without fill and supply
# The display controls work only inside the viewer, so the drawing runs as
# a script that the viewer sources before it closes.
set image $results/$design.routed.png
if {[info exists ::env(FLOW_PICTURE)]} {
  set image $::env(FLOW_PICTURE)
  set picture_width $::env(FLOW_PICTURE_WIDTH)
}
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "save_image -width $picture_width $image"] "; "] false
puts "saved $image"
