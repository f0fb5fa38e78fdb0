# ==============================================================================
# back_end_settings.mk
# Clock tree, routing and final view settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CLOCK_CONTROL_BOX     = 60
export CLOCK_CONTROL_REACH   = 100
export CLOCK_TRUNK_SEGMENT   = 900
export CLOCK_TRUNK_CELL      = sg13g2_buf_16
export CLOCK_TAP_CELL        = sg13g2_buf_16
export CTS_CLUSTER_SIZE      = 8
export CTS_MAX_SKEW          = 0.15
export CLOCK_PAD_DELAY_CELL  = sg13g2_dlygate4sd3_1
export CLOCK_PAD_BUFFER_CELL = sg13g2_buf_4
export CLOCK_GATE_CELL       = sg13g2_slgcp_1
# Each gate drives one bank buffer. Into 0.16 to 0.24 pF at the slow corner a
# gate and buf_16 take 0.44 to 0.46 ns with 0.09 to 0.12 ns of slew, a gate
# and buf_8 0.43 to 0.47 ns with 0.14 to 0.20 ns.
export CLOCK_GATE_BUFFER_CELL = sg13g2_buf_16
# Gates moved to the centre of their banks for a trial; the rule keeps every
# gate at its enable logic
export CLOCK_GATES_AT_BANK   =
export ADC_DELAY_CELL        = sg13g2_dlygate4sd3_1
# SRAM clock pins arrive no earlier than the latest register less the skew
# limit and this margin, which covers the tree stage's estimate against
# sign-off's extraction, and keep this much slack on their reads.
export SRAM_SKEW_MARGIN      = 0.10
export SRAM_READ_MARGIN      = 0.10

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

export SETUP_SLACK_MARGIN    = 0.0
# The flow extracts once for both corners, while sign-off scales capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, and its extraction
# reads somewhat more resistance. On the first rebuild with the kit's via
# values the flow read setup 0.11 ns and hold 0.024 ns above sign-off. The
# routed repair therefore aims 0.12 ns past setup, and every end keeps 0.05 ns
# of hold. The SRAM inputs keep 0.1 ns, which the kit's SRAM hold needed. All
# come on top of the specification's uncertainties in the constraints, and
# ends that meet the margin get no padding.
export ECO_SETUP_MARGIN      = 0.12
export HOLD_SLACK_MARGIN     = 0.05
export HOLD_SRAM_MARGIN      = 0.1
# Sign-off reads slew and load on extracted wires a little above the
# repair's figures: an SRAM address behind a hold delay cell was 1 ps over.
export ECO_SLEW_MARGIN       = 10
export ECO_CAP_MARGIN        = 10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export TRACK_LAYERS          = Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X         = 0.48
export TRACK_PITCH_Y         = 0.42
export CLOCK_TRUNK_LAYERS    = Metal4-Metal5
# Metal2 and Metal3 keep more of their capacity than the 0.65 and 0.5 that
# route fastest on this kit, because the mouths of the SRAM channels
# overflowed at those.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.25 Metal4 0.0 Metal5 0.0
# One gcell edge at (1231, 828) um, beside a TopMetal1 strap where it crosses
# a Metal5 strap, is left one track over the adjusted capacity after repair,
# with free tracks in it by the router's count. It stayed at 0.3 on Metal2
# and 0.15 on Metal3, and at the same place through a full reroute. The
# overflow is still counted and printed by the stage, and detailed routing
# must end clean.
export GRT_ALLOW_CONGESTION  = 1
export GRT_REROUTE_ITERATIONS = 100
export ANTENNA_DIODE_CELL    = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN  = 30

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export DROUTE_TIME_LIMIT     = 2400

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

export RCX_RULES             = $(PLATFORM)/rcx_patterns.rules
KLAYOUT_TECH                 = $(PLATFORM)/sg13g2.lyt
GDS_CELLS                    = $(PLATFORM)/gds/sg13g2_stdcell.gds \
                               $(foreach m,$(SRAMS),$(firstword $(wildcard $(PLATFORM)/gds/$(m).gds) $(KIT)/gds/$(m).gds))
# Block pins on the pin datatype (2) are copied to the drawing datatype, where
# the chip's wires meet them.
GDS_PIN_COPY                 = 2 0
# The kit's SRAM views share these empty cells, which the merge renames with a
# suffix such as $1 each time it meets them again.
GDS_ALLOW_EMPTY              = ^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$[0-9]+)?$$

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

TIMER                        = openroad -exit -no_splash -no_init -threads 1
CLOCK_MODES                  = func shift capture
# The grade the layout is built at gives the clock report's constraints
CLOCK_GRADE                  = $(patsubst constraints/%_flow.sdc,%,$(FLOW_SDC))
CLOCK_INSERTION_LIMIT        = 2.7
CLOCK_INSERTION_CLOCKS       = clk_core clk_smp
export CLOCK_SKEW_LIMIT      = 0.6
