# ==============================================================================
# grade.mk
# Constraints of the 150 MHz grade and its trial
# ==============================================================================

GRADE_SOURCES = $(foreach part,func shift capture flow ports,constraints/olr_$(part).sdc)
GRADE_SCRIPT  = scripts/grade_sdc.py
GRADE_BAD     = tests/cases/grade_sdc

.PHONY: grade-sdc grade-sdc-check grade-sdc-check-fail trial-150 trial-150-timing trial-150-ports

# ------------------------------------------------------------------------------
# Constraints of the 150 MHz grade
# ------------------------------------------------------------------------------

# The olr150 files are written from olr's with the grade's clk_core period and
# setup uncertainty, and with every bound that follows from the period.
grade-sdc:
	$(PYTHON) $(GRADE_SCRIPT) --out constraints $(GRADE_SOURCES)

grade-sdc-check:
	$(PYTHON) $(GRADE_SCRIPT) --check constraints $(GRADE_SOURCES)

# A stale olr150 file, and an olr file with a period bound out of the form
# that the grade rewrites, must be refused
grade-sdc-check-fail:
	{ ! $(PYTHON) $(GRADE_SCRIPT) --check $(GRADE_BAD) constraints/olr_func.sdc 2>&1; } \
	  | grep "differs from generation"
	{ ! $(PYTHON) $(GRADE_SCRIPT) --check constraints $(GRADE_BAD)/olr_capture.sdc 2>&1; } \
	  | grep "7.518 left"

# ------------------------------------------------------------------------------
# Placement and clock tree trial
# ------------------------------------------------------------------------------

# The synthesized netlist of this build placed, and its tree built, with the
# grade's flow constraints in a folder of its own
TRIAL_150         ?= build/trial_150
TRIAL_150_NETLIST ?= $(BUILD)/1_synth.v
TRIAL_150_TIMING   = $(TRIAL_150)/timing
TRIAL_150_RUNS     = func.slow capture.slow func.fast capture.fast

trial-150:
	$(MAKE) --no-print-directory BUILD=$(TRIAL_150) SYNTH_NETLIST=$(TRIAL_150_NETLIST) \
	  FLOW_SDC=constraints/olr150_flow.sdc cts

# Timing by class on the tree stage's database, with the placement estimate
TRIAL_150_SESSION = TIMING_DEF=$(TRIAL_150)/4_cts.def TIMING_PARASITICS=placement TIMING_MODE=$$mode \
                    TIMING_CORNER=$$corner TIMING_SDC=constraints/olr150_$$mode.sdc \
                    TIMING_TSV=$(TRIAL_150_TIMING)/$$run.tsv TIMING_PATHS=$(TRIAL_150_TIMING)/$$run.paths \
                    TIMING_READS=$(TRIAL_150_TIMING)/$$run.reads.tsv \
                    TIMING_ENDPOINTS=$(TRIAL_150_TIMING)/$$run.endpoints.tsv \
                    TIMING_ESTIMATOR=rtl/olr_estimator.sv $(ANALYSIS_TIMER) scripts/timing_classes.tcl

trial-150-timing:
	$(call in_parallel,$(TRIAL_150_RUNS),$(TRIAL_150_SESSION),$(TRIAL_150_TIMING))
	@head -1 $(TRIAL_150_TIMING)/func.slow.tsv > $(TRIAL_150_TIMING)/timing_classes.tsv
	@for run in $(TRIAL_150_RUNS); do tail -n +2 $(TRIAL_150_TIMING)/$$run.tsv; done \
	  >> $(TRIAL_150_TIMING)/timing_classes.tsv
	cut -f1-6 $(TRIAL_150_TIMING)/timing_classes.tsv | column -t -s $$'\t'

# Every endpoint that rec_ready reaches in the recorder: the output stage,
# the transfer counts and the read slot
TRIAL_150_PORTS      = $(TRIAL_150_TIMING)/rec_ready.endpoints
TRIAL_150_PORT_FLOPS = ^u_recorder\.(rec_data|rec_valid|credit|out_count|out_read_slot)

TRIAL_150_PORT_SESSION = SLACK_DEF=$(TRIAL_150)/4_cts.def SLACK_PARASITICS=placement SLACK_MODE=$$mode \
                         SLACK_CORNER=$$corner SLACK_SDC=constraints/olr150_$$mode.sdc \
                         SLACK_ENDPOINTS=$(TRIAL_150_PORTS) SLACK_TSV=$(TRIAL_150_TIMING)/$$run.rec_ready.tsv \
                         $(ANALYSIS_TIMER) scripts/endpoint_slack.tcl

trial-150-ports:
	@mkdir -p $(TRIAL_150_TIMING)
	awk '/^COMPONENTS/, /^END COMPONENTS/ { if ($$1 == "-" && $$2 ~ /$(TRIAL_150_PORT_FLOPS)/) print $$2 "/D" }' \
	  $(TRIAL_150)/4_cts.def > $(TRIAL_150_PORTS)
	$(call in_parallel,$(TRIAL_150_RUNS),$(TRIAL_150_PORT_SESSION),$(TRIAL_150_TIMING)/rec_ready)
	@head -1 $(TRIAL_150_TIMING)/func.slow.rec_ready.tsv > $(TRIAL_150_TIMING)/rec_ready.tsv
	@for run in $(TRIAL_150_RUNS); do tail -n +2 $(TRIAL_150_TIMING)/$$run.rec_ready.tsv; done \
	  >> $(TRIAL_150_TIMING)/rec_ready.tsv
