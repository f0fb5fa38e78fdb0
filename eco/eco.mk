# ==============================================================================
# eco.mk
# Functional ECOs on a copy of the routed layout
# ==============================================================================

# make eco-apply ECO=slip_record [ECO_BUILD=folder] [ECO_SITES=free-sites]
ECO        ?= slip_record
ECO_BUILD  ?= build/eco
ECO_START  ?= $(BUILD)/6_final
ECO_SITES  ?= spares
ECO_SOURCE  = eco/$(ECO)
ECO_DIR     = $(ECO_BUILD)/$(ECO)
ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_VIEWS   = odb def v spef

ifeq ($(filter $(ECO_SITES),spares free-sites),)
$(error ECO_SITES is spares or free-sites, not '$(ECO_SITES)')
endif

# The ECO works on its own copy, never on the flow's database, which make
# rebuilds from the frozen RTL and scripts.
ifneq ($(filter $(shell realpath -m $(BUILD))/%,$(shell realpath -m $(ECO_DIR))/),)
$(error ECO_BUILD must lie outside $(BUILD))
endif

.PHONY: eco-map eco-map-bad eco-apply eco-equivalence eco-equivalence-bad eco-signoff eco-signoff-start

# ------------------------------------------------------------------------------
# Start copy
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/start.key: FORCE
	@$(PYTHON) flow/stamp.py $@ $(foreach v,$(ECO_VIEWS),$(ECO_START).$(v)) -- ECO_START=$(ECO_START)

$(ECO_DIR)/start.odb: $(ECO_STAMPS)/start.key
	for view in $(ECO_VIEWS); do cp $(ECO_START).$$view $(ECO_DIR)/start.$$view; done

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

ECO_MAP_INPUTS = $(ECO_DIR)/start.def eco/eco_map.py $(ECO_SOURCE)/changes.eco

$(ECO_STAMPS)/map.key: $(ECO_DIR)/start.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_MAP_INPUTS) -- $(call settings_of,ECO_SITES FILL_CELLS)

# $(call eco_map,changes,stage script,report,options)
eco_map = $(PYTHON) eco/eco_map.py --def $(ECO_DIR)/start.def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
          --changes $(1) --name $(ECO) --tcl $(2) --report $(3) --fillers $(FILL_CELLS) $(4)

$(ECO_DIR)/eco.tcl: $(ECO_STAMPS)/map.key
	@rm -f $@
	$(call eco_map,$(ECO_SOURCE)/changes.eco,$@,$(ECO_DIR)/map.tsv,$(if $(filter free-sites,$(ECO_SITES)),--free-sites))

eco-map: $(ECO_DIR)/eco.tcl

# A gate that needs a spare which the layout lacks must stop the map with
# its own exit status (3), not with a crash or a change list it can't read.
# It is mapped onto spares whatever ECO_SITES says.
ECO_BAD = tests/cases/eco_missing_spare.eco

eco-map-bad: $(ECO_DIR)/start.odb
	@rm -f $(ECO_DIR)/bad.tcl
	@status=0; $(call eco_map,$(ECO_BAD),$(ECO_DIR)/bad.tcl,$(ECO_DIR)/bad.tsv) || status=$$?; \
	if test $$status = 3 && test ! -e $(ECO_DIR)/bad.tcl; then \
	  echo "expected failure seen"; \
	else \
	  echo "missing spare was not caught (exit status $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Apply
# ------------------------------------------------------------------------------

ECO_APPLY_INPUTS   = $(ECO_DIR)/start.odb $(ECO_DIR)/eco.tcl eco/eco_route.tcl $(BACK_END_COMMON)
ECO_APPLY_SETTINGS = ROUTING_LAYERS CLOCK_TRUNK_LAYERS GRT_LAYER_ADJUSTMENTS GRT_ALLOW_CONGESTION \
                     DROUTE_TIME_LIMIT ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN FILL_CELLS RCX_RULES \
                     HOLD_SRAM_MARGIN

$(ECO_STAMPS)/apply.key: $(ECO_DIR)/eco.tcl $(filter-out $(ECO_DIR)/%,$(ECO_APPLY_INPUTS)) FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_APPLY_INPUTS) -- $(call settings_of,$(ECO_APPLY_SETTINGS))

$(ECO_DIR)/6_eco.odb: $(ECO_STAMPS)/apply.key
	@mkdir -p $(ECO_DIR)/logs
	@start=$$(date +%s); \
	STAGE_IN=$(ECO_DIR)/start.odb STAGE_OUT=$(ECO_DIR)/6_eco \
	  $(call layout,$(ECO_DIR)/eco.tcl,$(ECO_DIR)/logs/6_eco.log) > /dev/null \
	  || (tail -20 $(ECO_DIR)/logs/6_eco.log; exit 1); \
	echo "6_eco: $$(( $$(date +%s) - start )) s"
	$(call check_log,$(ECO_DIR)/logs/6_eco.log)
	@grep -E '^(eco route result|timing |worst slack|tns )' $(ECO_DIR)/logs/6_eco.log

eco-apply: $(ECO_DIR)/6_eco.odb

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The changed netlist against a copy of the RTL with the ECO's patch. The
# checker refuses paths through links and inputs in its working folder.
# $(call eco_equivalence,folder,patch or nothing)
define eco_equivalence
	@rm -rf $(1) && mkdir -p $(1)/work/inputs $(1)/source
	cp -r rtl $(1)/source/
	$(if $(2),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1)/source < $(2))
	$(call reference,$(1)/work/inputs/reference.v,$(addprefix $(1)/source/,$(RTL_FILES))) \
	  > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	$(PYTHON) scripts/strip_ports.py $(ECO_DIR)/6_eco.v $(1)/work/inputs/eco.v 'scan_out'
	@mkdir -p $(1)/hints
	$(PYTHON) tools/equivalence_job.py $(1)/work/job.yaml inputs/reference.v inputs/eco.v \
	  "$$(realpath $(firstword $(wildcard $(BUILD)/1_synth_stages) $(1)/hints))"
endef

eco-equivalence: $(ECO_DIR)/6_eco.odb
	$(call eco_equivalence,$(ECO_DIR)/equivalence,$(ECO_SOURCE)/rtl.patch)
	cd "$$(realpath $(ECO_DIR)/equivalence/work)" && $(call equivalence,job.yaml)

# The same netlist against the RTL without the patch must not pass. The
# changed register is reached only deep in a run, so the checker may end
# with no answer (2) rather than a difference (1). That counts only where its
# diagnosis names a register whose pin the change list moves.
ECO_BAD_EQ = $(ECO_DIR)/equivalence_bad/work

eco-equivalence-bad: $(ECO_DIR)/6_eco.odb
	$(call eco_equivalence,$(ECO_DIR)/equivalence_bad,)
	@status=0; (cd "$$(realpath $(ECO_BAD_EQ))" && $(call equivalence,job.yaml)) > /dev/null 2>&1 || status=$$?; \
	changed=$$(awk '$$1 == "connect" { sub("/[^/]*$$", "", $$2); print $$2 }' $(ECO_SOURCE)/changes.eco); \
	named=0; $(PYTHON) tools/equivalence_suspects.py $(ECO_BAD_EQ) $$changed || named=$$?; \
	if test $$status = 1 || { test $$status = 2 && test $$named = 0; }; then \
	  echo "expected failure seen (exit status $$status)"; \
	else \
	  echo "unpatched RTL was not told apart (exit status $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

ECO_SIGNOFF = signoff run $(ECO_SOURCE)/olr_eco.toml -D eco_dir=$(ECO_DIR) -j $(THREADS)

eco-signoff: $(ECO_DIR)/6_eco.odb
	$(ECO_SIGNOFF) --only slack,electrical,frozen --out $(ECO_DIR)/signoff

# The layout that the ECO started from, timed the same way, for the figures
# before the change
eco-signoff-start: $(ECO_DIR)/start.odb
	$(ECO_SIGNOFF) -D eco_layout=start --only slack,electrical --out $(ECO_DIR)/signoff_start
