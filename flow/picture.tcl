# ----------------------------------------------------------------------
# picture.tcl : placement picture from a DEF
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and taps would hide the cells
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
