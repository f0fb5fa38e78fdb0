# ==============================================================================
# eco.mk
# Functional ECOs on a copy of the routed layout
# ==============================================================================

# make eco-apply ECO=name [ECO_BUILD=folder] [ECO_SITES=free-sites]
ECO_RELEASE =
ECO        ?= $(firstword $(ECO_RELEASE))
ECO_BUILD  ?= build/eco
ECO_START  ?= $(BUILD)/6_final
ECO_SITES  ?= spares
ECO_SOURCE  = eco/$(ECO)
ECO_DIR     = $(ECO_BUILD)/$(ECO)
ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_VIEWS   = odb def v spef gds

ifeq ($(filter $(ECO_SITES),spares free-sites),)
$(error ECO_SITES is spares or free-sites, not '$(ECO_SITES)')
endif

# The ECO works on its own copy, never on the flow's database, which make
# rebuilds from the frozen RTL and scripts.
ifneq ($(filter $(shell realpath -m $(BUILD))/%,$(shell realpath -m $(ECO_DIR))/),)
$(error ECO_BUILD must lie outside $(BUILD))
endif

.PHONY: eco-source eco-signoff-design eco-synth eco-map eco-map-bad eco-apply eco-gds eco-equivalence eco-equivalence-bad \
        eco-signoff eco-signoff-quick eco-signoff-start eco-signoff-record eco-netlist-tests eco-check-targets \
        eco-views eco-lef-check eco-release

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The RTL and testbench patches are applied to a copy, with a design file
# that names the copy for sign-off.
ECO_SOURCE_DIR = $(ECO_DIR)/source
ECO_PATCHES    = $(wildcard $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/tb.patch)
ECO_RTL_FILES  = $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_DESIGN     = $(ECO_SOURCE_DIR)/design.json

$(ECO_STAMPS)/source.key: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(PYTHON) flow/stamp.py $@ $(RTL_FILES) $(wildcard tb/*.sv) design.json eco/eco_design.py $(ECO_PATCHES) -- \
	  ECO_PATCHES=$(ECO_PATCHES)

$(ECO_DESIGN): $(ECO_STAMPS)/source.key
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco_design.py design.json $(ECO_SOURCE_DIR) $@

eco-source: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The sign-off's equivalence compares the changed layout with this netlist,
# and its stages guide the project's own proof.
ECO_SYNTH = $(ECO_DIR)/synth

$(ECO_STAMPS)/synth.key: $(ECO_DESIGN) FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(INPUTS_synth)) -- \
	  $(call settings_of,$(SETTINGS_synth))

$(ECO_SYNTH)/1_synth.v: $(ECO_STAMPS)/synth.key
	@rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)/1_synth_stages $(ECO_SYNTH)/reports
	$(call synthesize,$@,$(ECO_SYNTH)/1_synth_stages,$(ECO_SYNTH)/reports,$(ECO_RTL_FILES)) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)

eco-synth: $(ECO_SYNTH)/1_synth.v

# ------------------------------------------------------------------------------
# Start copy
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/start.key: FORCE
	@mkdir -p $(ECO_STAMPS)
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

# The same stream-out as the flow's final GDS
$(ECO_DIR)/6_eco.gds: $(ECO_DIR)/6_eco.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/6_eco.def --out $@ --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(GDS_CELLS) --pin-copy $(GDS_PIN_COPY) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1)

eco-gds: $(ECO_DIR)/6_eco.gds

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The changed netlist is proved equal to the patched RTL in two steps: the
# patched RTL's own synthesis against the RTL, guided by its stages, and the
# changed netlist against that synthesis, gate for gate. A direct proof of
# the changed netlist against the RTL found no relation between the
# registers within its budget. The checker refuses paths through links and
# inputs in its working folder. Only exit status 0 passes either step.
# $(call eco_reference,folder)
define eco_reference
	@rm -rf $(1) && mkdir -p $(1)/work/inputs
	$(call reference,$(1)/work/inputs/reference.v,$(ECO_RTL_FILES)) \
	  > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
endef

# $(call eco_gates_job,folder,netlist): the netlist against the synthesis
define eco_gates_job
	@rm -rf $(1) && mkdir -p $(1)/work/inputs
	cp $(ECO_DIR)/equivalence/rtl/work/inputs/reference.v.boxes $(1)/work/inputs/
	$(PYTHON) scripts/strip_ports.py $(ECO_SYNTH)/1_synth.v $(1)/work/inputs/synth.v 'scan_out'
	$(PYTHON) scripts/strip_ports.py $(2) $(1)/work/inputs/eco.v 'scan_out'
	$(PYTHON) tools/equivalence_job.py --golden-gates inputs/reference.v.boxes $(1)/work/job.yaml \
	  inputs/synth.v inputs/eco.v "$$(realpath $(ECO_SYNTH)/1_synth_stages)" "$$(realpath $(BUILD)/1_synth_stages)"
endef

ECO_EQ = $(ECO_DIR)/equivalence

$(ECO_EQ)/rtl/work/report.json: $(ECO_SYNTH)/1_synth.v
	$(call eco_reference,$(ECO_EQ)/rtl)
	$(PYTHON) scripts/strip_ports.py $(ECO_SYNTH)/1_synth.v $(ECO_EQ)/rtl/work/inputs/synth.v 'scan_out'
	$(PYTHON) tools/equivalence_job.py $(ECO_EQ)/rtl/work/job.yaml inputs/reference.v inputs/synth.v \
	  "$$(realpath $(ECO_SYNTH)/1_synth_stages)"
	cd "$$(realpath $(ECO_EQ)/rtl/work)" && $(call equivalence,job.yaml)

eco-equivalence: $(ECO_DIR)/6_eco.odb $(ECO_EQ)/rtl/work/report.json
	$(call eco_gates_job,$(ECO_EQ)/gates,$(ECO_DIR)/6_eco.v)
	cd "$$(realpath $(ECO_EQ)/gates/work)" && $(call equivalence,job.yaml)

# A copy of the changed netlist with one pin of the change moved, as given in
# ECO_SOURCE/broken.eco, must be shown different from the synthesis by a
# trace (exit status 1). No answer (2) or any other status fails this check.
ECO_BROKEN = $(ECO_DIR)/broken.v

eco-equivalence-bad: $(ECO_DIR)/6_eco.odb $(ECO_EQ)/rtl/work/report.json
	$(PYTHON) eco/eco_break.py $(ECO_DIR)/6_eco.v $(ECO_DIR)/map.tsv $(ECO_SOURCE)/broken.eco $(ECO_BROKEN)
	$(call eco_gates_job,$(ECO_EQ)/broken,$(ECO_BROKEN))
	@status=0; (cd "$$(realpath $(ECO_EQ)/broken/work)" && $(call equivalence,job.yaml)) \
	  > $(ECO_EQ)/broken/run.log 2>&1 || status=$$?; \
	grep -E 'Verdict|Found difference|differ' $(ECO_EQ)/broken/run.log | cut -c1-300 || true; \
	if test $$status = 1; then \
	  echo "expected failure seen (exit status 1)"; \
	else \
	  echo "broken netlist was not shown different (exit status $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

ECO_SIGNOFF_RUN = signoff run $(ECO_SOURCE)/olr_eco.toml -D eco_dir=$(ECO_DIR) -j $(SIGNOFF_JOBS)
ECO_SIGNOFF_OUT = $(ECO_DIR)/signoff
ECO_INPUTS      = $(ECO_DIR)/6_eco.gds $(ECO_DESIGN) $(ECO_SYNTH)/1_synth.v

# The patched RTL and testbench, without a layout
eco-signoff-design: $(ECO_DESIGN)
	$(ECO_SIGNOFF_RUN) --only lock,design,bench --out $(ECO_DIR)/signoff_design

# Every group of the ECO's own configuration
eco-signoff: $(ECO_INPUTS)
	$(ECO_SIGNOFF_RUN) --out $(ECO_SIGNOFF_OUT)

eco-signoff-record: $(ECO_INPUTS)
	$(ECO_SIGNOFF_RUN) --out $(ECO_SIGNOFF_OUT) --record

# Timing, electrical and the frozen layout alone, while working
eco-signoff-quick: $(ECO_INPUTS)
	$(ECO_SIGNOFF_RUN) --only slack,electrical,frozen --out $(ECO_DIR)/signoff_quick

# The layout that the ECO started from, timed the same way, for the figures
# before the change
eco-signoff-start: $(ECO_DIR)/start.odb $(ECO_INPUTS)
	$(ECO_SIGNOFF_RUN) -D eco_layout=start --only slack,electrical --out $(ECO_DIR)/signoff_start

# ------------------------------------------------------------------------------
# Project checks on the changed layout
# ------------------------------------------------------------------------------

# The scan chains are those of the released layout, since the ECO rewires
# no scan pin.
eco-netlist-tests: $(ECO_DIR)/6_eco.odb
	$(MAKE) --no-print-directory netlist-tests NETLIST=$(ECO_DIR)/6_eco.v \
	  SCAN_CHAIN_FILE=$(BUILD)/3_2_scan_stitch.chains.tsv TESTS_BUILD=$(abspath $(ECO_DIR)/tests)

eco-check-targets: $(ECO_DIR)/6_eco.odb
	$(PYTHON) scripts/check_targets.py $(BUILD)/2_1_floorplan.def $(ECO_DIR)/6_eco.def \
	  $(BUILD)/3_2_scan_stitch.flops.tsv

# Hand-off views of the changed layout, whose abstract must equal the
# released one
ECO_VIEWS_DIR = $(ECO_DIR)/views

eco-views: $(ECO_DIR)/6_eco.gds
	$(MAKE) --no-print-directory views views-check VIEWS_IN=$(ECO_DIR)/6_eco.odb VIEWS=$(ECO_VIEWS_DIR)

eco-lef-check: eco-views
	$(MAKE) --no-print-directory $(BACK_END)/views/$(DESIGN).lef
	cmp $(BACK_END)/views/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN).lef
	@echo "LEF of $(ECO) equal to the released LEF"

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# Every ECO of the release, applied and signed off in turn. Each part runs,
# and the target fails if any of them failed.
eco-release:
	@rc=0; \
	for eco in $(ECO_RELEASE); do \
	  $(MAKE) --no-print-directory ECO=$$eco eco-apply eco-equivalence eco-equivalence-bad || rc=1; \
	  $(MAKE) --no-print-directory ECO=$$eco eco-signoff || rc=1; \
	  $(MAKE) --no-print-directory ECO=$$eco eco-netlist-tests eco-check-targets || rc=1; \
	  $(MAKE) --no-print-directory ECO=$$eco eco-masks eco-masks-bad MASKS_AFTER=$(ECO_BUILD)/$$eco/6_eco.gds || rc=1; \
	done; \
	exit $$rc

include eco/masks.mk
include eco/picture.mk
include eco/slack.mk
