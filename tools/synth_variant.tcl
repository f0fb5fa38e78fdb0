# ==============================================================================
# synth_variant.tcl
# Synthesis of a variant of the olr block
# ==============================================================================

# Each NAME=VALUE of RTL_DEFINES holds for every file that synth.tcl reads
# after it, as read_rtl options add up over their calls.
foreach define $::env(RTL_DEFINES) {
  read_rtl -define $define
}

# A variant's flow SDC lies in its build folder and sources the files in
# constraints/. An SDC reads only below its own folder and a few named ones,
# so the checkout is named as the design's home.
set ::env(DESIGN_HOME) [pwd]

source tools/synth.tcl
