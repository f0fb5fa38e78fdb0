# ==============================================================================
# scan_domains.tcl
# Clock domain of each flop, by its clock root
# ==============================================================================

# A flop belongs to a domain when its clock net, followed back through buffers,
# inverters and functional clock gates, is driven by that domain's clock mux
# (SCAN_DOMAINS). Flops clocked elsewhere (OCC control on the raw clocks,
# capture-enable bits behind the OCCs' own gates) stay out of the stitched
# chains. A functional gate is open in shift mode, so its bank shifts.
proc clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return "" }
  set net [$clock getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    foreach {domain root} [string map {: " "} $::env(SCAN_DOMAINS)] {
      if {[string match "$root*" [$source getName]]} { return $domain }
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] && [string match *.u_gate_* [$source getName]] &&
        ![string match u_occ_* [$source getName]]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return "" }
    set net [[$source findITerm A] getNet]
  }
  return ""
}
