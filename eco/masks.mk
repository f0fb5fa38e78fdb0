# ==============================================================================
# masks.mk
# Mask layers changed by a metal-only ECO
# ==============================================================================

# make eco-masks MASKS_AFTER=file.gds [MASKS_BEFORE=file.gds] [MASKS_TABLE=file.tsv]
MASKS_BEFORE  ?= $(BUILD)/6_final.gds
MASKS_TABLE   ?= $(basename $(MASKS_AFTER)).masks.tsv
MASKS_LAYERS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_SCRATCH ?= build/masks

.PHONY: eco-masks eco-masks-bad

# $(call masks,before,after,table)
masks = $(PYTHON_EXE) scripts/gds_masks.py --before $(1) --after $(2) --top $(DESIGN) --table $(3) \
        --layers $(MASKS_LAYERS)

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Exit status 1 means that a base layer changed, 2 that a file could not be
# read. The table lists every layer either way.
eco-masks:
	@test -n "$(MASKS_AFTER)" || { echo "eco-masks: MASKS_AFTER must name the GDS to compare with $(MASKS_BEFORE)"; exit 1; }
	$(call masks,$(MASKS_BEFORE),$(MASKS_AFTER),$(MASKS_TABLE))

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------

# A square on GatPoly in the top cell must fail with exactly that layer
# changed, and a square on Metal2 must pass with exactly that layer changed.
# $(call masks_case,name,layer,expected status,expected changed layers)
define masks_case
	$(PYTHON_EXE) tests/cases/masks_edit.py $(MASKS_BEFORE) $(MASKS_SCRATCH)/$(1).gds --top $(DESIGN) --layer $(2)
	@status=0; $(call masks,$(MASKS_BEFORE),$(MASKS_SCRATCH)/$(1).gds,$(MASKS_SCRATCH)/$(1).masks.tsv) || status=$$?; \
	changed=$$(awk -F '\t' 'NR > 1 && $$4 == "yes" { print $$2 }' $(MASKS_SCRATCH)/$(1).masks.tsv | paste -sd ' ') \
	  || changed="no table"; \
	if test $$status = $(3) && test "$$changed" = "$(4)"; then \
	  echo "eco-masks-bad: $(1): exit status $$status, changed $$changed, as expected"; \
	else \
	  echo "eco-masks-bad: $(1): exit status $$status and changed '$$changed', expected $(3) and '$(4)'"; exit 1; \
	fi
endef

eco-masks-bad:
	@test -f $(MASKS_BEFORE) || { echo "eco-masks-bad: no $(MASKS_BEFORE), make gds writes it"; exit 1; }
	@rm -rf $(MASKS_SCRATCH) && mkdir -p $(MASKS_SCRATCH)
	$(call masks_case,gatpoly,5/0,1,GatPoly.drawing)
	$(call masks_case,metal2,10/0,0,Metal2.drawing)
