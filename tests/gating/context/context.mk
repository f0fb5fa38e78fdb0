# ============================================================================
# context.mk
# Clock gating proofs of the lander context
# ============================================================================

GATING_BUILD ?= build/gating

CONTEXT_GATING_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CONTEXT_GATING_WORK    := $(GATING_BUILD)/context
CONTEXT_RELEASE_COMMIT := 1ba0b484a60e040d8de7a3c987454ac32e27ba66
CONTEXT_BANKS          := poly epoch shadow sample slot window update_slot pending log ring_data

# The bad copy of the gated context drops the engine term of the lander
# coefficient gate, so the miter must find the missed advance.
CONTEXT_BAD_ENABLE     := s/(epoch_here\[lander\] || engine_here\[lander\] || !rst_n)/(epoch_here[lander] || !rst_n)/

.PHONY: gating-context gating-context-bad context-gating-sources

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The release 1.1 context is taken from its commit at build time. The bank
# proofs bind into it under its own name, the miter needs it renamed.
context-gating-sources:
	rm -rf $(CONTEXT_GATING_WORK)
	mkdir -p $(CONTEXT_GATING_WORK)/banks $(CONTEXT_GATING_WORK)/miter/bad
	git show $(CONTEXT_RELEASE_COMMIT):rtl/olr_context.sv > $(CONTEXT_GATING_WORK)/banks/olr_context.sv
	git show $(CONTEXT_RELEASE_COMMIT):rtl/olr_pkg.sv > $(CONTEXT_GATING_WORK)/banks/olr_pkg.sv
	cp $(CONTEXT_GATING_DIR)/context.sby $(CONTEXT_GATING_DIR)/context_hold.sv \
	  $(CONTEXT_GATING_DIR)/context_banks.sv $(CONTEXT_GATING_WORK)/banks/
	sed 's/^module olr_context$$/module olr_context_release/' $(CONTEXT_GATING_WORK)/banks/olr_context.sv \
	  > $(CONTEXT_GATING_WORK)/miter/olr_context_release.sv
	grep -q '^module olr_context_release$$' $(CONTEXT_GATING_WORK)/miter/olr_context_release.sv
	cp rtl/olr_pkg.sv rtl/olr_context.sv rtl/olr_clock_gate.sv $(CONTEXT_GATING_WORK)/miter/
	cp $(CONTEXT_GATING_DIR)/context_miter.sby $(CONTEXT_GATING_DIR)/context_miter.sv \
	  $(CONTEXT_GATING_DIR)/clock_gate_model.sv $(CONTEXT_GATING_WORK)/miter/
	sed '$(CONTEXT_BAD_ENABLE)' rtl/olr_context.sv > $(CONTEXT_GATING_WORK)/miter/bad/olr_context.sv
	! cmp -s rtl/olr_context.sv $(CONTEXT_GATING_WORK)/miter/bad/olr_context.sv

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Every bank proof and the miter must end in PASS. A task that ends in any
# other state, or leaves no status, fails the target. The miter takes about
# five minutes, so it runs beside the bank proofs.
gating-context: context-gating-sources
	(cd $(CONTEXT_GATING_WORK)/banks && sby -f -j 3 context.sby $(CONTEXT_BANKS) > run.log 2>&1 || true) & \
	  (cd $(CONTEXT_GATING_WORK)/miter && sby -f context_miter.sby equal > run.log 2>&1 || true) & \
	  wait
	@failed=0; \
	for bank in $(CONTEXT_BANKS); do \
	  status=$$(cat $(CONTEXT_GATING_WORK)/banks/context_$$bank/status 2>/dev/null || echo MISSING); \
	  echo "bank $$bank: $$status"; \
	  case "$$status" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	status=$$(cat $(CONTEXT_GATING_WORK)/miter/context_miter_equal/status 2>/dev/null || echo MISSING); \
	echo "miter: $$status"; \
	case "$$status" in PASS*) ;; *) failed=1 ;; esac; \
	test $$failed = 0

# Every bad copy must be refused: a counterexample (FAIL) or a failed
# induction step (UNKNOWN) on its own check, never PASS or ERROR.
gating-context-bad: context-gating-sources
	(cd $(CONTEXT_GATING_WORK)/banks && sby -f -j 3 context.sby $(addsuffix _bad,$(CONTEXT_BANKS)) > run_bad.log 2>&1 || true) & \
	  (cd $(CONTEXT_GATING_WORK)/miter && sby -f context_miter.sby bad > run_bad.log 2>&1 || true) & \
	  wait
	@failed=0; \
	for bank in $(CONTEXT_BANKS); do \
	  task=$(CONTEXT_GATING_WORK)/banks/context_$${bank}_bad; \
	  status=$$(cat $$task/status 2>/dev/null || echo MISSING); \
	  echo "bad bank $$bank: $$status"; \
	  case "$$status" in FAIL*|UNKNOWN*) ;; *) failed=1 ;; esac; \
	  grep -q 'failed assertion .* at context_hold.sv' $$task/logfile.txt || failed=1; \
	done; \
	task=$(CONTEXT_GATING_WORK)/miter/context_miter_bad; \
	status=$$(cat $$task/status 2>/dev/null || echo MISSING); \
	echo "bad miter: $$status"; \
	case "$$status" in FAIL*|UNKNOWN*) ;; *) failed=1 ;; esac; \
	grep -q 'failed assertion .* at context_miter.sv' $$task/logfile.txt || failed=1; \
	test $$failed = 0
