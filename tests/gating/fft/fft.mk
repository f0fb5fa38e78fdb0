# ==============================================================================
# fft.mk
# FFT clock gating: bank proofs and equivalence
# ==============================================================================

FFT_GATING_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FFT_GATING_ROOT := $(abspath $(FFT_GATING_DIR)/../../..)

GATING_BUILD    ?= build/gating
GATING_RELEASE  ?= 1ba0b484
GATING_GIT      ?= git -C $(FFT_GATING_ROOT)

FFT_BUILD  = $(GATING_BUILD)/fft
FFT_GATING_SHARED = $(addprefix $(FFT_GATING_DIR)/../recorder/,clock_gate_model.sv formal_clock.v)
FFT_PROVE  = cd $(FFT_BUILD) && sby -f -j 4 fft.sby

.PHONY: gating-fft gating-fft-bad

# ------------------------------------------------------------------------------
# Proof inputs
# ------------------------------------------------------------------------------

# The release form is taken from its commit at build time, with the repairs
# of release 4.1. Its module is renamed for the miter, which holds both
# forms.
#
# The two twiddle products are replaced by the concatenation of their
# operands in every form, because the solver cannot show a multiplier equal
# to itself in reasonable time. This is sound here. The concatenation is
# one to one, so a product register differs exactly when its operands
# differ, every register is compared, and no product flows back into the
# operands or into a load condition.
$(FFT_BUILD)/inputs: $(FFT_GATING_ROOT)/rtl/olr_fft.sv $(FFT_GATING_DIR)/fft.mk $(wildcard $(FFT_GATING_DIR)/*.sv) $(FFT_GATING_DIR)/fft.sby $(FFT_GATING_SHARED) $(FFT_GATING_DIR)/../repairs/olr_fft.patch
	rm -rf $(@D) && mkdir -p $(@D)/release $(@D)/gated $(@D)/bad
	$(GATING_GIT) show $(GATING_RELEASE):rtl/olr_fft.sv > $(@D)/release/olr_fft.sv
	patch -s --no-backup-if-mismatch $(@D)/release/olr_fft.sv < $(FFT_GATING_DIR)/../repairs/olr_fft.patch
	grep -q 'fill_pass' $(@D)/release/olr_fft.sv
	$(GATING_GIT) show $(GATING_RELEASE):rtl/olr_pkg.sv > $(@D)/olr_pkg.sv
	sed 's/^module olr_fft$$/module olr_fft_reference/' $(@D)/release/olr_fft.sv > $(@D)/olr_fft_reference.sv
	grep -q '^module olr_fft_reference$$' $(@D)/olr_fft_reference.sv
	cp $(FFT_GATING_ROOT)/rtl/olr_fft.sv $(@D)/gated/
	cp $(FFT_GATING_DIR)/*.sv $(FFT_GATING_DIR)/fft.sby $(FFT_GATING_SHARED) $(@D)/
	for file in release/olr_fft.sv olr_fft_reference.sv gated/olr_fft.sv; do \
	  sed -i -E 's/^( +product_[xy] <= )(bottom_(re|im)) \* \$$signed\((twiddle_[xy])\);$$/\1{\2, \4};/' $(@D)/$$file; \
	  test "$$(grep -c -E '^ +product_[xy] <= \{bottom_(re|im), twiddle_[xy]\};$$' $(@D)/$$file)" = 2; \
	done
	touch $@

# Bad inputs: the twiddle and product bank without its run trail, once in
# the bank proof and once in the gated unit
$(FFT_BUILD)/bad/inputs: $(FFT_BUILD)/inputs
	sed 's/^  assign enable_multiply = running || (run_trail != .0);$$/  assign enable_multiply = running;/' \
	  $(FFT_BUILD)/fft_banks.sv > $(@D)/fft_banks.sv
	sed 's/^    \.enable      ((work_state == WORK_RUN) || (run_trail != .0)),$$/    .enable      (work_state == WORK_RUN),/' \
	  $(FFT_BUILD)/gated/olr_fft.sv > $(@D)/olr_fft.sv
	! cmp -s $(@D)/fft_banks.sv $(FFT_BUILD)/fft_banks.sv
	! cmp -s $(@D)/olr_fft.sv $(FFT_BUILD)/gated/olr_fft.sv
	touch $@

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Every task must end in PASS. An unknown result, an error or a time-out fails.
gating-fft: $(FFT_BUILD)/inputs
	$(FFT_PROVE) banks miter
	@for task in banks miter; do \
	  result=none; \
	  test -e $(FFT_BUILD)/fft_$$task/status && read result rest < $(FFT_BUILD)/fft_$$task/status; \
	  echo "fft $$task: $$result"; \
	  test "$$result" = PASS || exit 1; \
	done

# Only a failed assertion with its counterexample counts
gating-fft-bad: $(FFT_BUILD)/bad/inputs
	@for task in banks_bad miter_bad; do \
	  status=0; ($(FFT_PROVE) $$task) > $(FFT_BUILD)/$$task.log 2>&1 || status=$$?; \
	  result=none; \
	  test -e $(FFT_BUILD)/fft_$$task/status && read result rest < $(FFT_BUILD)/fft_$$task/status; \
	  if test $$status = 0 && test "$$result" = FAIL && test -s $(FFT_BUILD)/fft_$$task/engine_0/trace.vcd; then \
	    echo "fft $$task: expected failure seen"; \
	  else \
	    echo "fft $$task: bad input was not caught (exit status $$status, result $$result)"; exit 1; \
	  fi; \
	done
