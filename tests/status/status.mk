# ==============================================================================
# status.mk
# STATUS clear: formal proof and the counted testbench run
# ==============================================================================

STATUS_BUILD  ?= $(TESTS_BUILD)/status
STATUS_RTL     = $(addprefix $(TESTS_ROOT)/rtl/,olr_pkg.sv olr_sync.sv olr_reset_sync.sv olr_regs.sv)
STATUS_FILES   = $(TESTS_DIR)/status/status_harness.sv $(TESTS_DIR)/status/status.sby
STATUS_PROVE   = cd $(STATUS_BUILD) && sby -f -j 4 status.sby

.PHONY: status-proof status-proof-bad status-cover status-netlist

# ------------------------------------------------------------------------------
# Proof inputs
# ------------------------------------------------------------------------------

$(STATUS_BUILD)/inputs: $(STATUS_RTL) $(STATUS_FILES)
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(STATUS_RTL) $(@D)/rtl/
	cp $(STATUS_FILES) $(@D)/
	touch $@

# The clear wins over the event in this copy, so the event is lost. All three
# flags must change, or the bad input would test less than it claims.
$(STATUS_BUILD)/olr_regs_lost.sv: $(STATUS_BUILD)/inputs
	sed -E 's/\(([a-z_]+_seen) && !(status_clear\[[0-2]\])\) \|\| ([a-z_]+);/(\1 || \3) \&\& !\2;/' \
	  $(@D)/rtl/olr_regs.sv > $@.new
	test "$$(grep -c '_seen || [a-z_]*) && !status_clear\[' $@.new)" = 3
	mv $@.new $@

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Both tasks must pass, and the prove task must hold the check of olr_regs
status-proof: $(STATUS_BUILD)/inputs
	$(STATUS_PROVE) prove cover
	@for task in prove cover; do \
	  read result rest < $(STATUS_BUILD)/status_$$task/status; \
	  test "$$result" = PASS || { echo "$$task: $$result"; exit 1; }; \
	done
	@grep -q 'type="ASSERT" location="olr_regs.sv:' $(STATUS_BUILD)/status_prove/status_prove.xml \
	  || { echo "the check of olr_regs was not read"; exit 1; }

# Bad input: only a failed assertion with its counterexample counts. A
# time-out, an error or an unknown result fails this target.
status-proof-bad: $(STATUS_BUILD)/inputs $(STATUS_BUILD)/olr_regs_lost.sv
	@status=0; ($(STATUS_PROVE) lost) || status=$$?; \
	result=none; test -e $(STATUS_BUILD)/status_lost/status && read result rest < $(STATUS_BUILD)/status_lost/status; \
	if test $$status = 0 && test "$$result" = FAIL && test -s $(STATUS_BUILD)/status_lost/engine_0/trace.vcd; then \
	  echo "expected failure seen"; \
	else \
	  echo "lost event was not caught (exit status $$status, result $$result)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Testbench runs
# ------------------------------------------------------------------------------

# The STATUS run with the register file's count of events met by their
# clear, which a sign-off bench may not read. The simulator exits 0 on a
# failed bench, so its verdict line decides.
# The runs log beside the proof folder, which its inputs rule empties.
STATUS_COVER_LOG = $(STATUS_BUILD)_runs/status_cover.log

status-cover:
	@mkdir -p $(dir $(STATUS_COVER_LOG))
	$(call bench_sim,olr_tb,-DFUNCTIONAL -DOLR_STATUS_COVER $(TESTS_ROOT)/tb/olr_tb.sv $(addprefix $(TESTS_ROOT)/,$(RTL_FILES)),\
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+test=status) > $(STATUS_COVER_LOG) 2>&1 || true
	@grep -E '^(NOTE|BENCH)|cycles of an event' $(STATUS_COVER_LOG) || true
	@grep -q '^BENCH PASS' $(STATUS_COVER_LOG) || { echo "status-cover: no BENCH PASS in $(STATUS_COVER_LOG)"; exit 1; }

# The same run on a netlist, whose scan chains stay unshifted
STATUS_NETLIST_LOG = $(STATUS_BUILD)_runs/status_netlist.log

status-netlist:
	@test -n "$(NETLIST)" || { echo "status-netlist: NETLIST is not set"; exit 1; }
	@mkdir -p $(dir $(STATUS_NETLIST_LOG))
	$(call bench_sim,olr_tb,-DFUNCTIONAL $(TESTS_ROOT)/rtl/olr_pkg.sv $(TESTS_ROOT)/tb/olr_tb.sv $(NETLIST),\
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),-nospecify +test=status) > $(STATUS_NETLIST_LOG) 2>&1 || true
	@grep -E '^(NOTE|BENCH)' $(STATUS_NETLIST_LOG) || true
	@grep -q '^BENCH PASS' $(STATUS_NETLIST_LOG) || { echo "status-netlist: no BENCH PASS in $(STATUS_NETLIST_LOG)"; exit 1; }
