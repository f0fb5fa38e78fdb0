# ==============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ==============================================================================

# Each cluster holds the gates, scan flops and buffer below, with a clock gate
# in every fourth one. Clusters stand on a grid over the placed logic and take
# the name of the unit with most cells around them. Inputs are tied low and
# outputs left open. Gates and ties are kept by every later stage; flops are
# not marked, because the tree builder stops on a flop that it may not touch.

set spare_mix {
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_1    2
  xor2  sg13g2_xor2_1   1
  mux2  sg13g2_mux2_1   1
  a21oi sg13g2_a21oi_1  1
  buf   sg13g2_buf_2    1
  flop  sg13g2_sdfrbp_1 2
}
set spare_gate_master sg13g2_slgcp_1
set spare_tie_master  sg13g2_tielo
set spare_tie_fanout  8

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster count and grid
# ------------------------------------------------------------------------------

set logic {}
set keepouts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isBlock]} {
    set margin [expr {round(20 * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } elseif {[$inst getGroup] eq "NULL" && [string match u_* [$inst getName]]} {
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                        [lindex [split [$inst getName] .] 0]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set cells_per_cluster [expr {[tcl::mathop::+ {*}[lmap {kind master count} $spare_mix { set count }]] + 0.25}]
set clusters_wanted [expr {int(ceil(0.01 * [llength [$block getInsts]] / $cells_per_cluster))}]

# The unit with most cells within reach of a point, or nothing
set reach [expr {round(60 * $dbu)}]
proc spare_unit {x y} {
  set counts [dict create]
  foreach cell $::logic {
    lassign $cell cx cy unit
    if {abs($cx - $x) < $::reach && abs($cy - $y) < $::reach} {
      dict incr counts $unit
    }
  }
  set best ""
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  expr {$most >= 20 ? $best : ""}
}

proc spare_free {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# A finer grid until enough points fall on logic outside the macros,
# blockages and channels
set core [$block getCoreArea]
set columns [expr {max(2, int(round(sqrt($clusters_wanted * 1.5))))}]
while 1 {
  set rows [expr {max(2, int(round($columns / 1.5)))}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + round(([$core dx] * ($column + 0.5)) / $columns)}]
      set y [expr {[$core yMin] + round(([$core dy] * ($row + 0.5)) / $rows)}]
      if {![spare_free $x $y]} continue
      set unit [spare_unit $x $y]
      if {$unit ne ""} {
        lappend points [list $x $y $unit]
      }
    }
  }
  if {[llength $points] >= $clusters_wanted} break
  incr columns
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

proc spare_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set index 0
set spare_count 0
set tie_count 0
foreach point $points {
  lassign $point x y unit
  set prefix [format "spare_%s_%02d" $unit $index]

  set cells {}
  foreach {kind master count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [spare_cell ${prefix}_${kind}$k $master $x $y]
    }
  }
  if {$index % 4 == 0} {
    lappend cells [spare_cell ${prefix}_clock_gate0 $spare_gate_master $x $y]
  }
  incr spare_count [llength $cells]

  # Every input pin on a tie cell, at most the fanout limit each
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie_inst [spare_cell ${prefix}_tie$tie $spare_tie_master $x $y]
    set net [odb::dbNet_create $block ${prefix}_tie${tie}_net]
    [$tie_inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie_inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr tie
    incr tie_count
  }

  foreach inst $cells {
    if {![string match *_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}

puts [format "spares: %d clusters, %d spare cells and %d tie cells, %.2f%% of %d instances" \
  $index $spare_count $tie_count [expr {100.0 * $spare_count / ([llength [$block getInsts]] - $spare_count - $tie_count)}] \
  [expr {[llength [$block getInsts]] - $spare_count - $tie_count}]]
