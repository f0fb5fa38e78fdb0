# ==============================================================================
# synth.tcl
# Synthesis of the olr block
# ==============================================================================

# Arguments: netlist, stages folder, report folder, then the RTL files.
lassign $argv netlist stages reports
set sources [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cells' slow library comes first, since it sets the units.
read_liberty $::env(SLOW_CELL_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, their polarity and their number, so that the
# sign-off RTL check and the scan stitch find every RTL register in the
# netlist. Constant and equal registers would otherwise be dropped or joined.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN) {*}$sources
read_sdc -read_dir $::env(SDC_HELPERS) $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $netlist
