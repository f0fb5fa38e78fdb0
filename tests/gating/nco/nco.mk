# ============================================================================
# nco.mk
# Gate bank proofs and miter of the NCO
# ============================================================================

NCO_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
GATING_BUILD ?= build/gating
NCO_BUILD    := $(GATING_BUILD)/nco
NCO_RELEASE  := 1ba0b484
GATING_GIT   ?= git

.PHONY: gating-nco gating-nco-bad nco-banks nco-banks-bad nco-miter nco-miter-bad

gating-nco: nco-banks nco-miter

gating-nco-bad: nco-banks-bad nco-miter-bad

# ----------------------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------------------

$(NCO_BUILD)/release/%.sv:
	@mkdir -p $(dir $@)
	$(GATING_GIT) show $(NCO_RELEASE):rtl/$*.sv > $@

NCO_RELEASE_FILES = $(NCO_BUILD)/release/olr_pkg.sv $(NCO_BUILD)/release/olr_nco.sv

# ----------------------------------------------------------------------------
# Hold proof on release 1.1
# ----------------------------------------------------------------------------

# $(1) job name, $(2) defines
define nco_job
	@rm -rf $(NCO_BUILD)/$(1) $(NCO_BUILD)/$(1).sby
	sed -e 's|DEFINES|$(2)|' \
	    -e 's|^\(olr_[a-z0-9_]*\.sv\)$$|$(abspath $(NCO_BUILD))/release/\1|' \
	    -e 's|^nco_banks\.sv$$|$(abspath $(NCO_DIR))/nco_banks.sv|' \
	    $(NCO_DIR)/banks.sby > $(NCO_BUILD)/$(1).sby
	cd $(NCO_BUILD) && timeout 600 sby -f $(1).sby || true
	@test -e $(NCO_BUILD)/$(1)/status || { echo "$(1): no result"; exit 1; }
	@cat $(NCO_BUILD)/$(1)/status
endef

nco-banks: $(NCO_RELEASE_FILES)
	$(call nco_job,banks,)
	grep -q '^PASS' $(NCO_BUILD)/banks/status

# The bad copy compares all lander bits, so a lander number past the last
# lander writes a phase whose gate stays closed. It must fail with a trace.
nco-banks-bad: $(NCO_RELEASE_FILES)
	$(call nco_job,bad_narrow_select,-DNARROW_SELECT)
	grep -q '^FAIL' $(NCO_BUILD)/bad_narrow_select/status
	test -s $(NCO_BUILD)/bad_narrow_select/engine_0/trace.vcd

# ----------------------------------------------------------------------------
# Miter against release 1.1
# ----------------------------------------------------------------------------

NCO_GATE_MODEL = $(NCO_DIR)/../resampler/clock_gate_model.sv

$(NCO_BUILD)/release/olr_nco_release.sv: $(NCO_BUILD)/release/olr_nco.sv
	sed 's/^module olr_nco$$/module olr_nco_release/' $< > $@
	grep -q '^module olr_nco_release$$' $@

# $(1) job name, $(2) gated NCO source. The job folder holds every input,
# with the gated source under its own name.
define nco_miter_job
	@rm -rf $(NCO_BUILD)/$(1) $(NCO_BUILD)/$(1)_inputs
	@mkdir -p $(NCO_BUILD)/$(1)_inputs
	cp $(TESTS_ROOT)/rtl/olr_pkg.sv $(NCO_GATE_MODEL) $(NCO_DIR)/nco_miter.sv \
	   $(NCO_BUILD)/release/olr_nco_release.sv $(NCO_BUILD)/$(1)_inputs/
	cp $(2) $(NCO_BUILD)/$(1)_inputs/olr_nco.sv
	cp $(NCO_DIR)/miter.sby $(NCO_BUILD)/$(1)_inputs/$(1).sby
	cd $(NCO_BUILD)/$(1)_inputs && timeout 900 sby -f -d ../$(1) $(1).sby || true
	@test -e $(NCO_BUILD)/$(1)/status || { echo "$(1): no result"; exit 1; }
	@cat $(NCO_BUILD)/$(1)/status
endef

nco-miter: $(NCO_BUILD)/release/olr_nco_release.sv
	$(call nco_miter_job,miter,$(TESTS_ROOT)/rtl/olr_nco.sv)
	grep -q '^PASS' $(NCO_BUILD)/miter/status

# A lander number past the last lander leaves every phase gate closed in
# this copy, while the release form writes the phase that its index selects
$(NCO_BUILD)/olr_nco_narrow.sv: $(TESTS_ROOT)/rtl/olr_nco.sv
	@mkdir -p $(dir $@)
	sed "s/^\(    assign phase_load\[lander\] = slot_valid && \)INDEX_BITS'(slot_lander) == INDEX_BITS'(lander);/\1slot_lander == LANDER_BITS'(lander);/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 1
	mv $@.new $@

nco-miter-bad: $(NCO_BUILD)/release/olr_nco_release.sv $(NCO_BUILD)/olr_nco_narrow.sv
	$(call nco_miter_job,miter_narrow,$(NCO_BUILD)/olr_nco_narrow.sv)
	grep -q '^FAIL' $(NCO_BUILD)/miter_narrow/status
	test -s $(NCO_BUILD)/miter_narrow/engine_0/trace.vcd
