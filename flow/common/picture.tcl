read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(SPE_IN)

# cells and macros over the rows, without the supply grid; a routed layout also shows its signal wires
set layers false
if {[info exists ::env(SPE_PICTURE_WIRES)]} {
  set layers true
}
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Layers/* $layers] \
  $::env(SPE_PICTURE)
