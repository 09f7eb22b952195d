source flow/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and supply straps; signal wiring and routing tracks stay off for a readable picture.
save_image -width 1600 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE_PNG)
