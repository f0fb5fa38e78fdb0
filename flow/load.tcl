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
  source flow/wire_rc.tcl
  read_sdc $::env(FLOW_SDC)
  set_dont_use $::env(DONT_USE_LAYOUT)
}

proc save_design {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# Repair and clock buffers join no group, and legalizing pushes any that land
# in a channel out of it, hundreds of microns from their loads. Each one inside
# a channel joins that channel's group before legalizing.
proc join_channel_groups {} {
  set block [ord::get_db_block]
  set channels {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel x_low y_low x_high y_high group
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "channel groups: $joined cells joined"
}
