# ==============================================================================
# constraint_checks.mk
# Capture-enable timing and reset crossings on a built netlist
# ==============================================================================

.PHONY: capture-enable-check capture-enable-check-fail reset-crossings reset-crossings-fail

CHECKS_IN ?= $(BUILD)/3_3_detail_place.odb
CHECKS_LOGS = $(BUILD)/logs

# $(call netlist_check,script,log,environment)
define netlist_check
	@mkdir -p $(CHECKS_LOGS)
	@status=0; $(3) STAGE_IN=$(CHECKS_IN) STAGE_OUT=$(CHECKS_LOGS)/unused \
	  $(call layout,$(1),$(2)) > /dev/null || status=$$?; \
	  grep -E '^(capture enable|reset |  reaches)|check (passed|failed)' $(2) || true; \
	  exit $$status
endef

# ------------------------------------------------------------------------------
# Capture-enable paths
# ------------------------------------------------------------------------------

# The SDC is given apart from FLOW_SDC, which every stage key reads, so that
# a bad copy never rebuilds the layout it is checked on.
CAPTURE_CHECK_SDC ?= $(FLOW_SDC)

capture-enable-check: $(CHECKS_IN)
	$(call netlist_check,flow/capture_enable_check.tcl,$(CHECKS_LOGS)/capture_enable_check.log,\
	  CHECK_SDC=$(CAPTURE_CHECK_SDC))

# A flow SDC that false-paths the capture-enable bits must be refused
CAPTURE_ENABLE_BAD = $(BUILD)/cases/capture_enable_blanket.sdc

capture-enable-check-fail: $(CHECKS_IN)
	@mkdir -p $(dir $(CAPTURE_ENABLE_BAD))
	{ cat $(FLOW_SDC); echo 'set_false_path -from [get_clocks clk_capture_enable] -to [get_clocks {clk_core clk_smp}]'; } \
	  > $(CAPTURE_ENABLE_BAD)
	{ ! $(MAKE) --no-print-directory capture-enable-check CAPTURE_CHECK_SDC=$(CAPTURE_ENABLE_BAD) \
	    CHECKS_LOGS=$(BUILD)/logs/cases 2>&1; } | grep "no timed path from its capture-enable bit into clk_core"

# ------------------------------------------------------------------------------
# Reset crossings
# ------------------------------------------------------------------------------

# The core reset must reach the ring side's acknowledge registers and the
# table SRAMs only through registers clocked after it has been applied.
RESET_PIN     = rst_core_n
RESET_TARGETS = u_regs.ack* u_sincos_ram.g_macro.u_macro u_sched_ram.g_macro.u_macro

reset-crossings: $(CHECKS_IN)
	$(call netlist_check,flow/reset_crossings.tcl,$(CHECKS_LOGS)/reset_crossings.log,\
	  RESET_PIN=$(RESET_PIN) RESET_TARGETS="$(RESET_TARGETS)")

# A synchroniser whose last stage clears the access state at once must be
# refused
reset-crossings-fail:
	{ ! $(MAKE) --no-print-directory reset-crossings CHECKS_IN=tests/cases/reset_crossings/async_clear.v \
	    RESET_TARGETS="u_regs.ack*" CHECKS_LOGS=$(BUILD)/logs/cases 2>&1; } \
	  | grep "rst_core_n reaches u_regs.ack\* between clock edges"
