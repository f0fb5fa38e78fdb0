# ==============================================================================
# settings_deep.mk
# Flow settings of the deep-store derivative, by stage
# ==============================================================================

# Read after every other settings file when VARIANT is deep. Only the values
# that differ from release 4.0 stand here.

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

# The snapshot store holds 2,048 words in two 1024x64 macros, interleaved by
# address bit 0 (architecture plan, section 12).
export RTL_DEFINES = OLR_STORE_WORDS=2048
SRAMS             += RM_IHPSG13_1P_1024x64_c2_bm_bist

# The requirements give the snapshot store two 256x64 SRAMs. The derivative
# departs from that on purpose, and the target check prints both.
export SNAPSHOT_MACRO          = RM_IHPSG13_1P_1024x64_c2_bm_bist
export SNAPSHOT_MACRO_REQUIRED = RM_IHPSG13_1P_256x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow SDC of the build sources the 150 MHz flow constraints and the deep
# macros' two-cycle read. The files it sources count in the stage keys.
DEEP_STORE_SDC  = constraints/olr_deep_store.sdc
DEEP_FLOW_SDCS  = constraints/olr150_flow.sdc $(DEEP_STORE_SDC)
export FLOW_SDC = $(BUILD)/olrd150_flow.sdc
PORTS_SDC       = $(DEEP_FLOW_SDCS) constraints/olr150_ports.sdc
CLOCK_GRADE     = olr150

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The block's own rule: a 3:2 core at 52% starting utilization from this
# netlist, snapped to rows and sites, inside the margins of 4.0. There is no
# slot to hold the die to.
export CORE_WIDTH   =
export CORE_HEIGHT  =
export SLOT_DIE_MAX =
export SLOT_ASPECT  =
# The column stacks each macro by its own height.
FLOORPLAN_TCL        = flow/floorplan_deep.tcl
# The 4.0 corridor of 110 um carried at most 15% of its Metal4 tracks on the
# routed trial. At 60 um it carries 29%, the channel mouths stay under 34%,
# and the free band west of the column gains 50 um. The 120 um channels and
# the west strip, which carries 47% of Metal4, stay as in 4.0.
export MACRO_EAST_GAP = 60

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Global placement spreads 1.129 mm2 of cells over 2.273 mm2 of free area
# beside the macros and keep-outs (49.7%), which needs a target of at least
# 0.55 with its margin (make free-area). The trials ran at 0.70, between that
# and the 0.80 of 4.0, with every keep-out empty.
export PLACE_DENSITY = 0.70
