# ==============================================================================
# correlation.mk
# Tree-stage estimate against routed extraction
# ==============================================================================

# CORRELATION_IN names the layout folder. The tree database is timed on the
# placement estimate, the routed one on the flow's extraction and, where
# CORRELATION_SIGNOFF names a sign-off parasitics folder, on sign-off's too.
CORRELATION_IN       ?= $(BUILD)
CORRELATION_CTS_DEF  ?= $(CORRELATION_IN)/4_cts.def
CORRELATION_DEF      ?= $(CORRELATION_IN)/6_final.def
CORRELATION_SPEF     ?= $(CORRELATION_IN)/6_final.spef
CORRELATION_SIGNOFF  ?=
CORRELATION_OUT      ?= build/correlation
CORRELATION_GRADE    ?= $(CLOCK_GRADE)
CORRELATION_CLOCK    ?= clk_core
CORRELATION_RUNS     ?= func.slow capture.slow
CORRELATION_JOBS     ?= 4
CORRELATION_TIMER    ?= $(or $(TIMER),openroad -exit -no_splash -no_init -threads 1)
CORRELATION_BAD_SPEF  = tests/cases/spef_one_net.spef

CORRELATION_SIGNOFF_SPEF_slow = slow_1p08V_125C.spef
CORRELATION_SIGNOFF_SPEF_fast = fast_1p32V_m40C.spef

.PHONY: estimate-correlation estimate-correlation-fail

# Each mode is also compared with capture, class by class, on the same
# parasitics, which shows what the flow constraints read differently.
CORRELATION_AGAINST ?= capture

# The routed wires are measured against the placement estimate of the routed
# DEF itself, so that both see the same nets.
CORRELATION_WIRES = --def $(CORRELATION_DEF) --rc-script $(RC_SCRIPT) \
                    --nets $(CORRELATION_OUT)/sessions/func.slow.flow.nets \
                    --estimate-nets $(CORRELATION_OUT)/sessions/func.slow.routed_estimate.nets

# One line per session: mode corner parasitics DEF SPEF, with - for the
# placement estimate
correlation_sessions = $(foreach run,$(CORRELATION_RUNS), \
  $(subst ., ,$(run)) estimate $(CORRELATION_CTS_DEF) - \
  $(subst ., ,$(run)) flow $(CORRELATION_DEF) $(CORRELATION_SPEF) \
  $(if $(CORRELATION_SIGNOFF),$(subst ., ,$(run)) signoff $(CORRELATION_DEF) \
    $(CORRELATION_SIGNOFF)/$(CORRELATION_SIGNOFF_SPEF_$(lastword $(subst ., ,$(run)))))) \
  func slow routed_estimate $(CORRELATION_DEF) -

CORRELATION_SESSION = CORRELATION_DEF=$$4 CORRELATION_SPEF=$$(test "$$5" = - || echo $$5) \
                      CORRELATION_MODE=$$1 CORRELATION_CORNER=$$2 CORRELATION_LABEL=$$3 \
                      CORRELATION_CLOCK=$(CORRELATION_CLOCK) CORRELATION_SDC=constraints/$(CORRELATION_GRADE)_$$1.sdc \
                      CORRELATION_TSV=$(CORRELATION_OUT)/sessions/$$1.$$2.$$3.tsv \
                      CORRELATION_INSERTION=$(CORRELATION_OUT)/sessions/$$1.$$2.$$3.insertion.tsv \
                      CORRELATION_NETS=$(CORRELATION_OUT)/sessions/$$1.$$2.$$3.nets \
                      $(CORRELATION_TIMER) scripts/estimate_correlation.tcl \
                      > $(CORRELATION_OUT)/sessions/$$1.$$2.$$3.log 2>&1 \
                      || { tail -5 $(CORRELATION_OUT)/sessions/$$1.$$2.$$3.log; exit 1; }

estimate-correlation:
	@mkdir -p $(CORRELATION_OUT)/sessions
	echo $(correlation_sessions) | xargs -n 5 -P $(CORRELATION_JOBS) sh -c '$(CORRELATION_SESSION)' session
	$(PYTHON) scripts/estimate_correlation.py compare --out $(CORRELATION_OUT) --against $(CORRELATION_AGAINST) \
	  $(CORRELATION_OUT)/sessions/*.tsv
	$(PYTHON) scripts/estimate_correlation.py wires $(CORRELATION_WIRES) --label flow --spef $(CORRELATION_SPEF) \
	  --out $(CORRELATION_OUT)/wires.flow.tsv
	$(if $(CORRELATION_SIGNOFF),$(PYTHON) scripts/estimate_correlation.py wires $(CORRELATION_WIRES) --label signoff \
	  --spef $(CORRELATION_SIGNOFF)/$(CORRELATION_SIGNOFF_SPEF_slow) --out $(CORRELATION_OUT)/wires.signoff.tsv)

# A SPEF that lacks the design's nets must be refused
estimate-correlation-fail:
	@mkdir -p $(CORRELATION_OUT)/fail
	! CORRELATION_DEF=$(CORRELATION_DEF) CORRELATION_SPEF=$(CORRELATION_BAD_SPEF) CORRELATION_MODE=func \
	  CORRELATION_CORNER=slow CORRELATION_CLOCK=$(CORRELATION_CLOCK) \
	  CORRELATION_SDC=constraints/$(CORRELATION_GRADE)_func.sdc CORRELATION_TSV=$(CORRELATION_OUT)/fail/func.tsv \
	  CORRELATION_INSERTION=$(CORRELATION_OUT)/fail/func.insertion.tsv \
	  $(CORRELATION_TIMER) scripts/estimate_correlation.tcl > $(CORRELATION_OUT)/fail/correlation.log 2>&1
	grep "loaded nets have no parasitics" $(CORRELATION_OUT)/fail/correlation.log
