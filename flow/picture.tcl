foreach lef $::env(LPM_LEFS) {
  read_lef $lef
}
read_def $::env(LPM_DEF)

# the display controls work only in the GUI, so the supply nets are hidden through save_image itself
set resolution [expr {[info exists ::env(LPM_PICTURE_RESOLUTION)] ? $::env(LPM_PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LPM_PICTURE)
