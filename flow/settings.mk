# ==============================================================================
# settings.mk
# Flow settings of the olr block, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN       = olr
export THREADS      = 4
export SIGNOFF_JOBS = 6
# The kit's views as sign-off reads them: the flow platform's copy where it
# has one, else the PDK's.
PLATFORM            = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT                 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
view                = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(1)/$(2))

export TECH_LEF      = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF      = $(PLATFORM)/lef/sg13g2_stdcell.lef
export SLOW_CELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_CELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RC_SCRIPT     = $(PLATFORM)/setRC.tcl
export TRACKS_SCRIPT = $(PLATFORM)/make_tracks.tcl

SRAMS                = RM_IHPSG13_1P_256x48_c2_bm_bist \
                       RM_IHPSG13_1P_256x32_c2_bm_bist \
                       RM_IHPSG13_2P_256x32_c2_bm_bist \
                       RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_LEFS      = $(foreach m,$(SRAMS),$(call view,lef,$(m).lef))
# The platform's 256x48 and 256x64 Liberty give the A_DOUT capacitance limit
# in farads under a pF unit (6.4e-14 for 0.064). The flow reads copies made
# in the build folder with the value restated, as sign-off reads it.
SRAM_LIB_COPIES       = $(BUILD)/kit
export SRAM_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_COPIES)/$(m)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_COPIES)/$(m)_fast_1p32V_m55C.lib)

RTL_FILES           = rtl/olr_pkg.sv $(filter-out rtl/olr_pkg.sv,$(wildcard rtl/olr*.sv))

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow times one SDC with test_mode and scan_en free, so that shift paths
# get hold repair. Sign-off times each mode on its own. From release 3.0 the
# layout is built at the 150 MHz grade's constraints and signed off at both
# grades (architecture plan, section 10.4).
export FLOW_SDC     = constraints/olr150_flow.sdc
# The port budgets that FLOW_SDC sources, for the stage keys
PORTS_SDC           = $(patsubst %_flow.sdc,%_ports.sdc,$(FLOW_SDC))
export SCAN_SDC     = constraints/olr_scan.sdc
export SDC_HELPERS  = /opt/signoff

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Only sg13g2_dfrbp_1 is left as a register, so that every one has its scan
# twin sg13g2_sdfrbp_1. Clock gates and latches come from the wrappers alone.
export SYNTH_DONT_USE = sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* \
                        sg13g2_sighold sg13g2_ebufn_* \
                        sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
export SYNTH_EFFORT = high

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION = 52
export CORE_ASPECT      = 1.5
# Release 4.0 takes the chip's slot, a 3:2 die of at most 2,781,045 um2 (90%
# of 3.0's), in place of the block's own rule of a 3:2 core at 52% starting
# utilization, which the outline of releases 1.0 to 3.0 (core 2,125.44 x
# 1,417.50 um) meets (architecture plan, section 11.1). 354 rows and 4,215
# sites give a die of 2,043.36 x 1,360.80 um, 2,780,605 um2.
export CORE_WIDTH       = 2023.20
export CORE_HEIGHT      = 1338.12
export SLOT_DIE_MAX     = 2781045
export SLOT_ASPECT      = 1.5
export CORE_MARGIN      = 10
export SITE             = CoreSite
export MACRO_HALO       = 10
# Channels between stacked macros carry every signal pin of the macro above.
# At 60 um their mouths overflowed global routing.
export MACRO_CHANNEL    = 120
export MACRO_SOUTH_GAP  = 60
# The corridor east of the macro column and the strip along its west side
# carry the channels' wires and get no cells from global placement. A 10 um
# sliver east of the column overflowed.
export MACRO_EAST_GAP   = 110
export MACRO_MOUTH_STRIP = 30
export MACRO_PIN_ESCAPE = 20
export MACRO_NORTH_X    = 300
export MACRO_SOUTH_X    = 400
export PIN_PITCH        = 4.8
export PIN_LAYER_H      = Metal3
export PIN_LAYER_V      = Metal2
export PIN_LAYER_SUPPLY = TopMetal1
export ROUTING_LAYERS   = Metal2-Metal5
export TOP_SIGNAL_LAYER = Metal5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export RAIL_WIDTH        = 0.44
export STRAP_TM1_WIDTH   = 2.2
export STRAP_TM1_PITCH   = 75.6
export STRAP_TM1_OFFSET  = 13.6
# Core Metal5 straps lie midway between two rails, clear of the rails' via
# stacks. The nets alternate every seven rows, and the first strap (VSS) is
# centred three and a half rows above the lowest row.
export STRAP_M5_WIDTH    = 2.0
export STRAP_M5_PITCH    = 52.92
export STRAP_M5_OFFSET   = 17.01
export MACRO_M5_WIDTH    = 2.0
export MACRO_M5_PITCH    = 20.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CELL_MAP     = sg13g2_dfrbp_1:sg13g2_sdfrbp_1
export SCAN_CHAINS       = 32
export SCAN_CHAIN_LIMIT  = 400
export SCAN_CHAIN_PLAN   = 360
# Clock roots of the scanned domains, as domain:instance of the clock mux
export SCAN_DOMAINS      = core:u_occ_core.u_mode_mux smp:u_occ_smp.u_mode_mux ring:u_ring_clk_mux
# Chain 31 carries the two capture-enable bits in the RTL and is left as it is
export SCAN_FIXED_CHAIN  = 31
# Synchroniser stages, data and reset, which no chain may end on
export SCAN_SYNC_PATTERN = *sync* *rst*.stage*
export SCAN_OUT_BUFFER   = sg13g2_buf_2
export SCAN_EN_FANOUT    = 8
export PLACE_SETUP_MARGIN = 0.05

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The derivative places 1.115 mm2 of cells in 1.667 mm2 of free area beside
# the macros and their keep-outs (66.8%), which needs a target of at least
# 0.72 with its margin (make free-area). At 0.80 the first routed trial had
# 3% less wire, 0.04 ns more sign-off setup and fewer overflowing edges than
# at 0.72, with empty keep-outs at both.
export PLACE_DENSITY     = 0.80
export DONT_USE_LAYOUT   = sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
