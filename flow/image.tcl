source flow/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and supply straps; signal wiring and routing tracks stay off for a readable picture.
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE_PNG)
