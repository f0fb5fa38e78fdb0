# ============================================================================
# resampler.mk
# Gate proofs and comparisons of resampler and decimator
# ============================================================================

RESAMPLER_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
GATING_BUILD      ?= build/gating
RESAMPLER_BUILD   := $(GATING_BUILD)/resampler
RESAMPLER_RELEASE := 1ba0b484
GATING_GIT        ?= git

.PHONY: gating-resampler gating-resampler-bad resampler-banks resampler-banks-bad \
        decim32-banks decim32-banks-bad resampler-compare resampler-compare-bad \
        decim32-miter decim32-miter-bad

gating-resampler: resampler-banks decim32-banks resampler-compare decim32-miter

gating-resampler-bad: resampler-banks-bad decim32-banks-bad resampler-compare-bad decim32-miter-bad

# ----------------------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------------------

$(RESAMPLER_BUILD)/release/%.sv:
	@mkdir -p $(dir $@)
	$(GATING_GIT) show $(RESAMPLER_RELEASE):rtl/$*.sv > $@

RESAMPLER_RELEASE_FILES = $(addprefix $(RESAMPLER_BUILD)/release/,olr_pkg.sv olr_resampler.sv olr_decim32.sv)

# ----------------------------------------------------------------------------
# Hold proofs on release 1.1
# ----------------------------------------------------------------------------

# $(1) job name, $(2) job file, $(3) defines. The job takes the release
# sources and the checkers by absolute path.
define resampler_job
	@rm -rf $(RESAMPLER_BUILD)/$(1) $(RESAMPLER_BUILD)/$(1).sby
	sed -e 's|DEFINES|$(3)|' \
	    -e 's|^\(olr_[a-z0-9_]*\.sv\)$$|$(abspath $(RESAMPLER_BUILD))/release/\1|' \
	    -e 's|^\([a-z0-9_]*_banks\.sv\)$$|$(abspath $(RESAMPLER_DIR))/\1|' \
	    $(RESAMPLER_DIR)/$(2) > $(RESAMPLER_BUILD)/$(1).sby
	cd $(RESAMPLER_BUILD) && timeout 600 sby -f $(1).sby || true
	@test -e $(RESAMPLER_BUILD)/$(1)/status || { echo "$(1): no result"; exit 1; }
	@cat $(RESAMPLER_BUILD)/$(1)/status
endef

resampler-banks: $(RESAMPLER_RELEASE_FILES)
	$(call resampler_job,banks,banks.sby,)
	grep -q '^PASS' $(RESAMPLER_BUILD)/banks/status

decim32-banks: $(RESAMPLER_RELEASE_FILES)
	$(call resampler_job,decim32,decim32.sby,)
	grep -q '^PASS' $(RESAMPLER_BUILD)/decim32/status

# Each bad copy drops or narrows one condition of an enable. Only a failed
# assertion counts, never a time-out or an error.
resampler-banks-bad: $(RESAMPLER_RELEASE_FILES)
	$(call resampler_job,bad_slot,banks.sby,-DDROP_SLOT)
	grep -q '^FAIL' $(RESAMPLER_BUILD)/bad_slot/status
	test -s $(RESAMPLER_BUILD)/bad_slot/engine_0/trace.vcd
	$(call resampler_job,bad_history_hit,banks.sby,-DDROP_HISTORY_HIT)
	grep -q '^FAIL' $(RESAMPLER_BUILD)/bad_history_hit/status
	test -s $(RESAMPLER_BUILD)/bad_history_hit/engine_0/trace.vcd

decim32-banks-bad: $(RESAMPLER_RELEASE_FILES)
	$(call resampler_job,bad_narrow_select,decim32.sby,-DNARROW_SELECT)
	grep -q '^FAIL' $(RESAMPLER_BUILD)/bad_narrow_select/status
	test -s $(RESAMPLER_BUILD)/bad_narrow_select/engine_0/trace.vcd
	$(call resampler_job,bad_late_output,decim32.sby,-DLATE_OUTPUT)
	grep -q '^FAIL' $(RESAMPLER_BUILD)/bad_late_output/status
	test -s $(RESAMPLER_BUILD)/bad_late_output/engine_0/trace.vcd

# ----------------------------------------------------------------------------
# Comparison with release 1.1
# ----------------------------------------------------------------------------

RESAMPLER_CYCLES ?= 400000
RESAMPLER_SEED   ?= 1

$(RESAMPLER_BUILD)/release/olr_resampler_release.sv: $(RESAMPLER_BUILD)/release/olr_resampler.sv
	sed 's/^module olr_resampler$$/module olr_resampler_release/' $< > $@
	grep -q '^module olr_resampler_release$$' $@

# $(1) log file, $(2) gated resampler source
resampler_compare = $(call test_sim,resampler_compare_tb,\
  $(TESTS_ROOT)/rtl/olr_pkg.sv $(TESTS_ROOT)/rtl/olr_clock_gate.sv $(2) \
  $(RESAMPLER_BUILD)/release/olr_resampler_release.sv $(RESAMPLER_DIR)/resampler_compare_tb.sv,\
  $(KIT_CELL_MODELS),+cycles=$(RESAMPLER_CYCLES) +seed=$(RESAMPLER_SEED))

resampler-compare: $(RESAMPLER_BUILD)/release/olr_resampler_release.sv
	$(call run_checked,$(RESAMPLER_BUILD)/compare.log,\
	  $(call resampler_compare,,$(TESTS_ROOT)/rtl/olr_resampler.sv))

# The mu stages lose the cycle after a slot, when the position update lands
$(RESAMPLER_BUILD)/olr_resampler_late_mu.sv: $(TESTS_ROOT)/rtl/olr_resampler.sv
	@mkdir -p $(dir $@)
	sed 's/^\(  assign mu_load *= proc_valid\) || proc_valid_last/\1/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 1
	mv $@.new $@

resampler-compare-bad: $(RESAMPLER_BUILD)/release/olr_resampler_release.sv $(RESAMPLER_BUILD)/olr_resampler_late_mu.sv
	$(call run_expect_fail,$(RESAMPLER_BUILD)/compare_late_mu.log,\
	  $(call resampler_compare,,$(RESAMPLER_BUILD)/olr_resampler_late_mu.sv))

# ----------------------------------------------------------------------------
# Decimator miter
# ----------------------------------------------------------------------------

$(RESAMPLER_BUILD)/release/olr_decim32_release.sv: $(RESAMPLER_BUILD)/release/olr_decim32.sv
	sed 's/^module olr_decim32$$/module olr_decim32_release/' $< > $@
	grep -q '^module olr_decim32_release$$' $@

# $(1) job name, $(2) gated decimator source. The job folder holds every
# input, with the gated source under its own name.
define decim32_miter_job
	@rm -rf $(RESAMPLER_BUILD)/$(1) $(RESAMPLER_BUILD)/$(1)_inputs
	@mkdir -p $(RESAMPLER_BUILD)/$(1)_inputs
	cp $(TESTS_ROOT)/rtl/olr_pkg.sv $(RESAMPLER_DIR)/clock_gate_model.sv $(RESAMPLER_DIR)/decim32_miter.sv \
	   $(RESAMPLER_BUILD)/release/olr_decim32_release.sv $(RESAMPLER_BUILD)/$(1)_inputs/
	cp $(2) $(RESAMPLER_BUILD)/$(1)_inputs/olr_decim32.sv
	cp $(RESAMPLER_DIR)/decim32_miter.sby $(RESAMPLER_BUILD)/$(1)_inputs/$(1).sby
	cd $(RESAMPLER_BUILD)/$(1)_inputs && timeout 900 sby -f -d ../$(1) $(1).sby || true
	@test -e $(RESAMPLER_BUILD)/$(1)/status || { echo "$(1): no result"; exit 1; }
	@cat $(RESAMPLER_BUILD)/$(1)/status
endef

decim32-miter: $(RESAMPLER_BUILD)/release/olr_decim32_release.sv
	$(call decim32_miter_job,decim32_miter,$(TESTS_ROOT)/rtl/olr_decim32.sv)
	grep -q '^PASS' $(RESAMPLER_BUILD)/decim32_miter/status

# The sums of a lander past the last lander keep their gate closed, while
# the release form writes the sums that the index bits select
$(RESAMPLER_BUILD)/olr_decim32_narrow.sv: $(TESTS_ROOT)/rtl/olr_decim32.sv
	@mkdir -p $(dir $@)
	sed "s/^\(    assign sum_load\[lander\] = rs_valid && \)INDEX_BITS'(rs_lander) == INDEX_BITS'(lander);/\1rs_lander == LANDER_BITS'(lander);/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 1
	mv $@.new $@

decim32-miter-bad: $(RESAMPLER_BUILD)/release/olr_decim32_release.sv $(RESAMPLER_BUILD)/olr_decim32_narrow.sv
	$(call decim32_miter_job,decim32_miter_narrow,$(RESAMPLER_BUILD)/olr_decim32_narrow.sv)
	grep -q '^FAIL' $(RESAMPLER_BUILD)/decim32_miter_narrow/status
	test -s $(RESAMPLER_BUILD)/decim32_miter_narrow/engine_0/trace.vcd
