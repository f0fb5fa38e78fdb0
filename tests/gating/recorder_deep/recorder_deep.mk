# ==============================================================================
# recorder_deep.mk
# Deep log return gate: bank proof and equivalence
# ==============================================================================

RECORDER_DEEP_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RECORDER_DEEP_ROOT   := $(abspath $(RECORDER_DEEP_DIR)/../../..)
RECORDER_DEEP_MODELS := $(RECORDER_DEEP_DIR)/../recorder

GATING_BUILD        ?= build/gating
RECORDER_DEEP_BUILD  = $(GATING_BUILD)/recorder_deep
RECORDER_DEEP_PROVE  = cd $(RECORDER_DEEP_BUILD) && sby -f -j 4 recorder_deep.sby

.PHONY: gating-recorder-deep gating-recorder-deep-bad

# ------------------------------------------------------------------------------
# Proof inputs
# ------------------------------------------------------------------------------

# A derived copy must differ from its source in exactly the lines its edit
# names, counted on both sides
# $(1) source, $(2) copy, $(3) number of lines
recorder_deep_changed = test "$$(diff $(1) $(2) | grep -c '^[<>]')" = $(3)

# Today's recorder, read with the 2,048-word store. Its own checks are taken
# out, because the formal reader does not take their next-cycle implications.
# Both references are derived from that copy and differ from it only in the
# return register. The enable reference clocks it on the ungated clock under
# the gate's own enable expression. The every-edge reference loads it on
# every edge, as a plain pipeline register without a gate.
$(RECORDER_DEEP_BUILD)/inputs: $(addprefix $(RECORDER_DEEP_ROOT)/rtl/,olr_pkg.sv olr_recorder.sv) \
                               $(wildcard $(RECORDER_DEEP_DIR)/*) \
                               $(addprefix $(RECORDER_DEEP_MODELS)/,clock_gate_model.sv formal_clock.v)
	rm -rf $(@D) && mkdir -p $(@D)/gated $(@D)/reference
	cp $(RECORDER_DEEP_ROOT)/rtl/olr_pkg.sv $(@D)/
	cp $(addprefix $(RECORDER_DEEP_MODELS)/,clock_gate_model.sv formal_clock.v) $(@D)/
	cp $(RECORDER_DEEP_DIR)/*.sv $(RECORDER_DEEP_DIR)/recorder_deep.sby $(RECORDER_DEEP_DIR)/return_bank.ys $(@D)/
	sed '/^ *assert property (@(posedge clk) disable iff (rst_n !== 1.b1) /d' \
	  $(RECORDER_DEEP_ROOT)/rtl/olr_recorder.sv > $(@D)/gated/olr_recorder.sv
	test "$$(grep -c 'assert property' $(@D)/gated/olr_recorder.sv)" = 0
	test "$$(grep -c '^    olr_clock_gate u_gate_return ($$' $(@D)/gated/olr_recorder.sv)" = 1
	sed -e 's/^module olr_recorder$$/module olr_recorder_reference/' \
	    -e '/^    logic        clk_return;$$/d' \
	    -e '/^    olr_clock_gate u_gate_return ($$/,/^    );$$/{s/^      \.enable      (\(.*\)),$$/    logic return_enable;\n\n    assign return_enable = \1;/;t;d;}' \
	    -e 's/^    always_ff @(posedge clk_return or negedge rst_n) begin$$/    always_ff @(posedge clk or negedge rst_n) begin/' \
	    -e 's/^        log_return <= log_ram_dout;$$/        if (return_enable) begin\n          log_return <= log_ram_dout;\n        end/' \
	  $(@D)/gated/olr_recorder.sv > $(@D)/reference/olr_recorder_enable.sv
	sed -e 's/^module olr_recorder$$/module olr_recorder_reference/' \
	    -e '/^    logic        clk_return;$$/d' \
	    -e '/^    olr_clock_gate u_gate_return ($$/,/^    );$$/d' \
	    -e 's/^    always_ff @(posedge clk_return or negedge rst_n) begin$$/    always_ff @(posedge clk or negedge rst_n) begin/' \
	  $(@D)/gated/olr_recorder.sv > $(@D)/reference/olr_recorder_every_edge.sv
	for form in enable every_edge; do \
	  file=$(@D)/reference/olr_recorder_$$form.sv; \
	  test "$$(grep -c '^module olr_recorder_reference$$' $$file)" = 1 || exit 1; \
	  test "$$(grep -c 'clk_return\|u_gate_return' $$file)" = 0 || exit 1; \
	  test "$$(grep -c '^ *olr_clock_gate u_gate_' $$file)" = 6 || exit 1; \
	  test "$$(grep -c '^    always_ff @(posedge clk or negedge rst_n) begin$$' $$file)" = 1 || exit 1; \
	done
	test "$$(grep -c '^    assign return_enable = read_valid' $(@D)/reference/olr_recorder_enable.sv)" = 1
	test "$$(grep -c '^        if (return_enable) begin$$' $(@D)/reference/olr_recorder_enable.sv)" = 1
	$(call recorder_deep_changed,$(@D)/gated/olr_recorder.sv,$(@D)/reference/olr_recorder_enable.sv,18)
	$(call recorder_deep_changed,$(@D)/gated/olr_recorder.sv,$(@D)/reference/olr_recorder_every_edge.sv,11)
	touch $@

# Bad copies of the gated recorder: the upper half of the return register
# moved to the ungated clock, the gate opened only where another read
# follows (the last return of every run is lost), the gate opened one stage
# late, and the stream data register moved onto the return gate
$(RECORDER_DEEP_BUILD)/bad/inputs: $(RECORDER_DEEP_BUILD)/inputs
	mkdir -p $(@D)
	sed -e 's/^        log_return <= 64.d0;$$/        log_return[31:0] <= 32'"'"'d0;/' \
	    -e 's/^        log_return <= log_ram_dout;$$/        log_return[31:0] <= log_ram_dout[31:0];/' \
	    -e '/^    assign log_data = log_return;$$/i\    always_ff @(posedge clk or negedge rst_n) begin\n      if (!rst_n) begin\n        log_return[63:32] <= 32'"'"'d0;\n      end else begin\n        log_return[63:32] <= log_ram_dout[63:32];\n      end\n    end\n' \
	  $(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv > $(@D)/olr_recorder_moved.sv
	sed 's/^      \.enable      (read_valid\[RETURN_STAGES-2\] && read_source\[RETURN_STAGES-2\] == SOURCE_LOG),$$/      .enable      (read_valid[RETURN_STAGES-2] \&\& read_source[RETURN_STAGES-2] == SOURCE_LOG \&\& read_valid[RETURN_STAGES-3]),/' \
	  $(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv > $(@D)/olr_recorder_narrow.sv
	sed 's/^      \.enable      (read_valid\[RETURN_STAGES-2\] && read_source\[RETURN_STAGES-2\] == SOURCE_LOG),$$/      .enable      (read_valid[RETURN_STAGES-1] \&\& read_source[RETURN_STAGES-1] == SOURCE_LOG),/' \
	  $(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv > $(@D)/olr_recorder_late.sv
	sed 's/^  always_ff @(posedge clk_record or negedge rst_n) begin$$/  always_ff @(posedge g_deep.clk_return or negedge rst_n) begin/' \
	  $(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv > $(@D)/olr_recorder_extra.sv
	$(call recorder_deep_changed,$(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv,$(@D)/olr_recorder_moved.sv,12)
	$(call recorder_deep_changed,$(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv,$(@D)/olr_recorder_narrow.sv,2)
	$(call recorder_deep_changed,$(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv,$(@D)/olr_recorder_late.sv,2)
	$(call recorder_deep_changed,$(RECORDER_DEEP_BUILD)/gated/olr_recorder.sv,$(@D)/olr_recorder_extra.sv,2)
	touch $@

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Every task must end in PASS. An unknown result, an error or a time-out fails.
gating-recorder-deep: $(RECORDER_DEEP_BUILD)/inputs
	@for task in banks miter every_edge; do \
	  start=$$(date +%s); status=0; \
	  ($(RECORDER_DEEP_PROVE) $$task) > $(RECORDER_DEEP_BUILD)/$$task.log 2>&1 || status=$$?; \
	  result=none; \
	  test -e $(RECORDER_DEEP_BUILD)/recorder_deep_$$task/status && read result rest < $(RECORDER_DEEP_BUILD)/recorder_deep_$$task/status; \
	  echo "recorder deep $$task: $$result, $$(( $$(date +%s) - start )) s"; \
	  test $$status = 0 && test "$$result" = PASS || exit 1; \
	done

# Only a failed assertion with its counterexample counts. The copies with a
# register moved off or onto the gate must also be refused by the register
# check of the bank proof, which has no trace to give.
gating-recorder-deep-bad: $(RECORDER_DEEP_BUILD)/bad/inputs
	@for task in banks_bad miter_bad every_edge_bad; do \
	  start=$$(date +%s); status=0; \
	  ($(RECORDER_DEEP_PROVE) $$task) > $(RECORDER_DEEP_BUILD)/$$task.log 2>&1 || status=$$?; \
	  result=none; \
	  test -e $(RECORDER_DEEP_BUILD)/recorder_deep_$$task/status && read result rest < $(RECORDER_DEEP_BUILD)/recorder_deep_$$task/status; \
	  echo "recorder deep $$task: $$result, $$(( $$(date +%s) - start )) s"; \
	  grep -h 'failed assertion' $(RECORDER_DEEP_BUILD)/$$task.log || true; \
	  if test $$status = 0 && test "$$result" = FAIL && test -s $(RECORDER_DEEP_BUILD)/recorder_deep_$$task/engine_0/trace.vcd; then \
	    echo "recorder deep $$task: expected failure seen"; \
	  else \
	    echo "recorder deep $$task: bad input was not caught (exit status $$status)"; exit 1; \
	  fi; \
	done
	@cd $(RECORDER_DEEP_BUILD) && for copy in moved extra; do \
	  status=0; \
	  yosys -q -l structure_$$copy.log -p "read_verilog -formal formal_clock.v; \
	    read_slang --top recorder_deep_banks -D OLR_STORE_WORDS=2048 olr_pkg.sv bad/olr_recorder_$$copy.sv clock_gate_model.sv recorder_deep_banks.sv; \
	    prep -top recorder_deep_banks; script return_bank.ys" > /dev/null 2>&1 || status=$$?; \
	  if test $$status != 0 && grep -q 'Assertion failed: selection is not empty' structure_$$copy.log; then \
	    echo "recorder deep structure $$copy: refused by the register check"; \
	  else \
	    echo "recorder deep structure $$copy: register check passed a bad copy (exit status $$status)"; exit 1; \
	  fi; \
	done
