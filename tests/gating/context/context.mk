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

# The release 1.1 context is taken from its commit at build time, with the
# repairs of release 4.1. The bank proofs bind into it under its own name,
# the miter needs it renamed.
context-gating-sources:
	rm -rf $(CONTEXT_GATING_WORK)
	mkdir -p $(CONTEXT_GATING_WORK)/banks $(CONTEXT_GATING_WORK)/miter/bad
	git show $(CONTEXT_RELEASE_COMMIT):rtl/olr_context.sv > $(CONTEXT_GATING_WORK)/banks/olr_context.sv
	patch -s --no-backup-if-mismatch $(CONTEXT_GATING_WORK)/banks/olr_context.sv < $(CONTEXT_GATING_DIR)/../repairs/olr_context.patch
	grep -q 'poll_overwritten' $(CONTEXT_GATING_WORK)/banks/olr_context.sv
	# The 1.1 form loads the epochs in one procedural loop, where the patch's
	# per-lander assign lands outside any generate loop; it becomes a loop of
	# its own before endmodule.
	test "$$(grep -c '^    assign lander_loaded\[lander\] = active_valid\[lander\];$$' $(CONTEXT_GATING_WORK)/banks/olr_context.sv)" = 1
	sed -i -e '/^    assign lander_loaded\[lander\] = active_valid\[lander\];$$/d' \
	  -e 's/^endmodule$$/  always_comb for (int lander = 0; lander < LANDERS; lander++) lander_loaded[lander] = active_valid[lander];\n\nendmodule/' \
	  $(CONTEXT_GATING_WORK)/banks/olr_context.sv
	test "$$(grep -c 'lander_loaded\[lander\] = active_valid\[lander\]' $(CONTEXT_GATING_WORK)/banks/olr_context.sv)" = 1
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

# ------------------------------------------------------------------------------
# Bounded checks from reset
# ------------------------------------------------------------------------------

# Every bad bank must reach its missed load from reset and fail the hold
# assertion with a trace. The release 1.1 banks must pass the same check to
# the same depth, so each trace comes from the weakened enable and not from
# the free inputs. Each bank's pair runs on its own, so the timeout of a task
# counts its own time. The two poly tasks take about three minutes each.
CONTEXT_REACH_WORK := $(CONTEXT_GATING_WORK)/reach

.PHONY: gating-context-reach

gating-context-reach: context-gating-sources
	mkdir -p $(CONTEXT_REACH_WORK)
	cp $(addprefix $(CONTEXT_GATING_WORK)/banks/,olr_pkg.sv olr_context.sv context_hold.sv context_banks.sv) \
	  $(CONTEXT_GATING_DIR)/context_reach.sby $(CONTEXT_REACH_WORK)/
	cd $(CONTEXT_REACH_WORK) && for bank in $(CONTEXT_BANKS); do \
	  sby -f -j 2 context_reach.sby $${bank}_bad $$bank >> run.log 2>&1 || true; \
	done
	@failed=0; \
	for bank in $(CONTEXT_BANKS); do \
	  task=$(CONTEXT_REACH_WORK)/context_reach_$$bank; \
	  status=$$(cut -d ' ' -f 1 $$task/status 2>/dev/null || echo MISSING); \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$task/logfile.txt 2>/dev/null || true); \
	  printf '%-12s 1.1 %-8s %5s s\n' $$bank "$${status:-EMPTY}" "$${seconds:-?}"; \
	  test "$$status" = PASS || failed=1; \
	  task=$(CONTEXT_REACH_WORK)/context_reach_$${bank}_bad; \
	  status=$$(cut -d ' ' -f 1 $$task/status 2>/dev/null || echo MISSING); \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$task/logfile.txt 2>/dev/null || true); \
	  step=$$(sed -n 's/.*failed assertion .* at context_hold\.sv:[-0-9.]* step \([0-9]*\)$$/\1/p' $$task/logfile.txt 2>/dev/null | head -n 1 || true); \
	  printf '%-12s bad %-8s %5s s  step %s\n' $$bank "$${status:-EMPTY}" "$${seconds:-?}" "$${step:-none}"; \
	  test "$$status" = FAIL || failed=1; \
	  test -n "$$step" || failed=1; \
	done; \
	test $$failed = 0
