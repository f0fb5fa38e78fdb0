# ==============================================================================
# trunk.mk
# Trunk, hold buffer, area and timing class reports
# ==============================================================================

# The layout files default to the flow's build folder. ANALYSIS_IN names
# another folder, and each file's own variable overrides that.
ANALYSIS_IN        ?= $(BUILD)
ANALYSIS_DEF       ?= $(ANALYSIS_IN)/6_final.def
ANALYSIS_SPEF      ?= $(ANALYSIS_IN)/6_final.spef
ANALYSIS_NETLIST   ?= $(ANALYSIS_IN)/6_final.v
ANALYSIS_CTS_DEF   ?= $(ANALYSIS_IN)/4_cts.def
ANALYSIS_ROUTE_DEF ?= $(ANALYSIS_IN)/5_3_route.def
ANALYSIS_SYNTH     ?= $(ANALYSIS_IN)/1_synth.v
ANALYSIS_OUT       ?= $(ANALYSIS_IN)/analysis
ANALYSIS_TIMER     ?= $(or $(TIMER),openroad -exit -no_splash -no_init -threads 1)
ANALYSIS_JOBS      ?= 4
# The grade whose constraints time the layout, by default the one it is built at
ANALYSIS_GRADE     ?= $(CLOCK_GRADE)
PYTHON             ?= python3
ANALYSIS_BAD_SPEF   = tests/cases/spef_one_net.spef
ANALYSIS_BAD_NETLIST = tests/cases/area_unit_missing.v

TRUNK_RUNS         = shift.slow shift.fast capture.slow capture.fast
TIMING_RUNS        = func.slow shift.slow capture.slow func.fast shift.fast capture.fast

.PHONY: trunk-report trunk-report-fail hold-classes hold-classes-fail area-by-unit area-by-unit-fail \
        timing-classes timing-classes-fail power-by-unit power-by-unit-fail \
        endpoint-classes endpoint-classes-fail class-compare class-compare-fail bank-trees bank-trees-fail

# $(call in_parallel,runs,command with $$mode and $$corner,log folder)
# Every run starts at once and the target fails if any of them failed.
define in_parallel
	@mkdir -p $(3)
	@rc=0; pids=""; \
	for run in $(1); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  ( $(2) ) > $(3)/$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || rc=1; done; \
	if [ $$rc -ne 0 ]; then grep -h -e "can't" -e "no parasitics" -e Error $(3)/*.log; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Clock trunks between domains
# ------------------------------------------------------------------------------

TRUNK_SESSION = TRUNK_DEF=$(ANALYSIS_DEF) TRUNK_SPEF=$(ANALYSIS_SPEF) TRUNK_MODE=$$mode \
                TRUNK_CORNER=$$corner TRUNK_SDC=constraints/$(ANALYSIS_GRADE)_$$mode.sdc \
                TRUNK_TSV=$(ANALYSIS_OUT)/trunk/$$run.tsv TRUNK_PATHS=$(ANALYSIS_OUT)/trunk/$$run.paths \
                $(ANALYSIS_TIMER) scripts/trunk_report.tcl

trunk-report:
	$(call in_parallel,$(TRUNK_RUNS),$(TRUNK_SESSION),$(ANALYSIS_OUT)/trunk)
	@head -1 $(ANALYSIS_OUT)/trunk/shift.slow.tsv > $(ANALYSIS_OUT)/trunk_report.tsv
	@for run in $(TRUNK_RUNS); do tail -n +2 $(ANALYSIS_OUT)/trunk/$$run.tsv; done >> $(ANALYSIS_OUT)/trunk_report.tsv
	cut -f1-8,11-15 $(ANALYSIS_OUT)/trunk_report.tsv | column -t -s $$'\t'

# A SPEF that lacks the design's nets must be refused
trunk-report-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	! TRUNK_DEF=$(ANALYSIS_DEF) TRUNK_SPEF=$(ANALYSIS_BAD_SPEF) TRUNK_MODE=shift TRUNK_CORNER=fast \
	  TRUNK_SDC=constraints/olr_shift.sdc TRUNK_TSV=$(ANALYSIS_OUT)/fail/trunk.tsv \
	  TRUNK_PATHS=$(ANALYSIS_OUT)/fail/trunk.paths $(ANALYSIS_TIMER) scripts/trunk_report.tcl \
	  > $(ANALYSIS_OUT)/fail/trunk.log 2>&1
	grep "loaded nets have no parasitics" $(ANALYSIS_OUT)/fail/trunk.log

# ------------------------------------------------------------------------------
# Hold buffers by class
# ------------------------------------------------------------------------------

HOLD_CLASSES_ARGS = --def $(ANALYSIS_DEF) --cts-def $(ANALYSIS_CTS_DEF) --route-def $(ANALYSIS_ROUTE_DEF) \
                    --timer "$(ANALYSIS_TIMER)" --jobs $(ANALYSIS_JOBS) \
                    --margin $(HOLD_SLACK_MARGIN) --sram-margin $(HOLD_SRAM_MARGIN) \
                    --sdc "constraints/$(ANALYSIS_GRADE)_{mode}.sdc"

hold-classes:
	$(PYTHON) scripts/hold_classes.py $(HOLD_CLASSES_ARGS) --spef $(ANALYSIS_SPEF) \
	  --out $(ANALYSIS_OUT)/hold --check-before-eco

hold-classes-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	! $(PYTHON) scripts/hold_classes.py $(HOLD_CLASSES_ARGS) --spef $(ANALYSIS_BAD_SPEF) \
	  --out $(ANALYSIS_OUT)/fail/hold 2> $(ANALYSIS_OUT)/fail/hold.log
	grep "loaded nets have no parasitics" $(ANALYSIS_OUT)/fail/hold/with.func.fast.log

# ------------------------------------------------------------------------------
# Area by unit
# ------------------------------------------------------------------------------

AREA_LIBS = $(SLOW_CELL_LIB) $(SRAM_SLOW_LIBS)

area-by-unit:
	@mkdir -p $(ANALYSIS_OUT)
	$(PYTHON) scripts/area_by_unit.py --synth $(ANALYSIS_SYNTH) --final $(ANALYSIS_NETLIST) \
	  --final-def $(ANALYSIS_DEF) --lib $(AREA_LIBS) --out $(ANALYSIS_OUT)/area_by_unit.tsv | column -t

# A netlist in which units of the RTL have no cells must be refused
area-by-unit-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	! $(PYTHON) scripts/area_by_unit.py --synth $(ANALYSIS_BAD_NETLIST) --final $(ANALYSIS_BAD_NETLIST) \
	  --lib $(AREA_LIBS) --out $(ANALYSIS_OUT)/fail/area_by_unit.tsv 2> $(ANALYSIS_OUT)/fail/area.log
	grep "no cells for" $(ANALYSIS_OUT)/fail/area.log

# ------------------------------------------------------------------------------
# Timing by class
# ------------------------------------------------------------------------------

TIMING_SESSION = TIMING_DEF=$(ANALYSIS_DEF) TIMING_SPEF=$(ANALYSIS_SPEF) TIMING_MODE=$$mode \
                 TIMING_CORNER=$$corner TIMING_SDC=constraints/$(ANALYSIS_GRADE)_$$mode.sdc \
                 TIMING_TSV=$(ANALYSIS_OUT)/timing/$$run.tsv TIMING_PATHS=$(ANALYSIS_OUT)/timing/$$run.paths \
                 TIMING_ESTIMATOR=rtl/olr_estimator.sv $(ANALYSIS_TIMER) scripts/timing_classes.tcl

timing-classes:
	$(call in_parallel,$(wordlist 1,3,$(TIMING_RUNS)),$(TIMING_SESSION),$(ANALYSIS_OUT)/timing)
	$(call in_parallel,$(wordlist 4,6,$(TIMING_RUNS)),$(TIMING_SESSION),$(ANALYSIS_OUT)/timing)
	@head -1 $(ANALYSIS_OUT)/timing/func.slow.tsv > $(ANALYSIS_OUT)/timing_classes.tsv
	@for run in $(TIMING_RUNS); do tail -n +2 $(ANALYSIS_OUT)/timing/$$run.tsv; done >> $(ANALYSIS_OUT)/timing_classes.tsv
	cut -f1-6 $(ANALYSIS_OUT)/timing_classes.tsv | column -t -s $$'\t'

timing-classes-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	! TIMING_DEF=$(ANALYSIS_DEF) TIMING_SPEF=$(ANALYSIS_BAD_SPEF) TIMING_MODE=func TIMING_CORNER=slow \
	  TIMING_SDC=constraints/olr_func.sdc TIMING_TSV=$(ANALYSIS_OUT)/fail/timing.tsv \
	  TIMING_PATHS=$(ANALYSIS_OUT)/fail/timing.paths TIMING_ESTIMATOR=rtl/olr_estimator.sv \
	  $(ANALYSIS_TIMER) scripts/timing_classes.tcl > $(ANALYSIS_OUT)/fail/timing.log 2>&1
	grep "loaded nets have no parasitics" $(ANALYSIS_OUT)/fail/timing.log

# ------------------------------------------------------------------------------
# Power by unit
# ------------------------------------------------------------------------------

# The instance power of a sign-off run, by unit and group. POWER_RUN is the
# run's folder and POWER_NETLIST the netlist it judged.
POWER_RUN     ?= build/signoff/full
POWER_NETLIST ?= $(ANALYSIS_NETLIST)
POWER_OTHER    = tests/cases/power_other_run

power-by-unit:
	@mkdir -p $(ANALYSIS_OUT)
	$(PYTHON) scripts/power_by_unit.py --netlist $(POWER_NETLIST) --power $(POWER_RUN)/power/instances.tsv \
	  --report $(POWER_RUN)/report.json --lib $(AREA_LIBS) --out $(ANALYSIS_OUT)/power_by_unit.tsv | column -t

# An instance table whose sum is not the run's own figure must be refused
power-by-unit-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	! $(PYTHON) scripts/power_by_unit.py --netlist $(ANALYSIS_BAD_NETLIST) --power $(POWER_OTHER)/instances.tsv \
	  --report $(POWER_OTHER)/report.json --lib $(AREA_LIBS) --out $(ANALYSIS_OUT)/fail/power_by_unit.tsv \
	  2> $(ANALYSIS_OUT)/fail/power.log
	grep "the run reports" $(ANALYSIS_OUT)/fail/power.log

# ------------------------------------------------------------------------------
# Endpoint slack of clk_core by class
# ------------------------------------------------------------------------------

# Classes below ENDPOINT_LINE are listed one by one. The default is what
# 150 MHz takes from every clk_core path.
ENDPOINT_RUNS      = func.slow capture.slow
ENDPOINT_LINE     ?= 0.85
ENDPOINT_BIN      ?= 0.1
ENDPOINT_BAD_TABLE = tests/cases/endpoints_unknown_unit.tsv

ENDPOINT_SESSION = ENDPOINT_DEF=$(ANALYSIS_DEF) ENDPOINT_SPEF=$(ANALYSIS_SPEF) ENDPOINT_MODE=$$mode \
                   ENDPOINT_CORNER=$$corner ENDPOINT_SDC=constraints/$(ANALYSIS_GRADE)_$$mode.sdc ENDPOINT_CLOCK=clk_core \
                   ENDPOINT_TSV=$(ANALYSIS_OUT)/endpoints/$$run.tsv $(ANALYSIS_TIMER) scripts/clock_endpoints.tcl

# The clock arrival at every register gives the skew of each class's worst path
endpoint-classes:
	$(call in_parallel,$(ENDPOINT_RUNS),$(ENDPOINT_SESSION),$(ANALYSIS_OUT)/endpoints)
	$(call in_parallel,$(ENDPOINT_RUNS),$(BANK_SESSION),$(ANALYSIS_OUT)/arrival)
	$(PYTHON) scripts/slack_classes.py --line $(ENDPOINT_LINE) --bin $(ENDPOINT_BIN) \
	  --out $(ANALYSIS_OUT)/slack_classes $(foreach run,$(ENDPOINT_RUNS),$(ANALYSIS_OUT)/endpoints/$(run).tsv) \
	  --arrival $(foreach run,$(ENDPOINT_RUNS),$(ANALYSIS_OUT)/arrival/$(run).tsv)

# An endpoint outside every unit must be refused, not counted as other
endpoint-classes-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	! $(PYTHON) scripts/slack_classes.py --line $(ENDPOINT_LINE) --bin $(ENDPOINT_BIN) \
	  --out $(ANALYSIS_OUT)/fail/slack_classes $(ENDPOINT_BAD_TABLE) 2> $(ANALYSIS_OUT)/fail/slack_classes.log
	grep "no class for" $(ANALYSIS_OUT)/fail/slack_classes.log

# Worst slack by class of several layouts, each given as LABEL=TABLE from
# endpoint-classes or slack_classes.py
CLASS_TABLES ?=
CLASS_LINE   ?= 0.85

class-compare:
	$(PYTHON) scripts/class_compare.py --line $(CLASS_LINE) $(CLASS_TABLES) --out $(ANALYSIS_OUT)/class_compare.tsv

# A table without class rows must be refused
class-compare-fail:
	{ ! $(PYTHON) scripts/class_compare.py 3.0=tests/cases/endpoints_unknown_unit.tsv 2>&1; } \
	  | grep "has no class rows"

# ------------------------------------------------------------------------------
# Clock trees by bank
# ------------------------------------------------------------------------------

# The hold buffers are sorted by the trees of their registers, so
# hold-classes must have run into the same ANALYSIS_OUT first. POWER_RUN
# names the sign-off run of the same layout, whose clock cells are summed.
BANK_TREES_RUNS    = func.fast shift.fast
BANK_TREES_HOLD   ?= $(ANALYSIS_OUT)/hold
BANK_TREES_ARGS    = --netlist $(ANALYSIS_NETLIST) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
BANK_TREES_BAD_DEF = tests/cases/def_no_clock_nets.def

BANK_SESSION = BANK_DEF=$(ANALYSIS_DEF) BANK_SPEF=$(ANALYSIS_SPEF) BANK_MODE=$$mode BANK_CORNER=$$corner \
               BANK_SDC=constraints/$(ANALYSIS_GRADE)_$$mode.sdc BANK_TSV=$(ANALYSIS_OUT)/arrival/$$run.tsv \
               $(ANALYSIS_TIMER) scripts/bank_trees.tcl

bank-trees:
	$(call in_parallel,$(BANK_TREES_RUNS),$(BANK_SESSION),$(ANALYSIS_OUT)/arrival)
	$(PYTHON) scripts/bank_trees.py --def $(ANALYSIS_DEF) $(BANK_TREES_ARGS) --out $(ANALYSIS_OUT)/bank_trees \
	  --arrival $(foreach run,$(BANK_TREES_RUNS),$(ANALYSIS_OUT)/arrival/$(run).tsv) --hold $(BANK_TREES_HOLD) \
	  --chains $(ANALYSIS_IN)/3_2_scan_stitch.chains.tcl --power $(POWER_RUN)/power/instances.tsv

# A DEF that lacks the routed clock nets of the netlist must be refused
bank-trees-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	! $(PYTHON) scripts/bank_trees.py --def $(BANK_TREES_BAD_DEF) $(BANK_TREES_ARGS) \
	  --out $(ANALYSIS_OUT)/fail/bank_trees 2> $(ANALYSIS_OUT)/fail/bank_trees.log
	grep "clock nets have no routed wire" $(ANALYSIS_OUT)/fail/bank_trees.log

# ------------------------------------------------------------------------------
# Clock gate distances
# ------------------------------------------------------------------------------

# GATE_DISTANCES_REFERENCE names the folder of another layout (build/release_3_0/build/flow
# for release 3.0), whose gates are listed beside those of the same name.
GATE_DISTANCES_REFERENCE ?=
GATE_DISTANCES_CASES      = tests/cases/gate_distances

.PHONY: gate-distances gate-distances-fail tap-trees tap-trees-fail

gate-distances:
	@mkdir -p $(ANALYSIS_OUT)
	$(PYTHON) scripts/gate_distances.py --def $(ANALYSIS_DEF) --netlist $(ANALYSIS_NETLIST) \
	  $(if $(GATE_DISTANCES_REFERENCE),--reference-def $(GATE_DISTANCES_REFERENCE)/6_final.def \
	  --reference-netlist $(GATE_DISTANCES_REFERENCE)/6_final.v) --out $(ANALYSIS_OUT)/gate_distances.tsv

# The small bank must pass, and the same bank must be refused once its DEF
# lacks the gate's clock net
gate-distances-fail:
	@mkdir -p $(ANALYSIS_OUT)/fail
	$(PYTHON) scripts/gate_distances.py --def $(GATE_DISTANCES_CASES)/bank.def \
	  --netlist $(GATE_DISTANCES_CASES)/bank.v --out $(ANALYSIS_OUT)/fail/gate_distances_good.tsv
	! $(PYTHON) scripts/gate_distances.py --def $(GATE_DISTANCES_CASES)/bank_no_clock_net.def \
	  --netlist $(GATE_DISTANCES_CASES)/bank.v --out $(ANALYSIS_OUT)/fail/gate_distances.tsv \
	  2> $(ANALYSIS_OUT)/fail/gate_distances.log
	grep "the clock net gated_clock of u_fft.u_gate_multiply.u_cell is not in" $(ANALYSIS_OUT)/fail/gate_distances.log

# ------------------------------------------------------------------------------
# Tap trees
# ------------------------------------------------------------------------------

# Fanout, span and wire of each always-on tap tree of clk_core. POWER_RUN
# names the sign-off run of the same layout; left empty for a trial without
# one, the power column stays empty.
tap-trees:
	@mkdir -p $(ANALYSIS_OUT)
	$(PYTHON) scripts/tap_trees.py --def $(ANALYSIS_DEF) $(BANK_TREES_ARGS) \
	  $(if $(POWER_RUN),--power $(POWER_RUN)/power/instances.tsv) --out $(ANALYSIS_OUT)/tap_trees | column -t

# A DEF that lacks the routed clock nets of the netlist must be refused
tap-trees-fail:
	{ ! $(PYTHON) scripts/tap_trees.py --def $(BANK_TREES_BAD_DEF) $(BANK_TREES_ARGS) \
	    --out $$(mktemp -u) 2>&1; } | grep "tap nets have no routed wire"
