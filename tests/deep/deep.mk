# ==============================================================================
# deep.mk
# Deep store wrapper and recorder proofs
# ==============================================================================

DEEP_PROOF_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
DEEP_PROOF_ROOT  := $(abspath $(DEEP_PROOF_DIR)/../..)

DEEP_PROOF_BUILD ?= build/deep_proofs
DEEP_PROVE        = cd $(DEEP_PROOF_BUILD) && sby -f deep.sby

.PHONY: deep-proofs deep-proofs-bad deep-wrapper deep-wrapper-bad deep-recorder \
        deep-recorder-cover deep-recorder-bad

deep-proofs: deep-wrapper deep-recorder deep-recorder-cover

deep-proofs-bad: deep-wrapper-bad deep-recorder-bad

# ------------------------------------------------------------------------------
# Proof inputs
# ------------------------------------------------------------------------------

# The recorder's own assertions are taken out, because the formal reader does
# not take their next-cycle implications. The harness states the deep checks.
$(DEEP_PROOF_BUILD)/inputs: $(addprefix $(DEEP_PROOF_ROOT)/rtl/,olr_pkg.sv olr_sram_1p.sv olr_recorder.sv) \
                            $(wildcard $(DEEP_PROOF_DIR)/*.sv) $(DEEP_PROOF_DIR)/deep.sby $(DEEP_PROOF_DIR)/deep.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(DEEP_PROOF_ROOT)/rtl/olr_pkg.sv $(DEEP_PROOF_ROOT)/rtl/olr_sram_1p.sv $(@D)/
	sed '/^ *assert property/d' $(DEEP_PROOF_ROOT)/rtl/olr_recorder.sv > $(@D)/olr_recorder.sv
	test "$$(grep -c 'assert' $(@D)/olr_recorder.sv)" = 0
	cp $(DEEP_PROOF_DIR)/*.sv $(DEEP_PROOF_DIR)/deep.sby $(@D)/
	touch $@

# A bad copy must differ from its source in exactly the lines its edit names
# $(1) source, $(2) copy, $(3) number of lines
deep_changed = test "$$(diff $(1) $(2) | grep -c '^>')" = $(3)

# Wrapper: the gate removed, and the read data register loaded on the first
# edge after the read. Recorder: the read of the last store word ignores a
# busy macro, a read meets an arriving write on one macro in the cycle of
# the overflow release, and a log read returns one cycle before a store read
# would, with its data taken straight from the log wrapper.
$(DEEP_PROOF_BUILD)/bad/inputs: $(DEEP_PROOF_BUILD)/inputs
	mkdir -p $(@D)
	sed 's/^    assign macro_men = men & ~operation_last;$$/    assign macro_men = men;/' \
	  $(DEEP_PROOF_BUILD)/olr_sram_1p.sv > $(@D)/olr_sram_1p_gate.sv
	sed 's/^    assign dout_load = read_before & ~operation_last;$$/    assign dout_load = read_last;/' \
	  $(DEEP_PROOF_BUILD)/olr_sram_1p.sv > $(@D)/olr_sram_1p_early.sv
	sed "s/^  assign read_blocked = macro_busy\[store_read_addr\[0\]\]$$/  assign read_blocked = (macro_busy[store_read_addr[0]] \& (store_read_addr != '1))/" \
	  $(DEEP_PROOF_BUILD)/olr_recorder.sv > $(@D)/olr_recorder_wrap.sv
	sed 's/^\( *| (sample_write\) & (store_write_addr\[0\] == store_read_addr\[0\]))$$/\1 \& !store_dropping \& (store_write_addr[0] == store_read_addr[0]))/' \
	  $(DEEP_PROOF_BUILD)/olr_recorder.sv > $(@D)/olr_recorder_release.sv
	sed -e 's/^      read_valid <= {read_valid\[RETURN_STAGES-2:0\], read_issue};$$/      read_valid <= {read_valid[RETURN_STAGES-2:1], read_valid[0] | log_read, snap_read};/' \
	    -e 's/^        read_source\[k\] <= read_source\[k-1\];$$/        read_source[k] <= (k == 1 \&\& log_read) ? SOURCE_LOG : read_source[k-1];/' \
	    -e 's/^    assign log_data = log_return;$$/    assign log_data = log_ram_dout;/' \
	  $(DEEP_PROOF_BUILD)/olr_recorder.sv > $(@D)/olr_recorder_short.sv
	$(call deep_changed,$(DEEP_PROOF_BUILD)/olr_sram_1p.sv,$(@D)/olr_sram_1p_gate.sv,1)
	$(call deep_changed,$(DEEP_PROOF_BUILD)/olr_sram_1p.sv,$(@D)/olr_sram_1p_early.sv,1)
	$(call deep_changed,$(DEEP_PROOF_BUILD)/olr_recorder.sv,$(@D)/olr_recorder_wrap.sv,1)
	$(call deep_changed,$(DEEP_PROOF_BUILD)/olr_recorder.sv,$(@D)/olr_recorder_release.sv,1)
	$(call deep_changed,$(DEEP_PROOF_BUILD)/olr_recorder.sv,$(@D)/olr_recorder_short.sv,3)
	touch $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every task must end in PASS. An unknown result, an error or a time-out fails.
# $(1) tasks
define deep_expect_pass
	@for task in $(1); do \
	  start=$$(date +%s); status=0; \
	  ($(DEEP_PROVE) $$task) > $(DEEP_PROOF_BUILD)/$$task.log 2>&1 || status=$$?; \
	  result=none; \
	  test -e $(DEEP_PROOF_BUILD)/deep_$$task/status && read result rest < $(DEEP_PROOF_BUILD)/deep_$$task/status; \
	  echo "deep $$task: $$result, $$(( $$(date +%s) - start )) s"; \
	  test $$status = 0 && test "$$result" = PASS || exit 1; \
	done
endef

# Only a failed assertion with its counterexample counts
# $(1) tasks
define deep_expect_fail
	@for task in $(1); do \
	  start=$$(date +%s); status=0; \
	  ($(DEEP_PROVE) $$task) > $(DEEP_PROOF_BUILD)/$$task.log 2>&1 || status=$$?; \
	  result=none; \
	  test -e $(DEEP_PROOF_BUILD)/deep_$$task/status && read result rest < $(DEEP_PROOF_BUILD)/deep_$$task/status; \
	  echo "deep $$task: $$result, $$(( $$(date +%s) - start )) s"; \
	  grep -h 'failed assertion' $(DEEP_PROOF_BUILD)/$$task.log || true; \
	  if test $$status = 0 && test "$$result" = FAIL && test -s $(DEEP_PROOF_BUILD)/deep_$$task/engine_0/trace.vcd; then \
	    echo "deep $$task: expected failure seen"; \
	  else \
	    echo "deep $$task: bad input was not caught (exit status $$status)"; exit 1; \
	  fi; \
	done
endef

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Wrapper from any state: one macro operation in two cycles, and read data
# loaded only on the second edge after a read
deep-wrapper: $(DEEP_PROOF_BUILD)/inputs
	$(call deep_expect_pass,wrapper wrapper_cover)

deep-wrapper-bad: $(DEEP_PROOF_BUILD)/bad/inputs
	$(call deep_expect_fail,wrapper_gate wrapper_early)

# Recorder by induction: no request to a busy deep macro, one read per cycle,
# and every read in the output queue five edges after its issue
deep-recorder: $(DEEP_PROOF_BUILD)/inputs
	$(call deep_expect_pass,recorder)

# Full store, release with a write waiting, and pointer wrap, each reached
# from reset
deep-recorder-cover: $(DEEP_PROOF_BUILD)/inputs
	$(call deep_expect_pass,cover_full cover_release cover_wrap)

deep-recorder-bad: $(DEEP_PROOF_BUILD)/bad/inputs
	$(call deep_expect_fail,recorder_wrap recorder_release recorder_short)
