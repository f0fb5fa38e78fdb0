# ==============================================================================
# compare.mk
# Abstract and macros against release 3.0
# ==============================================================================

.PHONY: release-3.0-lef lef-compare-30 lef-compare-30-fail

RELEASE_3_0_LEF   = $(RELEASE_3_0)/build/flow/views/$(DESIGN).lef
RELEASE_3_0_FINAL = $(RELEASE_3_0)/build/flow/6_final.def

# ------------------------------------------------------------------------------
# Release 3.0 abstract
# ------------------------------------------------------------------------------

# Built by the release's own makefile in the folder that make release-3.0 fills
release-3.0-lef:
	@test -f $(RELEASE_3_0)/Makefile || { echo "release-3.0-lef: $(RELEASE_3_0) not checked out, make release-3.0 builds it"; exit 1; }
	cd $(RELEASE_3_0) && $(RELEASE_ENV) make build/flow/views/$(DESIGN).lef

# ------------------------------------------------------------------------------
# Derivative outline
# ------------------------------------------------------------------------------

# The west pins, the ring and test pins and the scan row must be equal, and
# the record stream must keep its order, pitch and layer on the east edge.
# Any other pin that moves needs its reason here.
LEF_MOVED_30 = --moved VDD "TopMetal1 stripes keep their x positions and end at the smaller core" \
               --moved VSS "TopMetal1 stripes keep their x positions and end at the smaller core"

lef-compare-30: $(BACK_END)/views/$(DESIGN).lef
	@test -f $(RELEASE_3_0_LEF) || { echo "lef-compare-30: $(RELEASE_3_0_LEF) not built, make release-3.0-lef builds it"; exit 1; }
	@test -f $(RELEASE_3_0_FINAL) || { echo "lef-compare-30: $(RELEASE_3_0_FINAL) not built, make release-3.0 builds it"; exit 1; }
	echo "$(RELEASE_3_0_DEF)  $(RELEASE_3_0_FINAL)" | sha256sum --check --quiet
	$(PYTHON) scripts/lef_compare.py --derivative $(LEF_MOVED_30) --out $(BACK_END)/6_final.lef_compare_30.tsv \
	  $(RELEASE_3_0_LEF) $(BACK_END)/views/$(DESIGN).lef $(RELEASE_3_0_FINAL) $(BACK_END)/6_final.def

# The matching case must pass. A west pin moved by 4.8 um, a record stream
# pin off the east edge and supply pins moved without a reason must be refused.
LEF_CASE_30    = tests/cases/lef_compare_30
LEF_COMPARE_30 = $(PYTHON) scripts/lef_compare.py --derivative
LEF_DEFS_30    = $(LEF_CASE_30)/reference.def $(LEF_CASE_30)/derivative.def

lef-compare-30-fail:
	$(LEF_COMPARE_30) $(LEF_MOVED_30) $(LEF_CASE_30)/reference.lef $(LEF_CASE_30)/derivative.lef $(LEF_DEFS_30)
	{ ! $(LEF_COMPARE_30) $(LEF_MOVED_30) $(LEF_CASE_30)/reference.lef $(LEF_CASE_30)/derivative_west_moved.lef \
	    $(LEF_DEFS_30); } | grep -F "pin adc_i[0] moved: Metal3 at (0.000, 54.570) became Metal3 at (0.000, 59.370) um"
	{ ! $(LEF_COMPARE_30) $(LEF_MOVED_30) $(LEF_CASE_30)/reference.lef $(LEF_CASE_30)/derivative_rec_off_edge.lef \
	    $(LEF_DEFS_30); } | grep -F "pin rec_data[1] is off the east edge in the derivative: its east side is at x 2001.000 um"
	{ ! $(LEF_COMPARE_30) $(LEF_CASE_30)/reference.lef $(LEF_CASE_30)/derivative.lef \
	    $(LEF_DEFS_30); } | grep -F "pin VDD moved without a reason"
