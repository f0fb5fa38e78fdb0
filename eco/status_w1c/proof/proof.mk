# ==============================================================================
# proof.mk
# Formal proof of the STATUS clear of status_w1c
# ==============================================================================

# make -f eco/status_w1c/proof/proof.mk eco-proof [ECO_PROOF_BUILD=folder]
ECO_PROOF_BUILD  ?= build/eco/proof
ECO_PROOF_SOURCE  = eco/status_w1c
ECO_PROOF_FILES   = $(ECO_PROOF_SOURCE)/proof/status_harness.sv $(ECO_PROOF_SOURCE)/proof/status_w1c.sby
ECO_PROOF_RUN     = cd $(ECO_PROOF_BUILD) && sby -f -j 4 status_w1c.sby

.PHONY: eco-proof eco-proof-bad

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(ECO_PROOF_BUILD)/inputs: $(wildcard rtl/*.sv) $(ECO_PROOF_SOURCE)/rtl.patch $(ECO_PROOF_FILES)
	rm -rf $(@D)/source && mkdir -p $(@D)/source
	cp -r rtl $(@D)/source/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D)/source < $(ECO_PROOF_SOURCE)/rtl.patch
	cp $(ECO_PROOF_FILES) $(@D)
	touch $@

# The clear wins over the event in this copy, so the event is lost. All three
# flags must change, or the bad input would test less than it claims.
$(ECO_PROOF_BUILD)/olr_regs_lost.sv: $(ECO_PROOF_BUILD)/inputs
	sed -E 's/\(([a-z_]+_seen) && !(status_clear\[[0-2]\])\) \|\| ([a-z_]+);/(\1 || \3) \&\& !\2;/' \
	  $(@D)/source/rtl/olr_regs.sv > $@.new
	test "$$(grep -c '_seen || [a-z_]*) && !status_clear\[' $@.new)" = 3
	mv $@.new $@

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Both tasks must pass, and the prove task must hold the check of olr_regs
eco-proof: $(ECO_PROOF_BUILD)/inputs
	$(ECO_PROOF_RUN) prove cover
	@for task in prove cover; do \
	  read result rest < $(ECO_PROOF_BUILD)/status_w1c_$$task/status; \
	  test "$$result" = PASS || { echo "$$task: $$result"; exit 1; }; \
	done
	@grep -q 'type="ASSERT" location="olr_regs.sv:' $(ECO_PROOF_BUILD)/status_w1c_prove/status_w1c_prove.xml \
	  || { echo "the check of olr_regs was not read"; exit 1; }

# Bad input: only a failed assertion with its counterexample counts. A
# time-out, an error or an unknown result fails this target.
eco-proof-bad: $(ECO_PROOF_BUILD)/inputs $(ECO_PROOF_BUILD)/olr_regs_lost.sv
	@status=0; ($(ECO_PROOF_RUN) lost) || status=$$?; \
	result=none; test -e $(ECO_PROOF_BUILD)/status_w1c_lost/status && read result rest < $(ECO_PROOF_BUILD)/status_w1c_lost/status; \
	if test $$status = 0 && test "$$result" = FAIL && test -s $(ECO_PROOF_BUILD)/status_w1c_lost/engine_0/trace.vcd; then \
	  echo "expected failure seen"; \
	else \
	  echo "lost event was not caught (exit status $$status, result $$result)"; exit 1; \
	fi
