read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(BUILD)/final.def

# view
# Metal1 rails and the Metal4 and Metal5 routing cover the SRAMs at this scale, so the picture
# keeps the Metal2 and Metal3 routing, the TopMetal1 straps and the macro outlines.
set view {}
foreach {control visible} {
  Instances/StdCells/* false
  Instances/Physical/* false
  Misc/Instances/Pins false
  Misc/Instances/Blockages false
  Layers/Metal1 false
  Layers/Metal4 false
  Layers/Metal5 false
} {
  lappend view -display_option [list $control $visible]
}
file mkdir doc
save_image -width 1000 {*}$view $::env(PICTURE)
