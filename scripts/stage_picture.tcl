# ==============================================================================
# stage_picture.tcl
# Picture of a stage's layout from its DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and any wires the stage has routed
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
