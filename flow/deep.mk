# ==============================================================================
# deep.mk
# Build of the deep-store derivative beside release 4.0
# ==============================================================================

# make VARIANT=deep TARGET builds TARGET in build/deep with the settings of
# flow/settings_deep.mk. Without VARIANT every setting is that of 4.0.

.PHONY: check-targets-deep-fail stage-picture

ifneq ($(filter-out deep,$(VARIANT)),)
$(error VARIANT $(VARIANT) is not known, only deep is)
endif

ifeq ($(VARIANT),deep)
include flow/settings_deep.mk

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

INPUTS_synth         += $(SYNTH_SCRIPT)
SETTINGS_synth       += RTL_DEFINES
INPUTS_2_1_floorplan  = $(BUILD)/1_synth.v $(FLOORPLAN_TCL) flow/floorplan_deep.py $(LAYOUT_COMMON)

# ------------------------------------------------------------------------------
# Flow constraints
# ------------------------------------------------------------------------------

$(FLOW_SDC): $(DEEP_FLOW_SDCS)
	@mkdir -p $(dir $@)
	printf 'source %s\n' $^ > $@

# ------------------------------------------------------------------------------
# Target check
# ------------------------------------------------------------------------------

# A floorplan at 57% with the snapshot store of 4.0 must be refused
DEEP_BAD = tests/cases/deep_store

DEEP_CHECK = $(PYTHON) scripts/check_targets.py $(DEEP_BAD)/floorplan.def $(DEEP_BAD)/placed.def $(DEEP_BAD)/flops.tsv

check-targets-deep-fail:
	{ ! $(DEEP_CHECK); } | grep -F "target missed: snapshot macro u_snap_ram0.g_macro.u_macro is RM_IHPSG13_1P_256x64_c2_bm_bist"
	{ ! $(DEEP_CHECK); } | grep -F "target missed: starting utilization 57."

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Picture of a stage's layout, read from its DEF:
# make VARIANT=deep stage-picture STAGE=3_3_detail_place
STAGE ?= 6_final

stage-picture:
	@test -f $(BUILD)/$(STAGE).def || { echo "stage-picture: no $(BUILD)/$(STAGE).def"; exit 1; }
	@mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(BUILD)/$(STAGE).def PICTURE_PNG=$(abspath $(BUILD)/pictures)/$(STAGE).png PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/stage_picture.tcl > $(BUILD)/logs/picture_$(STAGE).log 2>&1 \
	  || (tail -20 $(BUILD)/logs/picture_$(STAGE).log; exit 1)
	@test -s $(BUILD)/pictures/$(STAGE).png || { echo "stage-picture: no picture written"; exit 1; }
else
check-targets-deep-fail:
	$(MAKE) --no-print-directory VARIANT=deep $@
endif
