# layout picture from the DEF, with the partitions' abstracts and the kit's cells
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros and pins without the supply mesh
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(LAYOUT_PNG)
