# ==============================================================================
# views.mk
# Hand-off views of the final layout
# ==============================================================================

.PHONY: views views-check views-check-fail

# The views are written from VIEWS_IN, and the DEF and SPEF written beside it.
# An empty VIEWS_SPEF times on placement estimates, for trials before routing.
VIEWS        = $(BACK_END)/views
VIEWS_IN    ?= $(BACK_END)/6_final.odb
VIEWS_DEF   ?= $(VIEWS_IN:.odb=.def)
VIEWS_SPEF  ?= $(VIEWS_IN:.odb=.spef)
VIEWS_GDS   ?= $(VIEWS_IN:.odb=.gds)
VIEW_MODES   = func shift capture
VIEW_CORNERS = slow fast
VIEW_FILES   = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_nofill.v \
               $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(c).lib $(VIEWS)/$(DESIGN)_$(c).spef) \
               $(foreach m,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(m).sdc)

VIEWS_COMMON = flow/load.tcl flow/views_parasitics.tcl $(VIEWS_IN) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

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

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_nofill.v &: flow/views_abstract.tcl $(VIEWS_COMMON)
	$(call view_session,flow/views_abstract.tcl,$(VIEWS)/$(DESIGN),abstract)

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# Each mode is read in a session of its own and written back with the port
# budgets resolved to this layout's reference pins, so the chip needs none of
# the helpers that the constraints source.
$(VIEWS)/$(DESIGN)_%.sdc: constraints/olr_%.sdc constraints/olr_ports.sdc $(SCAN_SDC) flow/views_sdc.tcl \
                          $(VIEWS_COMMON) $(VIEWS_SPEF)
	$(call view_session,flow/views_sdc.tcl,$(VIEWS)/$(DESIGN)_$*,sdc_$*,VIEWS_MODE=$*)

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The models are written from the functional constraints without their
# driving cell, which names a cell of the slow library.
$(VIEWS)/model/$(DESIGN)_func.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/model/$(DESIGN)_func.sdc flow/views_model.tcl $(VIEWS_COMMON) $(VIEWS_SPEF)
	$(call view_session,flow/views_model.tcl,$(VIEWS)/$(DESIGN)_$*,model_$*,VIEWS_CORNER=$* VIEWS_SDC=$<)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One set of extraction rules serves both corners, so each corner's SPEF is a
# copy of the same extraction.
$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_SPEF)
	@test -s "$(VIEWS_SPEF)" || (echo "no extracted SPEF beside $(VIEWS_IN)"; exit 1)
	cp $(VIEWS_SPEF) $@

# ------------------------------------------------------------------------------
# Views and their check
# ------------------------------------------------------------------------------

# The GDS is the one that the gds target streams, listed with the rest.
views: $(VIEW_FILES) $(VIEWS_GDS)
	@ls -l $(VIEW_FILES) $(VIEWS_GDS)

views-check:
	$(PYTHON) scripts/views_check.py --lef $(VIEWS)/$(DESIGN).lef --def $(VIEWS_DEF) \
	  --lib $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(c).lib) --views $(VIEW_FILES) $(VIEWS_GDS)

# The matching case must pass, and an abstract or a model that lost a pin, and
# an empty netlist, must be refused
VIEWS_CASE  = tests/cases/views_pins
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --def $(VIEWS_CASE)/olr.def
views-check-fail:
	$(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef --lib $(VIEWS_CASE)/olr_slow.lib --views $(VIEWS_CASE)/olr.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr_pin_lost.lef --views $(VIEWS_CASE)/olr_pin_lost.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef --lib $(VIEWS_CASE)/olr_pin_lost.lib --views $(VIEWS_CASE)/olr.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_CASE)/olr.lef --views $(VIEWS_CASE)/olr.lef $(VIEWS_CASE)/empty.v
