# ==============================================================================
# recorder.mk
# Recorder clock gating: bank proofs and equivalence
# ==============================================================================

RECORDER_GATING_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RECORDER_GATING_ROOT := $(abspath $(RECORDER_GATING_DIR)/../../..)

GATING_BUILD    ?= build/gating
GATING_RELEASE  ?= 1ba0b484
GATING_GIT      ?= git -C $(RECORDER_GATING_ROOT)

RECORDER_BUILD  = $(GATING_BUILD)/recorder
RECORDER_PROVE  = cd $(RECORDER_BUILD) && sby -f -j 4 recorder.sby

.PHONY: gating-recorder gating-recorder-bad

# ------------------------------------------------------------------------------
# Proof inputs
# ------------------------------------------------------------------------------

# The release form is taken from its commit at build time. Its module is
# renamed for the miter, which holds both forms. Both read today's package,
# whose store size is 512 words unless the build defines another. The recorder's own checks
# are taken out of both forms, because the formal reader does not take
# their next-cycle implication and they assume the handshakes of the neighboring units.
$(RECORDER_BUILD)/inputs: $(RECORDER_GATING_ROOT)/rtl/olr_recorder.sv $(RECORDER_GATING_DIR)/recorder.mk $(wildcard $(RECORDER_GATING_DIR)/*.sv) $(RECORDER_GATING_DIR)/formal_clock.v $(RECORDER_GATING_DIR)/recorder.sby
	rm -rf $(@D) && mkdir -p $(@D)/release $(@D)/gated $(@D)/bad
	$(GATING_GIT) show $(GATING_RELEASE):rtl/olr_recorder.sv > $(@D)/release/olr_recorder.sv
	cp $(RECORDER_GATING_ROOT)/rtl/olr_pkg.sv $(@D)/olr_pkg.sv
	sed 's/^module olr_recorder$$/module olr_recorder_reference/' $(@D)/release/olr_recorder.sv > $(@D)/olr_recorder_reference.sv
	grep -q '^module olr_recorder_reference$$' $(@D)/olr_recorder_reference.sv
	cp $(RECORDER_GATING_ROOT)/rtl/olr_recorder.sv $(@D)/gated/
	cp $(RECORDER_GATING_DIR)/*.sv $(RECORDER_GATING_DIR)/formal_clock.v $(RECORDER_GATING_DIR)/recorder.sby $(@D)/
	for file in release/olr_recorder.sv olr_recorder_reference.sv gated/olr_recorder.sv; do \
	  sed -i '/^ *assert property (@(posedge clk) disable iff (\(!rst_n\|rst_n !== 1.b1\)) /d' $(@D)/$$file; \
	  test "$$(grep -c 'assert property' $(@D)/$$file)" = 0; \
	done
	touch $@

# Bad inputs: the queue bank opened one stage before its write in the bank
# proof, and the stream data bank shut while one entry waits in the gated unit
$(RECORDER_BUILD)/bad/inputs: $(RECORDER_BUILD)/inputs
	sed 's/^  \.enable_queue    (read_valid\[2\]),$$/  .enable_queue    (read_valid[1]),/' \
	  $(RECORDER_BUILD)/recorder_banks.sv > $(@D)/recorder_banks.sv
	sed 's/^    \.enable      (out_count != 3.d0),$$/    .enable      (out_count > 3'"'"'d1),/' \
	  $(RECORDER_BUILD)/gated/olr_recorder.sv > $(@D)/olr_recorder.sv
	! cmp -s $(@D)/recorder_banks.sv $(RECORDER_BUILD)/recorder_banks.sv
	! cmp -s $(@D)/olr_recorder.sv $(RECORDER_BUILD)/gated/olr_recorder.sv
	touch $@

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Every task must end in PASS. An unknown result, an error or a time-out fails.
gating-recorder: $(RECORDER_BUILD)/inputs
	$(RECORDER_PROVE) banks miter
	@for task in banks miter; do \
	  result=none; \
	  test -e $(RECORDER_BUILD)/recorder_$$task/status && read result rest < $(RECORDER_BUILD)/recorder_$$task/status; \
	  echo "recorder $$task: $$result"; \
	  test "$$result" = PASS || exit 1; \
	done

# Only a failed assertion with its counterexample counts
gating-recorder-bad: $(RECORDER_BUILD)/bad/inputs
	@for task in banks_bad miter_bad; do \
	  status=0; ($(RECORDER_PROVE) $$task) > $(RECORDER_BUILD)/$$task.log 2>&1 || status=$$?; \
	  result=none; \
	  test -e $(RECORDER_BUILD)/recorder_$$task/status && read result rest < $(RECORDER_BUILD)/recorder_$$task/status; \
	  if test $$status = 0 && test "$$result" = FAIL && test -s $(RECORDER_BUILD)/recorder_$$task/engine_0/trace.vcd; then \
	    echo "recorder $$task: expected failure seen"; \
	  else \
	    echo "recorder $$task: bad input was not caught (exit status $$status, result $$result)"; exit 1; \
	  fi; \
	done
