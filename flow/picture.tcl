source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

read_lefs
read_def $::env(PICTURE_DEF)

# The supply grid covers the cells, so it stays out of the picture.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
