# ==============================================================================
# estimator.mk
# Estimator clock gating: bank proofs and equivalence
# ==============================================================================

ESTIMATOR_GATING_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ESTIMATOR_GATING_ROOT := $(abspath $(ESTIMATOR_GATING_DIR)/../../..)

GATING_BUILD    ?= build/gating
GATING_RELEASE  ?= 1ba0b484
GATING_GIT      ?= git -C $(ESTIMATOR_GATING_ROOT)

ESTIMATOR_BUILD  = $(GATING_BUILD)/estimator
ESTIMATOR_GATING_SHARED = $(addprefix $(ESTIMATOR_GATING_DIR)/../recorder/,clock_gate_model.sv formal_clock.v)
ESTIMATOR_PROVE  = cd $(ESTIMATOR_BUILD) && sby -f -j 4 estimator.sby

.PHONY: gating-estimator gating-estimator-bad

# ------------------------------------------------------------------------------
# Proof inputs
# ------------------------------------------------------------------------------

# The release form is taken from its commit at build time. Its module is
# renamed for the miter, which holds both forms.
$(ESTIMATOR_BUILD)/inputs: $(ESTIMATOR_GATING_ROOT)/rtl/olr_estimator.sv $(ESTIMATOR_GATING_DIR)/estimator.mk $(wildcard $(ESTIMATOR_GATING_DIR)/*.sv) $(ESTIMATOR_GATING_DIR)/estimator.sby $(ESTIMATOR_GATING_SHARED)
	rm -rf $(@D) && mkdir -p $(@D)/release $(@D)/gated $(@D)/bad
	$(GATING_GIT) show $(GATING_RELEASE):rtl/olr_estimator.sv > $(@D)/release/olr_estimator.sv
	$(GATING_GIT) show $(GATING_RELEASE):rtl/olr_pkg.sv > $(@D)/olr_pkg.sv
	sed 's/^module olr_estimator$$/module olr_estimator_reference/' $(@D)/release/olr_estimator.sv > $(@D)/olr_estimator_reference.sv
	grep -q '^module olr_estimator_reference$$' $(@D)/olr_estimator_reference.sv
	cp $(ESTIMATOR_GATING_ROOT)/rtl/olr_estimator.sv $(@D)/gated/
	cp $(ESTIMATOR_GATING_DIR)/*.sv $(ESTIMATOR_GATING_DIR)/estimator.sby $(ESTIMATOR_GATING_SHARED) $(@D)/
	touch $@

# Bad inputs: the peak bank's enable without its step term, once in the
# bank proof and once in the gated unit
$(ESTIMATOR_BUILD)/bad/inputs: $(ESTIMATOR_BUILD)/inputs
	sed 's/^  \.enable_peak      (bin_valid_2 || (step != .0)),$$/  .enable_peak      (bin_valid_2),/' \
	  $(ESTIMATOR_BUILD)/estimator_banks.sv > $(@D)/estimator_banks.sv
	sed 's/^    \.enable      (bin_valid_2 || (step != .0)),$$/    .enable      (bin_valid_2),/' \
	  $(ESTIMATOR_BUILD)/gated/olr_estimator.sv > $(@D)/olr_estimator.sv
	! cmp -s $(@D)/estimator_banks.sv $(ESTIMATOR_BUILD)/estimator_banks.sv
	! cmp -s $(@D)/olr_estimator.sv $(ESTIMATOR_BUILD)/gated/olr_estimator.sv
	touch $@

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Every task must end in PASS. An unknown result, an error or a time-out fails.
gating-estimator: $(ESTIMATOR_BUILD)/inputs
	$(ESTIMATOR_PROVE) banks miter
	@for task in banks miter; do \
	  result=none; \
	  test -e $(ESTIMATOR_BUILD)/estimator_$$task/status && read result rest < $(ESTIMATOR_BUILD)/estimator_$$task/status; \
	  echo "estimator $$task: $$result"; \
	  test "$$result" = PASS || exit 1; \
	done

# Only a failed assertion with its counterexample counts
gating-estimator-bad: $(ESTIMATOR_BUILD)/bad/inputs
	@for task in banks_bad miter_bad; do \
	  status=0; ($(ESTIMATOR_PROVE) $$task) > $(ESTIMATOR_BUILD)/$$task.log 2>&1 || status=$$?; \
	  result=none; \
	  test -e $(ESTIMATOR_BUILD)/estimator_$$task/status && read result rest < $(ESTIMATOR_BUILD)/estimator_$$task/status; \
	  if test $$status = 0 && test "$$result" = FAIL && test -s $(ESTIMATOR_BUILD)/estimator_$$task/engine_0/trace.vcd; then \
	    echo "estimator $$task: expected failure seen"; \
	  else \
	    echo "estimator $$task: bad input was not caught (exit status $$status, result $$result)"; exit 1; \
	  fi; \
	done
