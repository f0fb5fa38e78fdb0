# ==============================================================================
# views.mk
# Hand-off views of the final layout
# ==============================================================================

.PHONY: views views-check views-check-fail

# The views are written from VIEWS_IN, and the DEF and SPEF written beside it.
# An empty VIEWS_SPEF times on placement estimates, for trials before routing.
VIEWS       ?= $(BACK_END)/views
VIEWS_IN    ?= $(BACK_END)/6_final.odb
VIEWS_DEF   ?= $(VIEWS_IN:.odb=.def)
VIEWS_SPEF  ?= $(VIEWS_IN:.odb=.spef)
VIEWS_GDS   ?= $(VIEWS_IN:.odb=.gds)
VIEW_MODES   = func shift capture
VIEW_CORNERS = slow typ fast
VIEW_TIMING  = $(VIEWS)/timing

# One layout is sold at two grades. Each grade gets timing views of its own,
# named after its constraints (olr at 133 MHz, olr150 at 150 MHz), and the
# layout views serve both.
VIEW_GRADES ?= olr olr150

# Typical corner, for the views alone
export TYP_CELL_LIB  = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIBS = $(subst _slow_1p08V_125C.lib,_typ_1p20V_25C.lib,$(SRAM_SLOW_LIBS))
VIEW_LIBS            = $(SLOW_CELL_LIB) $(TYP_CELL_LIB) $(FAST_CELL_LIB) \
                       $(SRAM_SLOW_LIBS) $(SRAM_TYP_LIBS) $(SRAM_FAST_LIBS)

# $(call each_mode_corner,pattern): pattern with MODE and CORNER replaced
each_mode_corner = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(subst MODE,$(m),$(subst CORNER,$(c),$(1)))))
each_grade       = $(foreach g,$(VIEW_GRADES),$(subst GRADE,$(g),$(1)))

# Parts of a stem such as olr150_func_slow
view_grade  = $(word 1,$(subst _, ,$(1)))
view_mode   = $(word 2,$(subst _, ,$(1)))
view_corner = $(word 3,$(subst _, ,$(1)))

VIEW_LAYOUT  = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).def $(VIEWS)/$(DESIGN).lef \
               $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_nofill.v $(VIEWS)/$(DESIGN).spef
VIEW_SDCS    = $(call each_grade,$(foreach m,$(VIEW_MODES),$(VIEWS)/GRADE_$(m).sdc))
VIEW_MODELS  = $(call each_grade,$(call each_mode_corner,$(VIEWS)/GRADE_MODE_CORNER.lib))
VIEW_LATENCY = $(call each_grade,$(VIEWS)/GRADE_clock_latency.tsv)
VIEW_FILES   = $(VIEW_LAYOUT) $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_LATENCY)

# $(call grade_views,grade): the layout views and those of one grade
grade_views = $(VIEW_LAYOUT) $(filter $(VIEWS)/$(1)_%,$(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_LATENCY))

# Make would delete these as intermediate files and then rebuild whatever
# follows from them.
.SECONDARY: $(patsubst $(VIEWS)/%,$(VIEWS)/model/%,$(VIEW_SDCS)) $(patsubst $(VIEWS)/%.sdc,$(VIEW_TIMING)/%_clock.sdc,$(VIEW_SDCS))

VIEWS_COMMON = flow/load.tcl flow/wire_rc.tcl flow/views_parasitics.tcl $(VIEWS_IN) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(VIEW_LIBS)

# The DEF and SPEF are written by the stage that writes the database.
$(VIEWS_DEF) $(VIEWS_SPEF): $(VIEWS_IN) ;

# $(call view_session,script,output stem,log name,environment)
define view_session
	@mkdir -p $(VIEWS)/logs
	STAGE_IN=$(VIEWS_IN) STAGE_OUT=$(2) VIEWS_SPEF=$(VIEWS_SPEF) $(4) \
	  $(call layout,$(1),$(VIEWS)/logs/$(3).log) > /dev/null \
	  || (tail -20 $(VIEWS)/logs/$(3).log; exit 1)
	$(call check_log,$(VIEWS)/logs/$(3).log)
endef

# $(call timer_session,script,log,environment): one corner on the DEF and SPEF
define timer_session
	@mkdir -p $(VIEW_TIMING)
	$(3) $(TIMER) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

# ------------------------------------------------------------------------------
# Layout and abstract
# ------------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).def: $(VIEWS_DEF)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_nofill.v &: flow/views_abstract.tcl $(VIEWS_COMMON)
	$(call view_session,flow/views_abstract.tcl,$(VIEWS)/$(DESIGN),abstract)

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# Each mode of each grade is read in a session of its own and written back
# with the port budgets resolved to this layout's reference pins, so the chip
# needs none of the helpers that the constraints source.
$(VIEW_SDCS): $(VIEWS)/%.sdc: constraints/%.sdc constraints/$$(call view_grade,$$*)_ports.sdc $(SCAN_SDC) \
                              flow/views_sdc.tcl $(VIEWS_COMMON) $(VIEWS_SPEF)
	$(call view_session,flow/views_sdc.tcl,$(VIEWS)/$*,sdc_$*, \
	  VIEWS_GRADE=$(call view_grade,$*) VIEWS_MODE=$(call view_mode,$*))

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The models are written from each mode's constraints without their driving
# cell, which names a cell of the slow library.
$(VIEWS)/model/%.sdc: $(VIEWS)/%.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# One model for each grade, mode and corner, as GRADE_MODE_CORNER.lib
$(VIEW_MODELS): $(VIEWS)/%.lib: $(VIEWS)/model/$$(call view_grade,$$*)_$$(call view_mode,$$*).sdc flow/views_model.tcl \
                                $(VIEWS_COMMON) $(VIEWS_SPEF)
	$(call view_session,flow/views_model.tcl,$(VIEWS)/$*,model_$*,VIEWS_CORNER=$(call view_corner,$*) VIEWS_SDC=$<)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules are nominal only, so one SPEF serves every corner.
$(VIEWS)/$(DESIGN).spef: $(VIEWS_SPEF)
	@test -s "$(VIEWS_SPEF)" || (echo "no extracted SPEF beside $(VIEWS_IN)"; exit 1)
	@mkdir -p $(VIEWS)
	cp $(VIEWS_SPEF) $@

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# Latency is measured without the derates of the constraints, as the models'
# clock tree arcs give it, because the chip applies its own.
$(VIEW_TIMING)/%_clock.sdc: $(VIEWS)/model/%.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_timing_derate' $< > $@

# One table for each grade, mode and corner, as GRADE_MODE_CORNER.clock.tsv
$(VIEW_TIMING)/%.clock.tsv: $(VIEW_TIMING)/$$(call view_grade,$$*)_$$(call view_mode,$$*)_clock.sdc scripts/clock_report.tcl \
                            flow/wire_rc.tcl $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEW_LIBS)
	$(call timer_session,scripts/clock_report.tcl,$(VIEW_TIMING)/$*.clock.log, \
	  CLOCK_DEF=$(VIEWS_DEF) CLOCK_SPEF=$(VIEWS_SPEF) CLOCK_MODE=$(call view_mode,$*) \
	  CLOCK_CORNER=$(call view_corner,$*) CLOCK_SDC=$< CLOCK_TSV=$@ \
	  CLOCK_SLACK_TSV=$(VIEW_TIMING)/$*.slack.tsv)

$(VIEW_LATENCY): $(VIEWS)/%_clock_latency.tsv: $$(call each_mode_corner,$(VIEW_TIMING)/$$*_MODE_CORNER.clock.tsv)
	awk -F '\t' -v OFS='\t' \
	  'BEGIN { print "mode", "corner", "clock", "sinks", "min_insertion_ns", "max_insertion_ns", "skew_ns" } \
	   FNR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	   { print $$column["mode"], $$column["corner"], $$column["clock"], $$column["sinks"], \
	           $$column["min_insertion_ns"], $$column["insertion_ns"], $$column["skew_ns"] }' $^ > $@

# ------------------------------------------------------------------------------
# Views and their check
# ------------------------------------------------------------------------------

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# The layout's own port times for each grade, mode and corner, as
# GRADE_MODE_CORNER.ports.tsv
$(VIEW_TIMING)/%.ports.tsv: $(VIEWS)/model/$$(call view_grade,$$*)_$$(call view_mode,$$*).sdc scripts/port_timing.tcl \
                            flow/wire_rc.tcl $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEW_LIBS)
	$(call timer_session,scripts/port_timing.tcl,$(VIEW_TIMING)/$*.ports.log, \
	  PORT_DEF=$(VIEWS_DEF) PORT_SPEF=$(VIEWS_SPEF) PORT_SDC=$< PORT_CORNER=$(call view_corner,$*) PORT_TSV=$@)

# Each model's arcs must agree with the layout's own times within 20 ps or
# 2%, whichever is larger. Once the views are built, make -j4 runs the timer
# sessions four at a time, since each takes one thread.
VIEW_TOLERANCE = --tolerance-ns 0.02 --tolerance-pct 2
VIEW_LAYERS    = --blocked-layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --free-layers TopMetal2 TopVia2

# $(call views_check_grade,grade): one grade's models and mode constraints
define views_check_grade
	$(PYTHON) scripts/views_check.py --lef $(VIEWS)/$(DESIGN).lef --def $(VIEWS)/$(DESIGN).def $(VIEW_LAYERS) \
	  $(call each_mode_corner,--model MODE CORNER $(VIEWS)/$(1)_MODE_CORNER.lib $(VIEW_TIMING)/$(1)_MODE_CORNER.ports.tsv) \
	  $(foreach m,$(VIEW_MODES),--sdc $(VIEWS)/$(1)_$(m).sdc constraints/$(1)_$(m).sdc) \
	  --latency $(VIEWS)/$(1)_clock_latency.tsv $(VIEW_TOLERANCE) --views $(call grade_views,$(1))

endef

views-check: $(call each_grade,$(call each_mode_corner,$(VIEW_TIMING)/GRADE_MODE_CORNER.ports.tsv))
	$(foreach g,$(VIEW_GRADES),$(call views_check_grade,$(g)))

# The matching case must pass. An abstract that lost a pin or uses TopMetal2,
# a model that lost a pin or has one arc changed, a missing table of the
# layout's times, an empty netlist and a mode written from the other grade's
# constraints must be refused.
VIEWS_CASE  = tests/cases/views_pins
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --def $(VIEWS_CASE)/olr.def $(VIEW_LAYERS) $(VIEW_TOLERANCE)
VIEWS_MODEL = --latency $(VIEWS_CASE)/olr_clock_latency.tsv --model func fast
views-check-fail:
	$(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef --lib $(VIEWS_CASE)/olr_slow.lib \
	  $(VIEWS_MODEL) $(VIEWS_CASE)/olr_func_fast.lib $(VIEWS_CASE)/func.fast.ports.tsv \
	  --sdc constraints/olr150_func.sdc constraints/olr150_func.sdc --views $(VIEWS_CASE)/olr.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr_pin_lost.lef --views $(VIEWS_CASE)/olr_pin_lost.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr_topmetal2_obs.lef --views $(VIEWS_CASE)/olr_topmetal2_obs.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr_topmetal2_pin.lef --views $(VIEWS_CASE)/olr_topmetal2_pin.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef --lib $(VIEWS_CASE)/olr_pin_lost.lib --views $(VIEWS_CASE)/olr.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef \
	  $(VIEWS_MODEL) $(VIEWS_CASE)/olr_func_fast_arc_changed.lib $(VIEWS_CASE)/func.fast.ports.tsv --views $(VIEWS_CASE)/olr.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef \
	  $(VIEWS_MODEL) $(VIEWS_CASE)/olr_func_fast.lib $(VIEWS_CASE)/missing.ports.tsv --views $(VIEWS_CASE)/olr.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef --views $(VIEWS_CASE)/olr.lef $(VIEWS_CASE)/empty.v
	{ ! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef --sdc constraints/olr_func.sdc constraints/olr150_func.sdc \
	  --views $(VIEWS_CASE)/olr.lef; } | grep "clk_core period is 7.518 ns, constraints/olr150_func.sdc gives 6.667 ns"
