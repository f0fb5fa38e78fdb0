# ==============================================================================
# cts.tcl
# Clock controllers, clk_core trunk and spine, clock trees
# ==============================================================================

source flow/back_end_load.tcl
load_back_end

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um {value} { expr {round($value * $::dbu)} }

# ------------------------------------------------------------------------------
# Clock controllers at the clock pins
# ------------------------------------------------------------------------------

# The OCCs and the ring test mux are drawn into a box at the south-west
# corner, keeping their relative order, so that every cell of them lies within
# CLOCK_CONTROL_REACH of the clock pins.
set controllers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_occ_core.* $name] || [string match u_occ_smp.* $name] ||
      [string match u_ring_clk_mux.* $name]} {
    lappend controllers $inst
  }
}

set xs [lmap inst $controllers { [$inst getBBox] xMin }]
set ys [lmap inst $controllers { [$inst getBBox] yMin }]
set x_low  [tcl::mathfunc::min {*}$xs]
set y_low  [tcl::mathfunc::min {*}$ys]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
set box_x  [expr {[$core xMin] + [um 2]}]
set box_y  [expr {[$core yMin] + [um 2]}]
set box_w  [um $::env(CLOCK_CONTROL_BOX)]
foreach inst $controllers {
  set box [$inst getBBox]
  set x [expr {$box_x + ([$box xMin] - $x_low) * $box_w / $x_span}]
  set y [expr {$box_y + ([$box yMin] - $y_low) * $box_w / $y_span}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# The inverters that clock the controllers' falling-edge registers carry no
# controller name, and were left where placement put them, up to 300 um from
# their registers (166 ps clock slew at the typical corner). Each one joins
# its register.
set named [llength $controllers]
foreach inst [lrange $controllers 0 [expr {$named - 1}]] {
  if {![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver [$driver getInst]
  if {[lsearch -exact $controllers $driver] >= 0 || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} continue
  $driver setLocation {*}[$inst getLocation]
  $driver setPlacementStatus PLACED
  lappend controllers $driver
}
puts "clock controllers: $named cells moved to the south-west corner, [expr {[llength $controllers] - $named}] clock inverters beside their registers"

# Legalizing the whole block pushed controllers 20 um out of a crowded box
# (100.5 um reach). Each one takes the next free site of its row instead, in
# the order of the box, and is held FIRM so that the other cells move away.
set row_first [lindex [$block getRows] 0]
set row_h     [[$row_first getSite] getHeight]
set site_w    [[$row_first getSite] getWidth]
set row_ends  [dict create]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $controllers] {
  set box  [$inst getBBox]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMin] + [um 20]} continue
    set distance [expr {abs([$row_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set row_box [$best getBBox]
  set x [expr {[$row_box xMin] + int(ceil(double([$box xMin] - [$row_box xMin]) / $site_w)) * $site_w}]
  set y [$row_box yMin]
  if {[dict exists $row_ends $y]} {
    set x [expr {max($x, [dict get $row_ends $y])}]
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set row_ends $y [expr {$x + [[$inst getMaster] getWidth]}]
}

# Each OCC's own registers take its clock pin through one buffer, so that the
# pin drives no more than Liberty's fanout of 8. The gates and muxes of the
# clock path stay on the pin.
foreach port {clk_core clk_smp} {
  set registers {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER_CELL) -load_pins $registers \
    -buffer_name ${port}_registers -net_name ${port}_registers
}

# Every port meets its logic through a buffer. clk_shift otherwise runs from
# the pin straight into both OCCs and the ring test mux.
set shift_loads [lmap iterm [[[$block findBTerm clk_shift] getNet] getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER_CELL) -load_pins $shift_loads \
  -buffer_name clk_shift_port -net_name clk_shift_port

# ------------------------------------------------------------------------------
# SRAM output registers
# ------------------------------------------------------------------------------

# Every SRAM output bit is registered next to its macro, because a read leaves
# little of the period. The output registers are packed in pin order into the
# nearest rows on the side of their pins, and held there through every later
# legalizing. Released, those of u_snap_ram0 drifted up to 224.5 um along
# their row by the end of 3.0's layout. Each one leaves room on its right
# for the largest size of its cell, so that a register the repairs upsize
# overlaps no held neighbour, and stays within its macro's width, which is
# that of the macro's channel.
proc output_load {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} { return [lindex $loads 0] }
  return ""
}

proc growth {master} {
  regsub {_[0-9]+$} [$master getName] {} base
  set grown 0
  foreach size {1 2 4 8} {
    set other [[ord::get_db] findMaster ${base}_$size]
    if {$other ne "NULL"} {
      set grown [expr {max($grown, [$other getWidth] - [$master getWidth])}]
    }
  }
  return $grown
}

proc output_register {iterm} {
  set chain {}
  set load [output_load [$iterm getNet]]
  while {$load ne "" && ![[[$load getInst] getMaster] isSequential]} {
    set inst [$load getInst]
    set output [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $output] != 1 || [llength [$inst getITerms]] > 4} {
      return {}
    }
    lappend chain $inst
    set load [output_load [[lindex $output 0] getNet]]
  }
  if {$load eq "" || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
    return {}
  }
  list [$load getInst] $chain
}

set halo [um $::env(MACRO_HALO)]
set held_registers {}
set drift 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set macro_box [$macro getBBox]
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set found [output_register $iterm]
    if {![llength $found]} continue
    set box [$iterm getBBox]
    lappend registers [list {*}$found [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $registers]} continue
  set own_channel [regsub {^u_([^.]+)\..*$} [$macro getName] {channel_\1}]

  # Rows beyond the halo on the side of the pins, nearest first
  set below [expr {[lindex $registers 0 3] < ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set edge  [expr {$below ? [$macro_box yMin] - $halo : [$macro_box yMax] + $halo}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} continue
    if {$below ? [$box yMax] > $edge : [$box yMin] < $edge} continue
    lappend rows [list $row [expr {abs(($below ? [$box yMax] : [$box yMin]) - $edge)}]]
  }
  set rows [lrange [lsort -integer -index 1 $rows] 0 9]
  foreach item $rows {
    set cursor([lindex $item 0]) [[[lindex $item 0] getBBox] xMin]
  }

  # Each register takes the row where it lands nearest its pin, counting the
  # distance across rows and along them, so that wide macros with many
  # outputs spread over the rows instead of drifting along the first one.
  foreach register [lsort -integer -index 2 $registers] {
    lassign $register inst chain pin_x
    set width [[$inst getMaster] getWidth]
    set grown [growth [$inst getMaster]]
    set best {}
    foreach item $rows {
      lassign $item row distance
      set box  [$row getBBox]
      set site [[$row getSite] getWidth]
      set upper [expr {min([$box xMax], [$macro_box xMax]) - $width - $grown}]
      set x [expr {min(max($pin_x - $width / 2, $cursor($row), [$macro_box xMin]), $upper)}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
      if {$x > $upper} {
        set x [expr {$x - $site}]
      }
      if {$x < $cursor($row)} continue
      set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq ""} continue
    lassign $best cost row x
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM

    # A register that global placement left in another macro's channel joined
    # that channel's group, and legalizing would put it back there.
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] ne $own_channel} {
      $group removeInst $inst
      set group NULL
    }
    foreach buffer $chain {
      $buffer setLocation $x [$box yMin]
      if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
        $group addInst $buffer
      }
    }
    set cursor($row) [expr {$x + $width + $grown}]
    lappend held_registers $inst
    set drift [expr {max($drift, abs($x + $width / 2 - $pin_x))}]
  }
}
join_channel_groups
detailed_placement
puts [format "SRAM output registers packed beside their pins: %d, farthest %.1f um along the row from its pin" \
  [llength $held_registers] [expr {double($drift) / $dbu}]]

# ------------------------------------------------------------------------------
# clk_core sinks in 16 tap clusters
# ------------------------------------------------------------------------------

set mode_mux  [$block findInst u_occ_core.u_mode_mux.u_cell]
set root_net  [[$mode_mux findITerm X] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [$iterm getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                             [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "clk_core: [llength $sinks] sinks on [$root_net getName]"

# Halves of equal count, cut across x (index 1) or y (index 2)
proc halves {items index} {
  set sorted [lsort -integer -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

proc quarters {items} {
  set result {}
  foreach half [halves $items 1] {
    lappend result {*}[halves $half 2]
  }
  return $result
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# ------------------------------------------------------------------------------
# Trunk, spine and tap cells
# ------------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_master   [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set trunk_nets   {}
set trunk_cells  {}

proc clock_cell {name master location input_net} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::trunk_cells $name
  return $net
}

# ------------------------------------------------------------------------------
# Clock gates and bank buffers
# ------------------------------------------------------------------------------

# Functional gates are found by cell and instance name, which leaves out the
# OCCs' own gates and the spare cells. Each gate drives one bank buffer, and
# the bank's registers move to that buffer's net, which gets a tree of its own.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set bank_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER_CELL)]
set bank_nets {}
set bank_index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getMaster] ne $gate_master || ![string match *.u_gate_* $name] ||
      [string match u_occ_* $name]} continue
  if {[[$inst findITerm CLK] getNet] ne $root_net} {
    puts "stage check failed: clock gate $name is not on the clk_core root net"
    exit 1
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  if {$gated_net ne "NULL"} {
    set loads [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  }
  if {![llength $loads]} {
    puts "stage check failed: clock gate $name drives nothing"
    exit 1
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  # A gate named in CLOCK_GATES_AT_BANK stands at the centre of its registers
  # instead of at its enable logic, for trials
  foreach pattern $::env(CLOCK_GATES_AT_BANK) {
    if {![string match $pattern $name]} continue
    set xs [lmap iterm $loads { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
    set ys [lmap iterm $loads { expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2} }]
    $inst setLocation [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts "clock gate $name moved to the centre of its [llength $loads] registers"
  }

  set bank_net [clock_cell clock_bank_$bank_index $bank_master [$inst getLocation] $gated_net]
  foreach iterm $loads {
    $iterm connect $bank_net
  }
  set bank_pins($bank_index) [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  puts [format "  clock_bank_%-3d %4d sinks behind %s" $bank_index [llength $loads] $name]
  lappend bank_nets $bank_net
  incr bank_index
}
set gated_sinks 0
foreach {bank pins} [array get bank_pins] {
  incr gated_sinks [llength $pins]
}
puts "clock gates: $bank_index gates, $gated_sinks gated sinks"

# ------------------------------------------------------------------------------
# Trunk and spine
# ------------------------------------------------------------------------------

# Free the root net for the trunk
foreach sink $sinks {
  [lindex $sink 0] disconnect
}

# Trunk from the mode mux to the centre of the core, one buffer every
# CLOCK_TRUNK_SEGMENT microns of Manhattan length.
set start [list [[$mode_mux getBBox] xMax] [[$mode_mux getBBox] yMin]]
set spine_root [list [expr {([$core xMin] + [$core xMax]) / 2}] \
                     [expr {([$core yMin] + [$core yMax]) / 2}]]
set length [expr {abs([lindex $spine_root 0] - [lindex $start 0]) +
                  abs([lindex $spine_root 1] - [lindex $start 1])}]
set stops [expr {max(2, int(ceil(double($length) / [um $::env(CLOCK_TRUNK_SEGMENT)])) + 1)}]
set net $root_net
lappend trunk_nets $root_net
for {set i 0} {$i < $stops} {incr i} {
  set share [expr {double($i) / ($stops - 1)}]
  set x [expr {int([lindex $start 0] + $share * ([lindex $spine_root 0] - [lindex $start 0]))}]
  set y [expr {int([lindex $start 1] + $share * ([lindex $spine_root 1] - [lindex $start 1]))}]
  set feed_net $net
  set net [clock_cell clock_trunk_$i $trunk_master [list $x $y] $net]
  lappend trunk_nets $net
}
puts "clk_core trunk: $stops buffers over [format %.0f [expr {double($length) / $dbu}]] um"

# Gate spine: the clock gates leave the trunk beside its last buffer, so that
# they see the clock one spine level ahead of the taps, which pays for part
# of the gate and its bank buffer. A root buffer there drives one buffer for
# each group of at most eight gates. The group buffers stand midway between
# the root and their gates, which made the banks 0.09 ns earlier than group
# buffers at the gates. More roots made the banks earlier still, but they
# loaded the last trunk net and delayed every tap.
set gate_sinks  [lmap sink $sinks { expr {[[[lindex $sink 0] getInst] getMaster] eq $gate_master ? $sink : [continue]} }]
set sinks       [lmap sink $sinks { expr {[[[lindex $sink 0] getInst] getMaster] ne $gate_master ? $sink : [continue]} }]
proc groups_of {items limit index} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set result {}
  foreach half [halves $items $index] {
    lappend result {*}[groups_of $half $limit [expr {3 - $index}]]
  }
  return $result
}
if {[llength $gate_sinks]} {
  set gate_groups [groups_of $gate_sinks 8 1]
  if {[llength $gate_groups] > 8} {
    puts "stage check failed: [llength $gate_sinks] clock gates need more than one level of gate spine"
    exit 1
  }
  set gate_root_net [clock_cell clock_gate_root $trunk_master $spine_root $feed_net]
  lappend trunk_nets $gate_root_net
  set group_index 0
  foreach group $gate_groups {
    lassign [centre $group] x y
    set location [list [expr {([lindex $spine_root 0] + $x) / 2}] [expr {([lindex $spine_root 1] + $y) / 2}]]
    set group_net [clock_cell clock_gate_group_$group_index $tap_master $location $gate_root_net]
    lappend trunk_nets $group_net
    foreach sink $group {
      [lindex $sink 0] connect $group_net
    }
    incr group_index
  }
  puts "clk_core gate spine: [llength $gate_sinks] gates in $group_index groups"
}

# Spine: the last trunk buffer drives four quadrant buffers, each of which
# drives four taps. Every cell stands at the centre of the sinks it serves.
# The quarters are cut by the count of all registers, gated ones included, so
# that a tap covers a compact area also where most of its registers are gated.
# Gated registers are counted by place only and stay on their banks.
set places $sinks
foreach bank_net $bank_nets {
  foreach iterm [$bank_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend places [list {} [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc tap_sinks {items} {
  lmap item $items { expr {[lindex $item 0] ne {} ? $item : [continue]} }
}

set spine_net $net
set tap_nets  {}
set sram_sinks {}
set quadrant_index 0
foreach quadrant [quarters $places] {
  set quadrant_net [clock_cell clock_spine_$quadrant_index $trunk_master [centre [tap_sinks $quadrant]] $spine_net]
  lappend trunk_nets $quadrant_net
  foreach cluster [quarters $quadrant] {
    set cluster [tap_sinks $cluster]
    # A cluster of gated registers alone has no tap sink and gets no tap
    if {![llength $cluster]} {
      puts "  cluster [llength $tap_nets] of quadrant $quadrant_index holds gated registers only: no tap"
      continue
    }
    set tap [llength $tap_nets]
    set tap_net [clock_cell clock_tap_$tap $tap_master [centre $cluster] $quadrant_net]
    set tap_pins($tap) {}
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm connect $tap_net
      if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        lappend tap_pins($tap) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend sram_sinks [list $iterm $tap]
      }
    }
    lappend tap_nets $tap_net
  }
  incr quadrant_index
}
puts "clk_core spine: 4 quadrant buffers, [llength $tap_nets] taps"
foreach tap_net $tap_nets {
  set loads [lmap iterm [$tap_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getBBox] : [continue]} }]
  set span [expr {[tcl::mathfunc::max {*}[lmap box $loads { $box xMax }]] - [tcl::mathfunc::min {*}[lmap box $loads { $box xMin }]] +
                  [tcl::mathfunc::max {*}[lmap box $loads { $box yMax }]] - [tcl::mathfunc::min {*}[lmap box $loads { $box yMin }]]}]
  puts [format "  tap %-20s %4d sinks, span %4.0f um" [$tap_net getName] [llength $loads] [expr {double($span) / $dbu}]]
}

global_connect

# Double width and spacing on the trunk and spine wires, which routing keeps
# to Metal4 and Metal5 as clock nets that reach no register.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

join_channel_groups

detailed_placement
foreach inst [concat $controllers [lmap name $trunk_cells { $block findInst $name }]] {
  $inst setPlacementStatus FIRM
}

# Reach of the clock controllers from the nearest clock pin
set clock_pins [lmap name {clk_core clk_smp clk_ring clk_shift} { [$block findBTerm $name] getBBox }]
set reach 0
foreach inst $controllers {
  set box [$inst getBBox]
  set nearest [tcl::mathfunc::min {*}[lmap pin $clock_pins {
    expr {hypot([$box xMax] - [$pin xMin], max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax], 0))}
  }]]
  set reach [expr {max($reach, $nearest)}]
}
set reach [expr {double($reach) / $dbu}]
puts [format "clock controllers: farthest cell %.1f um from a clock pin" $reach]
if {$reach > $::env(CLOCK_CONTROL_REACH)} {
  puts "stage check failed: clock controllers beyond $::env(CLOCK_CONTROL_REACH) um"
  exit 1
}

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

set smp_root  [[[$block findInst u_occ_smp.u_mode_mux.u_cell] findITerm X] getNet]
set ring_root [[[$block findInst u_ring_clk_mux.u_mux.u_cell] findITerm X] getNet]
set tree_nets [concat [lmap net [concat $tap_nets $bank_nets] { $net getName }] [$smp_root getName] [$ring_root getName]]

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr none
set_propagated_clock [all_clocks]
join_channel_groups
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# An SRAM read leaves little of the period, so each SRAM clock pin is taken
# off its leaf and driven from its tap through a buffer of its own. The pin
# then sees the clock ahead of the registers of its tap, which the read paths
# gain and the address and write paths can spare.
set sram_index 0
foreach sink $sram_sinks {
  lassign $sink iterm tap
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set tap_net [[[$block findInst clock_tap_$tap] findITerm X] getNet]
  $iterm disconnect
  $iterm connect [clock_cell clock_sram_$sram_index $tap_master $location $tap_net]
  incr sram_index
}
global_connect
join_channel_groups
detailed_placement
estimate_parasitics -placement
puts "SRAM clocks: $sram_index pins driven from their taps"

# ------------------------------------------------------------------------------
# Fanout of the taps
# ------------------------------------------------------------------------------

# The tree builder can leave more than Liberty's fanout of 8 on a tap or a
# bank buffer, and the SRAM buffers add to it. Copies of a tap on the same
# input net take the eastern loads, at most 8 each, so that no load moves a
# level down. Each branch that is balanced on its own is a group with its
# drivers and its sinks: the tree of every tap and of every gated bank.
set groups {}
foreach tap [lsort -integer [array names tap_pins]] {
  dict set groups "tap $tap" [list clock_tap_$tap]
  set group_pins(tap\ $tap) $tap_pins($tap)
}
foreach bank [lsort -integer [array names bank_pins]] {
  dict set groups "bank $bank" [list clock_bank_$bank]
  set group_pins(bank\ $bank) $bank_pins($bank)
}

foreach driver [concat {*}[dict values $groups]] {
  set inst  [$block findInst $driver]
  set net   [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 1 $loads]

  # A gate drives exactly one buffer, so a bank buffer gets buffers below it
  # instead, each taking at most 8 of its loads from west to east. Its bank
  # comes one level later and is padded less.
  if {[string match clock_bank_* $driver]} {
    set parts [expr {([llength $loads] + 7) / 8}]
    set size  [expr {([llength $loads] + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
      set part_net [clock_cell ${driver}_part_$part [$inst getMaster] [$inst getLocation] $net]
      foreach load [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $part_net
      }
    }
    puts "$driver: [llength $loads] loads split under $parts buffers"
    continue
  }

  # More than 16 loads take more copies, each of at most 8 from west to east
  set input_net [[$inst findITerm A] getNet]
  set parts [expr {([llength $loads] + 7) / 8}]
  set size  [expr {([llength $loads] + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set copy [expr {$part == 1 ? "${driver}_copy" : "${driver}_copy_$part"}]
    set copy_net [clock_cell $copy [$inst getMaster] [$inst getLocation] $input_net]
    foreach load [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    dict for {group drivers} $groups {
      if {$driver in $drivers} {
        dict lappend groups $group $copy
      }
    }
  }
  puts "$driver: [llength $loads] loads shared with [expr {$parts - 1}] copies"
}
global_connect
join_channel_groups
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance of the taps and banks
# ------------------------------------------------------------------------------

# The tree builder balances each tap and bank on its own, so groups that end
# early get copies of the tap cell at their drivers' outputs until they meet
# the latest one at the slow corner. The taps, which have no gate, usually
# take most of them. A group takes a pad only where it ends more than a
# quarter of a pad short, so that no group overshoots the latest by more
# than that and raises the insertion.
proc mean_arrival {pins clock corner} {
  set head "($clock ^) r "
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

proc every {pins step} {
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [lindex $pins $i]
  }
  return $sample
}

proc insert_pad {name root_inst cell location} {
  set net [[[$::block findInst $root_inst] findITerm X] getNet]
  insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
    -buffer_name ${name}_pad -net_name ${name}_pad
}

proc driver_location {driver} {
  set box [[$::block findInst $driver] getBBox]
  list [expr {double([$box xMax]) / $::dbu + 1}] [expr {double([$box yMin]) / $::dbu}]
}

proc pad_group {drivers} {
  foreach driver $drivers {
    insert_pad $driver $driver $::env(CLOCK_TAP_CELL) [driver_location $driver]
  }
}

set group_means {}
foreach group [dict keys $groups] {
  set group_sample($group) [lmap name [every $group_pins($group) 8] { get_pins $name }]
  dict set group_means $group [mean_arrival $group_sample($group) clk_core slow]
}

# The latest groups, where at most three end more than 0.05 ns behind all
# the others, set the insertion alone. Each is moved to the trunk end: a
# tap from its quadrant buffer, one level earlier, and a bank's gate from
# its gate group buffer, two levels earlier. A tap that holds the SRAM
# output rows in the channels between stacked macros can end that late, and
# so can the banks of the resampler, whose registers spread over the core
# (its first stage ended 0.10 ns behind the next group and took insertion
# over 2.7 ns). The cut is taken at the widest step among the four latest.
set ranked [lsort -real -decreasing -stride 2 -index 1 $group_means]
set late {}
set widest 0.05
for {set rank 0} {$rank < 3} {incr rank} {
  set step [expr {[lindex $ranked [expr {2 * $rank + 1}]] - [lindex $ranked [expr {2 * $rank + 3}]]}]
  if {$step > $widest} {
    set widest $step
    set late [lmap {group mean} [lrange $ranked 0 [expr {2 * $rank + 1}]] { set group }]
  }
}
foreach group $late {
  if {[string match "tap *" $group]} {
    set inputs [lmap driver [dict get $groups $group] { [$block findInst $driver] findITerm A }]
  } else {
    set bank_input [[[$block findInst [lindex [dict get $groups $group] 0]] findITerm A] getNet]
    set inputs [list [[[$bank_input getFirstOutput] getInst] findITerm CLK]]
  }
  foreach input $inputs {
    $input disconnect
    $input connect $spine_net
  }
}
if {[llength $late]} {
  set before $group_means
  estimate_parasitics -placement
  foreach group [dict keys $groups] {
    dict set group_means $group [mean_arrival $group_sample($group) clk_core slow]
  }
  foreach group $late {
    puts [format "%s: mean %.3f ns, %.3f ns step behind it, moved to the trunk end, now %.3f ns" \
      $group [dict get $before $group] $widest [dict get $group_means $group]]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $group_means]]
set earliest_group [lindex [lsort -real -stride 2 -index 1 $group_means] 0]
set before [dict get $group_means $earliest_group]
pad_group [dict get $groups $earliest_group]
set unit [expr {[mean_arrival $group_sample($earliest_group) clk_core slow] - $before}]
puts [format "taps and banks: latest mean arrival %.3f ns, pad buffer %.3f ns" $latest $unit]
foreach group [dict keys $groups] {
  set count [expr {int(floor(($latest - [dict get $group_means $group]) / $unit + 0.25))}]
  if {$group eq $earliest_group} {
    incr count -1
  }
  for {set i 0} {$i < $count} {incr i} {
    pad_group [dict get $groups $group]
  }
  puts [format "  %-8s: mean %.3f ns, %d buffers, now %.3f ns" $group [dict get $group_means $group] \
    [expr {$count + ($group eq $earliest_group)}] [mean_arrival $group_sample($group) clk_core slow]]
}

foreach sink $sram_sinks {
  lassign $sink iterm tap
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "  SRAM clock %-40s %.3f ns, tap %2d registers %.3f ns" [get_full_name $pin] \
    [mean_arrival [list $pin] clk_core slow] $tap [mean_arrival $group_sample(tap\ $tap) clk_core slow]]
}

# ------------------------------------------------------------------------------
# SRAM clock arrivals
# ------------------------------------------------------------------------------

# A lead of an SRAM clock pin on the registers helps its read and its input
# hold, but counts in the domain's skew. Each pin is therefore planned no
# earlier than the latest register arrival less the skew limit and a margin
# (slow corner), and padded at its buffer until it arrives there. It may
# stand later as long as its read keeps SRAM_READ_MARGIN of slack.
proc read_slack {pin} {
  set port [string index [lindex [split [get_full_name $pin] /] end] 0]
  set outputs [get_pins -quiet "[get_full_name [$pin instance]]/${port}_DOUT*"]
  if {![llength $outputs]} { return none }
  set paths [find_timing_paths -from $pin -through $outputs -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} { return none }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set register_pins {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[string match u_occ_* $name] || [string match u_ring_clk_mux* $name]} continue
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
  lappend register_pins $pin
}
set latest_register [tcl::mathfunc::max {*}[lmap pin $register_pins { mean_arrival [list $pin] clk_core slow }]]
set planned [expr {$latest_register - $::env(CLOCK_SKEW_LIMIT) + $::env(SRAM_SKEW_MARGIN)}]
puts [format "SRAM clock plan: latest register %.3f ns, planned arrival from %.3f ns" $latest_register $planned]

set plan [open $::env(STAGE_OUT).sram_arrivals.tsv w]
puts $plan "pin\tlatest_register_ns\tplanned_ns\tlatest_allowed_ns\ttree_ns\tbuilt_ns\tpads\tread_slack_ns"
set sram_index 0
foreach sink $sram_sinks {
  lassign $sink iterm tap
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set tree [mean_arrival [list $pin] clk_core slow]
  set pads 0
  while {[mean_arrival [list $pin] clk_core slow] < $planned && $pads < 12} {
    insert_pad clock_sram_$sram_index clock_sram_$sram_index $::env(CLOCK_PAD_BUFFER_CELL) \
      [driver_location clock_sram_$sram_index]
    incr pads
  }
  set built [mean_arrival [list $pin] clk_core slow]
  set slack [read_slack $pin]
  if {$slack eq "none"} {
    puts "stage check failed: no read path from $name"
    exit 1
  }
  set allowed [expr {$built + $slack - $::env(SRAM_READ_MARGIN)}]
  puts $plan [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.3f" $name $latest_register $planned \
    $allowed $tree $built $pads $slack]
  puts [format "  SRAM clock %-40s tree %.3f ns, %d pads, built %.3f ns, read slack %.3f ns" $name $tree $pads $built $slack]
  if {$built < $planned || $built > $allowed} {
    puts "stage check failed: $name arrives at $built ns, outside its window $planned to $allowed ns"
    exit 1
  }
  incr sram_index
}
close $plan
global_connect
join_channel_groups
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance of clk_smp and clk_ring against clk_core
# ------------------------------------------------------------------------------

# In shift mode clk_shift reaches every flop through one of the three trees,
# so the trees are padded at their roots until clk_shift arrives at the same
# mean time in each, at both corners. Means come from a sample of the sinks.
set ::clock_tree_built 1

set core_sample [every [all_registers -clock clk_core -clock_pins] 10]
set smp_sample  [every [all_registers -clock clk_smp -clock_pins] 2]
set ring_sample [all_registers -clock clk_ring -clock_pins]
set core_mean   [lmap corner {slow fast} { mean_arrival $core_sample clk_shift $corner }]
puts [format "clk_core: clk_shift mean arrival %.3f ns slow, %.3f ns fast" {*}$core_mean]

proc gaps {sample} {
  lmap corner {slow fast} mean $::core_mean {
    expr {$mean - [mean_arrival $sample clk_shift $corner]}
  }
}

# Delay cells take the bulk of the gap and buffers the rest. The counts are
# those that leave the smaller of the worse corner's gaps. The first delay
# cell and buffer are put in to measure them, so a tree that is already
# within 0.8 ns of clk_core at the slow corner would end up late.
proc pad {name root_inst sample} {
  set gap [gaps $sample]
  puts [format "%s: clk_shift behind clk_core by %.3f ns slow, %.3f ns fast" $name {*}$gap]
  set box [[$::block findInst $root_inst] getBBox]
  set location [list [expr {double([$box xMax]) / $::dbu + 2}] [expr {double([$box yMin]) / $::dbu}]]
  set units {}
  foreach cell [list $::env(CLOCK_PAD_DELAY_CELL) $::env(CLOCK_PAD_BUFFER_CELL)] {
    insert_pad $name $root_inst $cell $location
    set after [gaps $sample]
    lappend units [lmap before $gap now $after { expr {$before - $now} }]
    set gap $after
  }
  lassign $units delay buffer
  set best {}
  for {set delays 0} {$delays <= 12} {incr delays} {
    for {set buffers 0} {$buffers <= 12} {incr buffers} {
      set miss [tcl::mathfunc::max {*}[lmap left $gap d $delay b $buffer {
        expr {abs($left - $delays * $d - $buffers * $b)}
      }]]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $delays $buffers]
      }
    }
  }
  lassign $best miss delays buffers
  puts [format "%s: delay cell %.3f/%.3f ns, buffer %.3f/%.3f ns; %d and %d more" \
    $name {*}$delay {*}$buffer $delays $buffers]
  for {set i 0} {$i < $delays} {incr i} {
    insert_pad $name $root_inst $::env(CLOCK_PAD_DELAY_CELL) $location
  }
  for {set i 0} {$i < $buffers} {incr i} {
    insert_pad $name $root_inst $::env(CLOCK_PAD_BUFFER_CELL) $location
  }
  puts [format "%s: clk_shift behind clk_core by %.3f ns slow, %.3f ns fast after padding" $name {*}[gaps $sample]]
}

pad clock_smp  u_occ_smp.u_mode_mux.u_cell  $smp_sample
pad clock_ring u_ring_clk_mux.u_mux.u_cell  $ring_sample

# Repairs keep the trunk, the spine, the taps and their padding.
set_dont_touch $trunk_cells
foreach trunk_net $trunk_nets {
  set_dont_touch [$trunk_net getName]
}
set_dont_touch [get_cells *_pad*]
join_channel_groups
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree stands.
read_sdc $::env(FLOW_SDC)
tree_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# ADC input delay cells
# ------------------------------------------------------------------------------

# clk_smp reaches the ADC registers about 2 ns after its pin, while the bus is
# timed against the pin with a 1.0 ns least input delay. Two delay cells in
# each bit take up that hold.
proc worst_hold {from to corner} {
  set paths [find_timing_paths -path_delay min -from $from -to $to -corner $corner -group_path_count 1]
  expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}
}

set adc_ports [get_ports {adc_i[*] adc_q[*]}]
puts "ADC hold before delay cells: slow [worst_hold $adc_ports [all_registers] slow] fast [worst_hold $adc_ports [all_registers] fast]"
proc loads_of {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

foreach port $adc_ports {
  set loads [loads_of [get_nets -of_objects $port]]
  if {[llength $loads] == 1} {
    set cell [get_cells -of_objects $loads]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set loads [loads_of [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  foreach step {1 2} {
    insert_buffer -buffer_cell $::env(ADC_DELAY_CELL) -load_pins $loads \
      -buffer_name adc_delay -net_name adc_delay
  }
}
set_dont_touch [get_cells adc_delay*]
join_channel_groups
detailed_placement
estimate_parasitics -placement
puts "ADC delay cells: [llength [get_cells adc_delay*]]"
puts "ADC hold after delay cells: slow [worst_hold $adc_ports [all_registers] slow] fast [worst_hold $adc_ports [all_registers] fast]"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Crossing endpoints in shift mode are clk_shift to clk_shift paths in the
# flow constraints, so hold repair covers them with the rest.
set smp_registers  [all_registers -clock clk_smp]
set ring_registers [all_registers -clock clk_ring]
set core_registers [all_registers -clock clk_core]
puts "shift crossing hold before repair: smp to core [worst_hold $smp_registers $core_registers fast], ring to core [worst_hold $ring_registers $core_registers fast]"

# Repairs move no cells, so that the SRAM output registers stay by their pins.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::repair_timing_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::hold_repair_args
join_channel_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "shift crossing hold after repair: smp to core [worst_hold $smp_registers $core_registers fast], ring to core [worst_hold $ring_registers $core_registers fast]"
puts "ADC hold after repair: slow [worst_hold $adc_ports [all_registers] slow] fast [worst_hold $adc_ports [all_registers] fast]"

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

# SRAM output registers after the last legalizing, by distance from their pins
set distances {}
foreach register $held_registers {
  foreach iterm [$register getITerms] {
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[$driver getInst] isBlock]} continue
    set pin [$driver getBBox]
    set box [$register getBBox]
    lappend distances [list [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                                    abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)) / double($dbu)}] \
                            [$register getName] [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $distances] 0 4] {
  puts [format "SRAM output register %.1f um from its pin: %s (%s)" {*}$item]
}

set scan_stitched 1
set cells_legal   1
source flow/checks.tcl
report_stage_timing
report_clock_latency
report_design_area

save_design
