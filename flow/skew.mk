# ==============================================================================
# skew.mk
# Skew of each timing class, split into arrival and derate
# ==============================================================================

# The layout defaults to the flow's build folder. SKEW_IN names another
# folder, and SKEW_DEF and SKEW_SPEF override its files.
SKEW_IN       ?= $(BUILD)
SKEW_DEF      ?= $(SKEW_IN)/6_final.def
SKEW_SPEF     ?= $(SKEW_IN)/6_final.spef
SKEW_GRADE    ?= $(CLOCK_GRADE)
SKEW_SDC_DIR  ?= constraints
SKEW_MODES    ?= func capture
SKEW_CORNER   ?= slow
SKEW_OUT      ?= build/skew/$(SKEW_GRADE)
SKEW_TIMER    ?= $(or $(TIMER),openroad -exit -no_splash -no_init -threads 1)
# Classes whose worst slack is below this line are listed, ns
SKEW_LINE     ?= 0.85
SKEW_BAD_SPEF  = tests/cases/spef_one_net.spef
SKEW_BAD_TABLE = tests/cases/endpoints_unknown_unit.tsv
PYTHON        ?= python3

SKEW_RUNS      = $(foreach mode,$(SKEW_MODES),$(mode).$(SKEW_CORNER))

.PHONY: skew-split skew-split-fail

SKEW_SESSION = SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF) SKEW_MODE=$$mode SKEW_CORNER=$$corner \
               SKEW_SDC=$(SKEW_SDC_DIR)/$(SKEW_GRADE)_$$mode.sdc SKEW_PREFIX=$(SKEW_OUT)/$$run PYTHON=$(PYTHON) \
               $(SKEW_TIMER) scripts/skew_split.tcl

skew-split:
	$(call in_parallel,$(SKEW_RUNS),$(SKEW_SESSION),$(SKEW_OUT))
	$(PYTHON) scripts/skew_split.py table $(foreach run,$(SKEW_RUNS),$(SKEW_OUT)/$(run).tsv) \
	  --names $(SKEW_RUNS) --line $(SKEW_LINE) --out $(SKEW_OUT)/skew_split.tsv
	@for run in $(SKEW_RUNS); do column -t -s $$'\t' $(SKEW_OUT)/$$run.insertion.tsv; done

# A SPEF that lacks the design's nets, and an endpoint outside every class,
# must be refused
skew-split-fail:
	@mkdir -p $(SKEW_OUT)/fail
	! SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_BAD_SPEF) SKEW_MODE=func SKEW_CORNER=slow \
	  SKEW_SDC=$(SKEW_SDC_DIR)/$(SKEW_GRADE)_func.sdc SKEW_PREFIX=$(SKEW_OUT)/fail/skew PYTHON=$(PYTHON) \
	  $(SKEW_TIMER) scripts/skew_split.tcl > $(SKEW_OUT)/fail/skew.log 2>&1
	grep "loaded nets have no parasitics" $(SKEW_OUT)/fail/skew.log
	! $(PYTHON) scripts/skew_split.py classes $(SKEW_BAD_TABLE) --out $(SKEW_OUT)/fail/classes.tsv \
	  2> $(SKEW_OUT)/fail/classes.log
	grep "no class for" $(SKEW_OUT)/fail/classes.log
