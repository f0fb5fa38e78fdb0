# ==============================================================================
# back_end.mk
# Clock tree, routing, fill and final views
# ==============================================================================

include flow/back_end_settings.mk

# Stages read the placed database from BACK_END_IN and write into BACK_END.
BACK_END    ?= $(BUILD)
BACK_END_IN ?= $(BUILD)/3_3_detail_place.odb
BACK_STAMPS  = $(BACK_END)/stamps

.PHONY: cts global-route fill route eco final gds back-end clock-report clock-report-signoff clock-check-fail

export LAYOUT_HOOKS = tools/layout_hooks.tcl

$(BACK_STAMPS)/%.key: $$(filter $(BACK_END)/$$(PERCENT),$$(INPUTS_$$*)) FORCE
	@$(PYTHON) flow/stamp.py $@ $(INPUTS_$*) -- $(call settings_of,$(SETTINGS_$*))

# $(call back_end_stage,name,input,script)
define back_end_stage
	@mkdir -p $(BACK_END)/logs
	STAGE_IN=$(2) STAGE_OUT=$(BACK_END)/$(1) $(call layout,$(3),$(BACK_END)/logs/$(1).log) > /dev/null \
	  || (tail -20 $(BACK_END)/logs/$(1).log; exit 1)
	$(call check_log,$(BACK_END)/logs/$(1).log)
endef

BACK_END_COMMON = flow/back_end_load.tcl $(LAYOUT_HOOKS) $(LAYOUT_COMMON)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

INPUTS_4_cts   = $(BACK_END_IN) flow/cts.tcl $(BACK_END_COMMON)
SETTINGS_4_cts = CLOCK_CONTROL_BOX CLOCK_CONTROL_REACH CLOCK_TRUNK_SEGMENT CLOCK_TRUNK_CELL \
                 CLOCK_TAP_CELL CTS_CLUSTER_SIZE CTS_MAX_SKEW CLOCK_PAD_DELAY_CELL \
                 CLOCK_PAD_BUFFER_CELL CLOCK_GATE_CELL CLOCK_GATE_BUFFER_CELL CLOCK_GATES_AT_BANK ADC_DELAY_CELL \
                 CLOCK_SKEW_LIMIT SRAM_SKEW_MARGIN SRAM_READ_MARGIN \
                 SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_SRAM_MARGIN

$(BACK_END)/4_cts.odb: $(BACK_STAMPS)/4_cts.key
	$(call back_end_stage,4_cts,$(BACK_END_IN),flow/cts.tcl)

cts: $(BACK_END)/4_cts.odb

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

INPUTS_5_1_global_route   = $(BACK_END)/4_cts.odb flow/global_route.tcl $(BACK_END_COMMON)
SETTINGS_5_1_global_route = TRACK_LAYERS TRACK_PITCH_X TRACK_PITCH_Y ROUTING_LAYERS CLOCK_TRUNK_LAYERS \
                            GRT_LAYER_ADJUSTMENTS GRT_ALLOW_CONGESTION GRT_REROUTE_ITERATIONS ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN \
                            SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_SRAM_MARGIN

$(BACK_END)/5_1_global_route.odb: $(BACK_STAMPS)/5_1_global_route.key
	$(call back_end_stage,5_1_global_route,$(BACK_END)/4_cts.odb,flow/global_route.tcl)

INPUTS_5_2_fill   = $(BACK_END)/5_1_global_route.odb flow/fill.tcl $(BACK_END_COMMON)
SETTINGS_5_2_fill = FILL_CELLS

$(BACK_END)/5_2_fill.odb: $(BACK_STAMPS)/5_2_fill.key
	$(call back_end_stage,5_2_fill,$(BACK_END)/5_1_global_route.odb,flow/fill.tcl)

INPUTS_5_3_route   = $(BACK_END)/5_2_fill.odb flow/detail_route.tcl $(BACK_END_COMMON)
SETTINGS_5_3_route = DROUTE_TIME_LIMIT ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN

$(BACK_END)/5_3_route.odb: $(BACK_STAMPS)/5_3_route.key
	$(call back_end_stage,5_3_route,$(BACK_END)/5_2_fill.odb,flow/detail_route.tcl)

INPUTS_5_4_eco   = $(BACK_END)/5_3_route.odb flow/eco.tcl $(BACK_END_COMMON)
SETTINGS_5_4_eco = ECO_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_SRAM_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
                   RCX_RULES DROUTE_TIME_LIMIT FILL_CELLS

$(BACK_END)/5_4_eco.odb: $(BACK_STAMPS)/5_4_eco.key
	$(call back_end_stage,5_4_eco,$(BACK_END)/5_3_route.odb,flow/eco.tcl)

global-route: $(BACK_END)/5_1_global_route.odb
fill: $(BACK_END)/5_2_fill.odb
route: $(BACK_END)/5_3_route.odb
eco: $(BACK_END)/5_4_eco.odb

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

INPUTS_6_final   = $(BACK_END)/5_4_eco.odb flow/final.tcl $(BACK_END_COMMON)
SETTINGS_6_final = RCX_RULES

$(BACK_END)/6_final.odb: $(BACK_STAMPS)/6_final.key
	$(call back_end_stage,6_final,$(BACK_END)/5_4_eco.odb,flow/final.tcl)

INPUTS_6_gds   = $(BACK_END)/6_final.odb flow/gds.py
SETTINGS_6_gds = KLAYOUT_TECH GDS_CELLS GDS_PIN_COPY

$(BACK_END)/6_final.gds: $(BACK_STAMPS)/6_gds.key
	$(PYTHON_EXE) flow/gds.py --def $(BACK_END)/6_final.def --out $@ --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(GDS_CELLS) --pin-copy $(GDS_PIN_COPY) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(BACK_END)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(BACK_END)/logs/6_gds.log; exit 1)

final: $(BACK_END)/6_final.odb
gds: $(BACK_END)/6_final.gds
back-end: gds clock-report

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Insertion delay and skew of every clock, mode and corner on the final
# layout with its extracted parasitics
CLOCK_DIR    = $(BACK_END)/clock
CLOCK_LIMITS = --insertion $(CLOCK_INSERTION_LIMIT) --insertion-clocks $(CLOCK_INSERTION_CLOCKS) \
               --skew $(CLOCK_SKEW_LIMIT)

CLOCK_SPEF_SLOW ?= $(BACK_END)/6_final.spef
CLOCK_SRAM_PLAN ?= $(BACK_END)/4_cts.sram_arrivals.tsv
CLOCK_SPEF_FAST ?= $(BACK_END)/6_final.spef

clock-report: $(BACK_END)/6_final.odb
	@mkdir -p $(CLOCK_DIR)
	for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	  case $$corner in slow) spef=$(CLOCK_SPEF_SLOW);; *) spef=$(CLOCK_SPEF_FAST);; esac; \
	  CLOCK_DEF=$(BACK_END)/6_final.def CLOCK_SPEF=$$spef CLOCK_MODE=$$mode \
	  CLOCK_CORNER=$$corner CLOCK_SDC=constraints/$(CLOCK_GRADE)_$$mode.sdc CLOCK_TSV=$(CLOCK_DIR)/$$mode.$$corner.tsv \
	  CLOCK_SLACK_TSV=$(CLOCK_DIR)/$$mode.$$corner.slack.tsv \
	  CLOCK_SRAM_TSV=$(CLOCK_DIR)/$$mode.$$corner.sram.tsv CLOCK_SRAM_PLAN=$(CLOCK_SRAM_PLAN) \
	  $(TIMER) scripts/clock_report.tcl > $(CLOCK_DIR)/$$mode.$$corner.log 2>&1 & \
	done; wait; done
	cat $(foreach m,$(CLOCK_MODES),$(CLOCK_DIR)/$(m).slow.slack.tsv $(CLOCK_DIR)/$(m).fast.slack.tsv) | sort -u -r | column -t
	head -1 $(CLOCK_DIR)/func.slow.sram.tsv > $(CLOCK_DIR)/sram.tsv
	for mode in $(CLOCK_MODES); do for corner in slow fast; do tail -n +2 $(CLOCK_DIR)/$$mode.$$corner.sram.tsv; done; done \
	  >> $(CLOCK_DIR)/sram.tsv
	test $$(wc -l < $(CLOCK_DIR)/sram.tsv) -gt 1
	column -t $(CLOCK_DIR)/sram.tsv | awk 'NR == 1 || /slow/'
	$(PYTHON) scripts/clock_check.py $(CLOCK_LIMITS) \
	  $(foreach m,$(CLOCK_MODES),$(CLOCK_DIR)/$(m).slow.tsv $(CLOCK_DIR)/$(m).fast.tsv)

# The same report on the extraction of a sign-off run of the layout, one
# SPEF for each corner, which gives the closing figures
CLOCK_SIGNOFF_RUN ?= build/signoff/full150

clock-report-signoff:
	$(MAKE) --no-print-directory clock-report CLOCK_DIR=$(CLOCK_SIGNOFF_RUN)/clock \
	  CLOCK_SPEF_SLOW=$(CLOCK_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(CLOCK_SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef

# A clock tree that was never built, a domain whose SRAM clock pins lead it
# over the skew limit while its registers stay within, and a table of the
# register pins alone must be refused
clock-check-fail:
	! $(PYTHON) scripts/clock_check.py $(CLOCK_LIMITS) tests/cases/clock_unbalanced.tsv
	{ ! $(PYTHON) scripts/clock_check.py $(CLOCK_LIMITS) tests/cases/clock_sram_lead.tsv; } \
	  | grep "capture slow clk_core: skew over 0.6"
	{ ! $(PYTHON) scripts/clock_check.py $(CLOCK_LIMITS) tests/cases/clock_registers_only.tsv 2>&1; } \
	  | grep "has no register_skew_ns"
