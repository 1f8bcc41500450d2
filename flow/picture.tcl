# LAYOUT
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells and signal pins only: the supply straps would hide the placement.
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Layers/M6" false
  "Layers/M7" false
  "Layers/M8" false
  "Layers/M9" false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
