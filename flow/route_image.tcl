source flow/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal and clock wiring over the cells; tracks and fill stay off.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE_PNG)
