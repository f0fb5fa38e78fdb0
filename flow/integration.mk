# ==============================================================================
# integration.mk
# Pin table and scan shift power of the final layout
# ==============================================================================

# The layout files default to the flow's build folder. INTEGRATION_IN names
# another folder, INTEGRATION_OUT where the results go.
INTEGRATION_IN      ?= $(BUILD)
INTEGRATION_OUT     ?= build/integration
INTEGRATION_DEF     ?= $(INTEGRATION_IN)/6_final.def
INTEGRATION_SPEF    ?= $(INTEGRATION_IN)/6_final.spef
INTEGRATION_NETLIST ?= $(INTEGRATION_IN)/6_final.v
INTEGRATION_CHAINS  ?= $(INTEGRATION_IN)/3_2_scan_stitch.chains.tsv
INTEGRATION_TIMER   ?= $(or $(TIMER),openroad -exit -no_splash -no_init -threads 4)
PYTHON              ?= python3

.PHONY: integration-pins integration-pins-fail shift-vcd shift-power shift-power-fail

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

integration-pins:
	@mkdir -p $(INTEGRATION_OUT)
	$(PYTHON) scripts/pin_table.py $(INTEGRATION_DEF) --out $(INTEGRATION_OUT)/pins.rst

# A DEF without a PINS section must be refused
INTEGRATION_BAD_DEF = tests/cases/def_no_pins.def

integration-pins-fail:
	@mkdir -p $(INTEGRATION_OUT)/fail
	! $(PYTHON) scripts/pin_table.py $(INTEGRATION_BAD_DEF) --out $(INTEGRATION_OUT)/fail/pins.rst \
	  2> $(INTEGRATION_OUT)/fail/pins.log
	grep "no PINS section" $(INTEGRATION_OUT)/fail/pins.log

# ------------------------------------------------------------------------------
# Activity of the scan shift
# ------------------------------------------------------------------------------

# The chains are shifted for SHIFT_POWER_CYCLES cycles after they are full of
# random bits, and only those cycles are dumped, so that the fill from the
# reset state does not dilute the toggle rate.
SHIFT_POWER_CYCLES ?= 400
SHIFT_VCD           = $(abspath $(INTEGRATION_OUT))/shift/scan_shift.vcd

shift-vcd:
	@test -f "$(INTEGRATION_NETLIST)" || { echo "shift-vcd: $(INTEGRATION_NETLIST) not found"; exit 1; }
	@test -f "$(INTEGRATION_CHAINS)" || { echo "shift-vcd: $(INTEGRATION_CHAINS) not found"; exit 1; }
	@mkdir -p $(dir $(SHIFT_VCD))
	$(call run_checked,$(INTEGRATION_OUT)/shift/scan_shift.log,\
	  $(call test_sim_gates,scan_tb,-DFUNCTIONAL $(SCAN_BENCH) $(INTEGRATION_NETLIST),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+chains=$(abspath $(INTEGRATION_CHAINS)) \
	    +fixed_chain=$(SCAN_FIXED_CHAIN) +fixed_length=$(SCAN_FIXED_LENGTH) \
	    +extra_bits=$(SHIFT_POWER_CYCLES) +vcd=$(SHIFT_VCD)))

# ------------------------------------------------------------------------------
# Power of the scan shift
# ------------------------------------------------------------------------------

# Sign-off reports power at the typical corner. The SRAM views are the kit's,
# since the build folder holds copies for slow and fast only.
SHIFT_POWER_SRAM_LIBS = $(foreach m,$(SRAMS),$(call view,lib,$(m)_typ_1p20V_25C.lib))
SHIFT_POWER_SCOPE    ?= scan_tb/u_dut

# $(call shift_power,vcd,report)
shift_power = POWER_DEF=$(INTEGRATION_DEF) POWER_SPEF=$(INTEGRATION_SPEF) POWER_SDC=constraints/olr_shift.sdc \
  POWER_VCD=$(1) POWER_SCOPE=$(SHIFT_POWER_SCOPE) POWER_REPORT=$(2) \
  TYP_CELL_LIB=$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib SRAM_TYP_LIBS="$(SHIFT_POWER_SRAM_LIBS)" \
  $(INTEGRATION_TIMER) scripts/shift_power.tcl

shift-power: shift-vcd
	$(call shift_power,$(SHIFT_VCD),$(INTEGRATION_OUT)/shift/power.rpt) > $(INTEGRATION_OUT)/shift/power.log 2>&1 \
	  || { tail -5 $(INTEGRATION_OUT)/shift/power.log; exit 1; }
	cat $(INTEGRATION_OUT)/shift/power.rpt

# A VCD whose scopes do not hold the block must be refused, not read as idle
SHIFT_POWER_BAD_VCD = tests/cases/vcd_other_scope.vcd

shift-power-fail:
	@mkdir -p $(INTEGRATION_OUT)/fail
	! $(call shift_power,$(SHIFT_POWER_BAD_VCD),$(INTEGRATION_OUT)/fail/power.rpt) \
	  > $(INTEGRATION_OUT)/fail/power.log 2>&1
	grep "have no activity from" $(INTEGRATION_OUT)/fail/power.log
