# ==============================================================================
# keepouts.tcl
# Cells that global placement leaves inside the soft keep-outs are moved out
# ==============================================================================

# Global placement leaves a few dozen cells just inside the corridor, the
# strip and the pin escapes, at every target density tried on the derivative
# outline (0.68 to 0.80), and 36 on the 3.0 layout. Each is moved to the nearest edge of
# its keep-out where it lands in free area: inside the core, clear of the
# other keep-outs, the channels and the macros with their halos.

proc move_out_of_keepouts {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core  [$block getCoreArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set taken $keepouts
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set step [expr {round($dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set keepout {}
    foreach k $keepouts {
      lassign $k x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set keepout $k; break }
    }
    if {$keepout eq ""} continue
    lassign $keepout x0 y0 x1 y1
    set hw [expr {$width / 2 + $step}]
    set hh [expr {$height / 2 + $step}]
    set best {}
    foreach {nx ny} [list [expr {$x0 - $hw}] $cy [expr {$x1 + $hw}] $cy $cx [expr {$y0 - $hh}] $cx [expr {$y1 + $hh}]] {
      if {$nx - $width / 2 < [$core xMin] || $nx + $width / 2 > [$core xMax] ||
          $ny - $height / 2 < [$core yMin] || $ny + $height / 2 > [$core yMax]} continue
      set clear 1
      foreach t $taken {
        lassign $t tx0 ty0 tx1 ty1
        if {$nx + $width / 2 > $tx0 && $nx - $width / 2 < $tx1 && $ny + $height / 2 > $ty0 && $ny - $height / 2 < $ty1} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [expr {abs($nx - $cx) + abs($ny - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
    }
    if {$best eq ""} {
      error "keep-outs: no free edge for [$inst getName]"
    }
    lassign $best distance nx ny
    $inst setLocation [expr {$nx - $width / 2}] [expr {$ny - $height / 2}]
    incr moved
  }
  puts "keep-outs: $moved cells moved out after global placement"
}
