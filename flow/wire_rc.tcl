# ==============================================================================
# wire_rc.tcl
# Wire and via resistance for estimates and extraction
# ==============================================================================

source $::env(RC_SCRIPT)

# The platform's values put every via at a tenth of the resistance that the
# kit's technology LEF gives (2 ohm for 20), and sign-off extracts with the
# LEF's. The cut layers take the LEF's values again, so that repair sees the
# delays that sign-off will, most of all on the long clock trunks.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    set cut 0
  }
}
close $lef
