# ==============================================================================
# load.tcl
# Kit views, corners and wire values for every stage
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $::env(SLOW_CELL_LIB)
read_liberty -corner fast $::env(FAST_CELL_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SRAM_FAST_LIBS) {
  read_liberty -corner fast $lib
}

proc load_design {} {
  if {[string match *.v $::env(STAGE_IN)]} {
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(STAGE_IN)
  }
  source $::env(RC_SCRIPT)
  read_sdc $::env(FLOW_SDC)
  set_dont_use $::env(DONT_USE_LAYOUT)
}

proc save_design {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}
