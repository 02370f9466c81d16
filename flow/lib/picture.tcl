set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The supply straps would hide the cells, so the picture shows cells, macros, pins and the outline.
# The longer side of the picture is 1200 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(1200.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_PICTURE)
