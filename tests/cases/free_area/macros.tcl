# East corridor: wires only
[odb::dbBlockage_create $block [expr {round(900.000 * $dbu)}] [expr {round(200.000 * $dbu)}] [expr {round(1000.000 * $dbu)}] [expr {round(699.300 * $dbu)}]] setSoft
