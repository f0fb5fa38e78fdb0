# ==============================================================================
# Makefile
# Build, layout and checks of the olr block
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# A flow setting exported by the shell loses to flow/settings.mk without a
# word, so a trial must give it on make's command line.
ifeq ($(MAKELEVEL),0)
shadowed_settings = $(strip $(foreach v,PLACE_DENSITY,$(if $(filter environment,$(origin $(v))),$(v))))
$(if $(shadowed_settings),$(error $(shadowed_settings) set in the environment, which flow/settings.mk overrides: give it on make's command line))
endif

include flow/settings.mk
include tools/tools.mk

# A variant builds in its own folder with its own settings (flow/deep.mk):
# make VARIANT=deep TARGET
VARIANT =
BUILD   = build/$(or $(VARIANT),flow)
STAMPS  = $(BUILD)/stamps
PYTHON = python3


.PHONY: all ci synth floorplan place flow signoff signoff-record signoff-early port-offsets port-offsets-fail \
        update-offer-check update-offer-check-fail signoff-design signoff-design-150 equivalence \
        check-targets check-targets-fail check-targets-slot-fail model-check model-check-fail netlist-tests-placed utilization free-area free-area-final free-area-fail route-use route-use-fail layout-picture layout-picture-fail layout-script release-1.1 release-1.1-check release-2.0 release-2.0-check release-3.0 release-3.0-check release-4.0 release-4.0-check store512-equivalence store512-equivalence-fail placement-density-check-fail signoff-design-deep signoff-design-512 tb-deep-patch-check tb-deep-patch-check-fail release-check-fail release-1.1-lef lef-compare lef-compare-fail clean FORCE

all: place

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A stage redoes when the content of its inputs or settings changes. Its key
# file is rewritten only then, so make's dates follow content.
settings_of = $(foreach v,$(1),$(v)=$($(v)))

.SECONDEXPANSION:
PERCENT := %
$(STAMPS)/%.key: $$(filter $(BUILD)/$$(PERCENT),$$(INPUTS_$$*)) FORCE
	@$(PYTHON) flow/stamp.py $@ $(INPUTS_$*) -- $(call settings_of,$(SETTINGS_$*))

# ------------------------------------------------------------------------------
# SRAM Liberty copies
# ------------------------------------------------------------------------------

$(SRAM_LIB_COPIES)/%.lib: scripts/liberty_units.py $$(call view,lib,$$*.lib)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/liberty_units.py $(call view,lib,$*.lib) $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

INPUTS_synth   = $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(PORTS_SDC) $(SCAN_SDC) \
                 $(SRAM_SLOW_LIBS)
SETTINGS_synth = DESIGN SYNTH_DONT_USE SYNTH_EFFORT SLOW_CELL_LIB SRAM_SLOW_LIBS TECH_LEF CELL_LEF SRAM_LEFS

synth: $(BUILD)/1_synth.v

# A build can start from a netlist synthesized elsewhere (SYNTH_NETLIST), such
# as a release's, to place it with other constraints. Synthesis is skipped.
SYNTH_NETLIST =

ifeq ($(SYNTH_NETLIST),)
$(BUILD)/1_synth.v: $(STAMPS)/synth.key
	@mkdir -p $(BUILD)/1_synth_stages $(BUILD)/reports $(BUILD)/logs
	$(call synthesize,$@,$(BUILD)/1_synth_stages,$(BUILD)/reports,$(RTL_FILES)) \
	  > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
else
$(BUILD)/1_synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/logs
	cp $(SYNTH_NETLIST) $@
endif

# ------------------------------------------------------------------------------
# Floorplan, scan swap and grid
# ------------------------------------------------------------------------------

LAYOUT_COMMON = flow/load.tcl flow/wire_rc.tcl flow/checks.tcl $(FLOW_SDC) $(PORTS_SDC) $(SCAN_SDC) \
                $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)

# $(call stage,name,input,script)
define stage
	@mkdir -p $(BUILD)/logs
	STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1) $(call layout,$(3),$(BUILD)/logs/$(1).log) > /dev/null \
	  || (tail -20 $(BUILD)/logs/$(1).log; exit 1)
	$(call check_log,$(BUILD)/logs/$(1).log)
endef

INPUTS_2_1_floorplan   = $(BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan.py $(LAYOUT_COMMON)
SETTINGS_2_1_floorplan = CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN SITE MACRO_HALO MACRO_CHANNEL \
                         MACRO_SOUTH_GAP MACRO_EAST_GAP MACRO_PIN_ESCAPE MACRO_MOUTH_STRIP \
                         MACRO_NORTH_X MACRO_SOUTH_X PIN_PITCH PIN_LAYER_H PIN_LAYER_V ROUTING_LAYERS

FLOORPLAN_TCL = flow/floorplan.tcl

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.key
	$(call stage,2_1_floorplan,$(BUILD)/1_synth.v,$(FLOORPLAN_TCL))

INPUTS_2_2_scan_swap   = $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl flow/scan_domains.tcl $(LAYOUT_COMMON)
SETTINGS_2_2_scan_swap = SCAN_CELL_MAP SCAN_DOMAINS

$(BUILD)/2_2_scan_swap.odb: $(STAMPS)/2_2_scan_swap.key
	$(call stage,2_2_scan_swap,$(BUILD)/2_1_floorplan.odb,flow/scan_swap.tcl)

INPUTS_2_3_grid   = $(BUILD)/2_2_scan_swap.odb flow/grid.tcl $(LAYOUT_COMMON)
SETTINGS_2_3_grid = RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM1_OFFSET \
                    STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_M5_OFFSET MACRO_M5_WIDTH MACRO_M5_PITCH

$(BUILD)/2_3_grid.odb: $(STAMPS)/2_3_grid.key
	$(call stage,2_3_grid,$(BUILD)/2_2_scan_swap.odb,flow/grid.tcl)

floorplan: $(BUILD)/2_3_grid.odb

# ------------------------------------------------------------------------------
# Placement and scan stitch
# ------------------------------------------------------------------------------

INPUTS_3_1_global_place   = $(BUILD)/2_3_grid.odb flow/global_place.tcl flow/keepouts.tcl $(LAYOUT_COMMON)
SETTINGS_3_1_global_place = PLACE_DENSITY

$(BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.key
	$(call stage,3_1_global_place,$(BUILD)/2_3_grid.odb,flow/global_place.tcl)
	$(PYTHON) scripts/placement_density_check.py $(BUILD)/logs/3_1_global_place.log --density $(PLACE_DENSITY)

# A stage that placed at 0.62, raised to 0.68, must be refused at 0.72
placement-density-check-fail:
	{ ! $(PYTHON) scripts/placement_density_check.py tests/cases/placement_density/global_place.log \
	    --density 0.72; } | grep "placement density: top-level placed at 0.68, setting 0.72"

INPUTS_3_2_scan_stitch   = $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_plan.py \
                           flow/scan_domains.tcl $(LAYOUT_COMMON)
SETTINGS_3_2_scan_stitch = SCAN_CELL_MAP SCAN_DOMAINS SCAN_CHAINS SCAN_CHAIN_PLAN SCAN_FIXED_CHAIN \
                           SCAN_SYNC_PATTERN SCAN_OUT_BUFFER

$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch.key
	$(call stage,3_2_scan_stitch,$(BUILD)/3_1_global_place.odb,flow/scan_stitch.tcl)

INPUTS_3_3_detail_place   = $(BUILD)/3_2_scan_stitch.odb flow/detail_place.tcl flow/spares.tcl $(LAYOUT_COMMON)
SETTINGS_3_3_detail_place = SCAN_EN_FANOUT PLACE_SETUP_MARGIN

$(BUILD)/3_3_detail_place.odb: $(STAMPS)/3_3_detail_place.key
	$(call stage,3_3_detail_place,$(BUILD)/3_2_scan_stitch.odb,flow/detail_place.tcl)

place: $(BUILD)/3_3_detail_place.odb

# Clock tree, routing, fill, final views and GDS
include flow/back_end.mk

# Hold classes, trunk risk, area by unit and timing by class of a layout
include flow/trunk.mk

# Constraints of the 150 MHz grade and its placement trial
include flow/grade.mk

# Pin table and shift-mode power for the integration notes
include flow/integration.mk

# Estimate against the routed extraction, and skew of the critical classes
include flow/correlation.mk
include flow/skew.mk

# Hand-off views of the final layout
include flow/views.mk

# Clock controller, reset and scan shift benches
include tests/tests.mk

# Deep store proofs
include tests/deep/deep.mk

# Testbench revision that takes its counts from the period
include tests/tb_period/tb_period.mk

include eco/eco.mk

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

# Stages 4_cts, 5_route and 6_final follow the same pattern, each from the
# database of the stage before.

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

signoff-design:
	signoff run signoff/olrc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# The 150 MHz grade's limits, design, bench, coverage and mutants, with the
# locked bench at 6.667 ns
signoff-design-150:
	signoff run signoff/olrc150.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/olrc150_design

# The deep-store derivative's limits, design, bench, coverage and mutants at
# both grades, with its testbench revision and the deep macro's model
signoff-design-deep:
	signoff run signoff/olrd150.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/olrd150_design
	signoff run signoff/olrd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/olrd_design

# The 512-word configuration with the locked testbench at both grades
signoff-design-512:
	signoff run signoff/olrc150.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/olrc150_bench
	signoff run signoff/olrc.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/olrc_bench

# The derivative's bench is the locked bench with tests/tb_deep/olrd_tb.patch
# applied, and a bench that differs from it must be refused
TB_DEEP_APPLIED = build/tb_deep/olrd_tb.sv

tb-deep-patch-check:
	@mkdir -p $(dir $(TB_DEEP_APPLIED))
	patch -s -o - tb/olr_tb.sv tests/tb_deep/olrd_tb.patch > $(TB_DEEP_APPLIED)
	cmp $(TB_DEEP_APPLIED) tb/olrd_tb.sv
	sha256sum tb/olrd_tb.sv

tb-deep-patch-check-fail:
	@mkdir -p $(dir $(TB_DEEP_APPLIED))
	sed '0,/2710/s//2709/' tb/olrd_tb.sv > $(TB_DEEP_APPLIED).bad
	! cmp -s $(TB_DEEP_APPLIED).bad tb/olrd_tb.sv
	patch -s -o - tb/olr_tb.sv tests/tb_deep/olrd_tb.patch > $(TB_DEEP_APPLIED)
	! cmp $(TB_DEEP_APPLIED) $(TB_DEEP_APPLIED).bad

# The whole level from this checkout: layout to GDS, sign-off of both grades
# in every mode and corner, one after the other, then the project's own
# checks on the final netlist. Every part runs, and the target fails if any
# of them failed.
SIGNOFF_OUT     = build/signoff/full
SIGNOFF_OUT_150 = build/signoff/full150

signoff: back-end
	@rc=0; \
	signoff run signoff/olrc150.toml --out $(SIGNOFF_OUT_150) -j $(SIGNOFF_JOBS) || rc=1; \
	signoff run signoff/olrc.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || rc=1; \
	$(MAKE) --no-print-directory port-offsets PORT_OFFSETS_RUN=$(SIGNOFF_OUT_150) || rc=1; \
	$(MAKE) --no-print-directory port-offsets PORT_OFFSETS_RUN=$(SIGNOFF_OUT) || rc=1; \
	$(MAKE) --no-print-directory update-offer-check UPDATE_OFFER_RUN=$(SIGNOFF_OUT_150) || rc=1; \
	$(MAKE) --no-print-directory update-offer-check UPDATE_OFFER_RUN=$(SIGNOFF_OUT) || rc=1; \
	$(MAKE) --no-print-directory netlist-tests NETLIST=$(BUILD)/6_final.v \
	  SCAN_CHAIN_FILE=$(BUILD)/3_2_scan_stitch.chains.tsv || rc=1; \
	$(MAKE) --no-print-directory check-targets utilization || rc=1; \
	$(MAKE) --no-print-directory reset-crossings capture-enable-check CHECKS_IN=$(BUILD)/6_final.odb || rc=1; \
	$(MAKE) --no-print-directory status-cover status-proof status-proof-bad || rc=1; \
	$(MAKE) --no-print-directory gating-proofs gating-proofs-bad gating-context-reach gating-duty || rc=1; \
	$(MAKE) --no-print-directory eco-release || rc=1; \
	sha256sum $(BUILD)/6_final.def $(BUILD)/6_final.gds || rc=1; \
	exit $$rc

# The full sign-off of both grades on the built layout, writing their main
# figures to runs/signoff.csv, against which later runs are held
signoff-record: back-end
	signoff run signoff/olrc150.toml --out $(SIGNOFF_OUT_150) -j $(SIGNOFF_JOBS) --record
	signoff run signoff/olrc.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record

# Clock offset of the record output stage from the mean arrival, and the
# worst rec_* port slack, in every mode and corner of a sign-off run
PORT_OFFSETS_RUN ?= $(SIGNOFF_OUT_150)
PORT_OFFSETS_BAD  = tests/cases/port_offsets

port-offsets:
	$(PYTHON) scripts/port_offsets.py $(PORT_OFFSETS_RUN) --out $(PORT_OFFSETS_RUN)/port_offsets.tsv | column -t

# A run without clock sinks, and an output stage 0.317 ns ahead of the mean,
# must be refused
port-offsets-fail:
	{ ! $(PYTHON) scripts/port_offsets.py $(PORT_OFFSETS_BAD)/no_sinks --out /dev/null; } | grep "no clk_core sinks"
	{ ! $(PYTHON) scripts/port_offsets.py $(PORT_OFFSETS_BAD)/early_stage --out /dev/null; } \
	  | grep "output stage 0.317 ns from the mean"

# The model update counted to the pending-set write, from the bench's count
# to the offer, against the loop budget of 28 cycles
UPDATE_OFFER_RUN ?= $(SIGNOFF_OUT_150)

update-offer-check:
	$(PYTHON) scripts/update_offer_check.py $(UPDATE_OFFER_RUN)/report.json

# An offer at cycle 28, whose pending-set write falls in cycle 29, must be
# refused
update-offer-check-fail:
	{ ! $(PYTHON) scripts/update_offer_check.py tests/cases/update_offer/report.json 2>&1; } \
	  | grep "pending set written in cycle 29, over the budget of 28"

signoff-early: $(BUILD)/3_3_detail_place.odb
	signoff run signoff/olrc150.toml --early $(BUILD)/3_3_detail_place.def
	signoff run signoff/olrc.toml --early $(BUILD)/3_3_detail_place.def

# The checker refuses paths through links, as build is, and inputs in its
# working folder.
EQ = $(BUILD)/equivalence/work

equivalence: $(BUILD)/3_3_detail_place.odb
	@rm -rf $(EQ) && mkdir -p $(EQ)/inputs
	$(call reference,$(EQ)/inputs/reference.v,$(RTL_FILES)) > $(BUILD)/logs/equivalence_ref.log 2>&1
	$(PYTHON) scripts/strip_ports.py $(BUILD)/3_3_detail_place.v $(EQ)/inputs/placed.v 'scan_out'
	$(PYTHON) tools/equivalence_job.py $(EQ)/job.yaml inputs/reference.v inputs/placed.v \
	  "$$(realpath $(BUILD)/1_synth_stages)"
	cd "$$(realpath $(EQ))" && $(call equivalence,job.yaml)

# The 512-word configuration against the RTL of release 4.1 (that of 4.0
# with the schedule and reset repairs): the main build's synthesis of
# today's RTL is compared with a reference read from that commit's RTL. The
# bad twin sets bit 0 of rec_data in that reference's reset, which must be
# found unequal (exit 1, not an undecided exit 2). A SAMPLE type code
# planted there instead stayed undecided after 932 s, since it shows only
# once a record has been stored and read.
FROZEN_RTL_COMMIT = cbcc2461fe02526160d3f500fc885165b09d6490
EQ512             = $(BUILD)/store512/work
FROZEN_RTL        = $(BUILD)/store512/frozen
# The released commit's RTL files, by name
RTL_FROZEN_FILES  = $(shell git ls-tree --name-only $(FROZEN_RTL_COMMIT) rtl/ 2>/dev/null | grep '/olr.*\.sv$$')

$(FROZEN_RTL)/rtl/olr.sv:
	@rm -rf $(FROZEN_RTL) && mkdir -p $(FROZEN_RTL)
	git archive $(FROZEN_RTL_COMMIT) rtl | tar -x -C $(FROZEN_RTL)

# $(call store512_equivalence,work,sed script on the frozen recorder)
define store512_equivalence
	@rm -rf $(1) && mkdir -p $(1)/inputs $(1)/rtl
	cp $(FROZEN_RTL)/rtl/*.sv $(1)/rtl/
	sed -i '$(2)' $(1)/rtl/olr_recorder.sv
	$(call reference,$(1)/inputs/reference.v,$(addprefix $(1)/rtl/,olr_pkg.sv $(filter-out olr_pkg.sv,$(notdir $(RTL_FROZEN_FILES))))) \
	  > $(1)/reference.log 2>&1
	$(PYTHON) scripts/strip_ports.py $(BUILD)/1_synth.v $(1)/inputs/synth.v 'scan_out'
	$(PYTHON) tools/equivalence_job.py $(1)/job.yaml inputs/reference.v inputs/synth.v \
	  "$$(realpath $(BUILD)/1_synth_stages)"
endef

store512-equivalence: $(BUILD)/1_synth.v $(FROZEN_RTL)/rtl/olr.sv
	$(call store512_equivalence,$(EQ512),s/^/&/)
	cd "$$(realpath $(EQ512))" && $(call equivalence,job.yaml)

store512-equivalence-fail: $(BUILD)/1_synth.v $(FROZEN_RTL)/rtl/olr.sv
	$(call store512_equivalence,$(EQ512)_bad,s/^\( *\)rec_data <= 64'"'"'d0;/\1rec_data <= 64'"'"'d1;/)
	grep -q "rec_data <= 64'd1;" $(EQ512)_bad/rtl/olr_recorder.sv
	cd "$$(realpath $(EQ512)_bad)" && rc=0 && { $(call equivalence,job.yaml) || rc=$$?; } && test $$rc -eq 1

check-targets: $(BUILD)/3_3_detail_place.odb
	$(PYTHON) scripts/check_targets.py $(BUILD)/2_1_floorplan.def $(BUILD)/3_3_detail_place.def \
	  $(BUILD)/3_2_scan_stitch.flops.tsv

# A floorplan that misses every target must be refused
BAD = tests/cases/bad_floorplan
check-targets-fail:
	! $(PYTHON) scripts/check_targets.py $(BAD)/floorplan.def $(BAD)/placed.def $(BAD)/flops.tsv

# The outline of release 3.0, 3,090,050 um2, lies outside the slot
check-targets-slot-fail:
	{ ! $(PYTHON) scripts/check_targets.py tests/cases/slot_outline/placed.def tests/cases/slot_outline/placed.def \
	    tests/cases/slot_outline/flops.tsv; } | grep "target missed: die 3090050 um2 over the slot of 2781045 um2"

# Context arithmetic against the real-valued cubic over the longest epoch
model-check:
	$(PYTHON) -m model.check_polynomial

# The original plan's 48-bit third difference must be refused
model-check-fail:
	! $(PYTHON) -m model.check_polynomial --coarse-d3 --samples 16777216

utilization: $(BUILD)/2_1_floorplan.odb
	$(PYTHON) scripts/utilization.py $(BUILD)/2_1_floorplan.def

# Free area beside the macros and cell density there: after global placement
# every keep-out must be empty; on the final layout the density is reported
free-area: $(BUILD)/3_1_global_place.odb
	$(PYTHON) scripts/free_area.py $(BUILD)/3_1_global_place.def --plan $(BUILD)/2_1_floorplan.macros.tcl \
	  --keepouts-empty --target $(PLACE_DENSITY) --out $(BUILD)/3_1_global_place.free_area.tsv

free-area-final:
	$(PYTHON) scripts/free_area.py $(BACK_END)/6_final.def --plan $(BUILD)/2_1_floorplan.macros.tcl \
	  --keepouts-from $(BUILD)/2_1_floorplan.def --out $(BACK_END)/6_final.free_area.tsv

# Routed track use at the channel mouths, the column's corridor and strip,
# and the north-row gap
route-use:
	$(PYTHON) scripts/route_use.py $(BACK_END)/6_final.def $(BUILD)/2_1_floorplan.def --out $(BACK_END)/6_final.route_use.tsv

# A DEF without routed wires must be refused
route-use-fail:
	{ ! $(PYTHON) scripts/route_use.py tests/cases/free_area/placed.def tests/cases/free_area/placed.def 2>&1; } \
	  | grep "route use: u_fft_buf1 is not in"

# A placement with cells in the east corridor must be refused
free-area-fail:
	{ ! $(PYTHON) scripts/free_area.py tests/cases/free_area/placed.def --plan tests/cases/free_area/macros.tcl \
	    --keepouts-empty; } | grep "free area: 2 cells in East corridor"
	{ ! $(PYTHON) scripts/free_area.py tests/cases/free_area/placed.def --plan tests/cases/free_area/macros.tcl \
	    --target 0.01; } | grep "free area: target density 0.01 below the derived"

# Gate-level benches on the placed, stitched netlist and their broken inputs
netlist-tests-placed: $(BUILD)/3_3_detail_place.odb
	$(MAKE) --no-print-directory netlist-tests netlist-tests-bad NETLIST=$(BUILD)/3_3_detail_place.v \
	  SCAN_CHAIN_FILE=$(BUILD)/3_2_scan_stitch.chains.tsv

ci: signoff-design-deep signoff-design-512 deep-proofs deep-proofs-bad tb-deep-patch-check tb-deep-patch-check-fail \
    place equivalence store512-equivalence signoff-early check-targets check-targets-fail \
    block-tests netlist-tests-placed model-check model-check-fail clock-check-fail views-check-fail \
    layout-picture-fail integration-pins-fail status-cover status-proof status-proof-bad release-check-fail \
    gating-proofs-quick gating-proofs-bad gating-context-reach lef-compare-fail \
    grade-sdc-check grade-sdc-check-fail tb-period-patch-check tb-period-patch-check-fail \
    port-offsets-fail update-offer-check-fail check-targets-slot-fail free-area free-area-fail route-use-fail \
    lef-compare-30-fail gate-distances-fail class-compare-fail placement-density-check-fail \
    reset-crossings reset-crossings-fail capture-enable-check capture-enable-check-fail \
    gating-recorder-deep gating-recorder-deep-bad check-targets-deep-fail store512-equivalence-fail \
    schedule-bench

# Pictures of the final layout and its clock trees. They read the views that
# exist and never start a layout stage.
PICTURES = $(PYTHON_EXE) scripts/layout_pictures.py --top $(DESIGN) --tech $(KLAYOUT_TECH) \
           --macros $(SRAMS) --fill-cells $(FILL_CELLS) \
           --clocks clk_core clk_smp clk_ring --shift-clock clk_shift

layout-picture:
	@for view in $(BUILD)/6_final.gds $(BUILD)/6_final.def; do \
	  test -f $$view || { echo "layout-picture: no $$view, make gds writes it"; exit 1; }; \
	done
	$(PICTURES) --gds $(BUILD)/6_final.gds --layout-picture doc/layout.png \
	  --def $(BUILD)/6_final.def --clock-picture doc/clock_trees.png

# A GDS whose top cell is not the block must be refused
layout-picture-fail:
	{ ! $(PICTURES) --gds tests/cases/layout_other_top.gds.txt --layout-picture $$(mktemp -u).png 2>&1; } \
	  | grep "has no top cell $(DESIGN)"

# An own script on a stage's database: make layout-script SCRIPT=file STAGE=3_1_global_place
layout-script:
	STAGE_IN=$(BUILD)/$(STAGE).odb STAGE_OUT=$(BUILD)/script_$(STAGE) \
	  $(call layout,$(SCRIPT),$(BUILD)/logs/script_$(STAGE).log)

clean:
	rm -rf $(BUILD)

FORCE:

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------

# Release 1.1 is built from the files of its own signed-off commit, by that
# commit's make signoff, in a folder of its own. The environment is cleared so
# that no setting of this checkout reaches the older makefiles.
RELEASE_1_1_COMMIT  = c5a0767a2d9df627897fabb94d75bb4a40eb56a1
RELEASE_1_1         = build/release_1_1
RELEASE_1_1_DEF     = 566002109d68f70ae9ada444af0319acaf0ed99a6a692788afed04aa9113e03f
RELEASE_1_1_ECO_DEF = b73fba555affc0bb30277e34eb244ab149a9f806908c62eca83e7a53a7e54672
RELEASE_ENV         = env -i PATH="$$PATH" HOME="$$HOME" LANG="$$LANG" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" \
                      FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE"

release-1.1:
	rm -rf $(RELEASE_1_1) && mkdir -p $(RELEASE_1_1)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1)
	cd $(RELEASE_1_1) && $(RELEASE_ENV) make signoff
	$(MAKE) --no-print-directory release-1.1-check

release-1.1-check:
	$(PYTHON) scripts/release_check.py \
	  --report $(RELEASE_1_1)/build/signoff/full/report.json olr \
	  --report $(RELEASE_1_1)/build/eco/status_w1c/signoff/report.json olr-status_w1c \
	  --layout $(RELEASE_1_1)/build/flow/6_final.def $(RELEASE_1_1_DEF) \
	  --layout $(RELEASE_1_1)/build/eco/status_w1c/6_eco.def $(RELEASE_1_1_ECO_DEF)

# A failed verdict and a changed layout must be refused
release-check-fail:
	! $(PYTHON) scripts/release_check.py \
	  --report tests/cases/release_failed/report.json olr \
	  --layout tests/cases/release_failed/final.def $(RELEASE_1_1_DEF)
	! $(PYTHON) scripts/release_check.py \
	  --report tests/cases/release_failed/report.json olr \
	  --layout tests/cases/release_failed/final.def $(RELEASE_2_0_DEF)

# The released abstracts, each built by its commit's own makefile. The
# outline, pins and macro places of later layouts are compared against 2.0,
# whose final DEF must be the released one.
.PHONY: release-2.0-lef lef-compare-1.1

RELEASE_1_1_LEF = $(RELEASE_1_1)/build/flow/views/$(DESIGN).lef
RELEASE_2_0_LEF = $(RELEASE_2_0)/build/flow/views/$(DESIGN).lef

release-1.1-lef:
	cd $(RELEASE_1_1) && $(RELEASE_ENV) make build/flow/views/$(DESIGN).lef

release-2.0-lef:
	cd $(RELEASE_2_0) && $(RELEASE_ENV) make build/flow/views/$(DESIGN).lef

lef-compare: $(BACK_END)/views/$(DESIGN).lef
	@test -f $(RELEASE_2_0_LEF) || { echo "lef-compare: $(RELEASE_2_0_LEF) not built, make release-2.0-lef builds it"; exit 1; }
	echo "$(RELEASE_2_0_DEF)  $(RELEASE_2_0)/build/flow/6_final.def" | sha256sum --check --quiet
	$(PYTHON) scripts/lef_compare.py $(RELEASE_2_0_LEF) $(BACK_END)/views/$(DESIGN).lef \
	  $(RELEASE_2_0)/build/flow/6_final.def $(BACK_END)/6_final.def

lef-compare-1.1: $(BACK_END)/views/$(DESIGN).lef
	@test -f $(RELEASE_1_1_LEF) || { echo "lef-compare-1.1: $(RELEASE_1_1_LEF) not built, make release-1.1-lef builds it"; exit 1; }
	$(PYTHON) scripts/lef_compare.py $(RELEASE_1_1_LEF) $(BACK_END)/views/$(DESIGN).lef \
	  $(RELEASE_1_1)/build/flow/6_final.def $(BACK_END)/6_final.def

# A LEF that lost a pin must be refused
lef-compare-fail:
	! $(PYTHON) scripts/lef_compare.py tests/cases/views_pins/olr.lef tests/cases/views_pins/olr_pin_lost.lef
	! $(PYTHON) scripts/lef_compare.py tests/cases/views_pins/olr.lef tests/cases/views_pins/olr.lef \
	  tests/cases/macro_placed.def tests/cases/macro_moved.def

# ------------------------------------------------------------------------------
# Release 2.0
# ------------------------------------------------------------------------------

# Rebuilt like release 1.1 by its own make signoff, but in a clone checked
# out at the signed-off commit, because its gating proofs take the 1.1 RTL
# from the history.
RELEASE_2_0_COMMIT = 4ac8e22f1837d0079e6283abe0c794b94acb35cf
RELEASE_2_0        = build/release_2_0
RELEASE_2_0_DEF    = 3a8e00a596386abf84debf52f7d2a4996284a5a9c56c1aae7ca122574413e7ca

release-2.0:
	rm -rf $(RELEASE_2_0)
	git clone -q --no-checkout . $(RELEASE_2_0)
	git -C $(RELEASE_2_0) checkout -q --detach $(RELEASE_2_0_COMMIT)
	cd $(RELEASE_2_0) && $(RELEASE_ENV) make signoff
	$(MAKE) --no-print-directory release-2.0-check

release-2.0-check:
	$(PYTHON) scripts/release_check.py \
	  --report $(RELEASE_2_0)/build/signoff/full/report.json olr \
	  --layout $(RELEASE_2_0)/build/flow/6_final.def $(RELEASE_2_0_DEF)

# ------------------------------------------------------------------------------
# Release 3.0
# ------------------------------------------------------------------------------

# Rebuilt like release 2.0, in a clone checked out at the signed-off commit,
# whose make signoff signs off both grades. The GDS digest of the rebuild is
# printed beside the DEF digest; 3.0 recorded the DEF digest alone.
RELEASE_3_0_COMMIT = 5f863dad4dfd65bc4f97d81c06792941a056093c
RELEASE_3_0        = build/release_3_0
RELEASE_3_0_DEF    = d14c608c49ab1aca8110bae25c03d70de06e6ea673a3640b32eaab134052055f

release-3.0:
	rm -rf $(RELEASE_3_0)
	git clone -q --no-checkout . $(RELEASE_3_0)
	git -C $(RELEASE_3_0) checkout -q --detach $(RELEASE_3_0_COMMIT)
	cd $(RELEASE_3_0) && $(RELEASE_ENV) make signoff
	$(MAKE) --no-print-directory release-3.0-check

release-3.0-check:
	$(PYTHON) scripts/release_check.py \
	  --report $(RELEASE_3_0)/build/signoff/full150/report.json olr150 \
	  --report $(RELEASE_3_0)/build/signoff/full/report.json olr \
	  --layout $(RELEASE_3_0)/build/flow/6_final.def $(RELEASE_3_0_DEF)
	sha256sum $(RELEASE_3_0)/build/flow/6_final.gds

# ------------------------------------------------------------------------------
# Release 4.0
# ------------------------------------------------------------------------------

# Rebuilt like release 3.0, in a clone checked out at the signed-off commit,
# whose make signoff signs off the compact derivative at both grades. 4.0
# writes its GDS without dates, so both digests are required.
RELEASE_4_0_COMMIT = 33c306e5996fcf2d5a08766eee8e97c04bffd877
RELEASE_4_0        = build/release_4_0
RELEASE_4_0_DEF    = 2565b52b568ac95f00459c27862b2da202580b6c51c799df656986f94862ae54
RELEASE_4_0_GDS    = c75212943c75fa676be9ae07fe2be723ae21ecc387848592078cfcd364d367b4

release-4.0:
	rm -rf $(RELEASE_4_0)
	git clone -q --no-checkout . $(RELEASE_4_0)
	git -C $(RELEASE_4_0) checkout -q --detach $(RELEASE_4_0_COMMIT)
	cd $(RELEASE_4_0) && $(RELEASE_ENV) make signoff
	$(MAKE) --no-print-directory release-4.0-check

release-4.0-check:
	$(PYTHON) scripts/release_check.py \
	  --report $(RELEASE_4_0)/build/signoff/full150/report.json olrc150 \
	  --report $(RELEASE_4_0)/build/signoff/full/report.json olrc \
	  --layout $(RELEASE_4_0)/build/flow/6_final.def $(RELEASE_4_0_DEF) \
	  --layout $(RELEASE_4_0)/build/flow/6_final.gds $(RELEASE_4_0_GDS)

# Pins and macros of the derivative against 3.0
include flow/compare.mk

# Capture-enable timing and reset crossings
include flow/constraint_checks.mk

# Deep-store derivative
include flow/deep.mk
