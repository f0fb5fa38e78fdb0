# ==============================================================================
# gating.mk
# Duty of every clock gate on the sustained workload
# ==============================================================================

GATING_BUILD ?= build/gating
DUTY_LOG      = $(GATING_BUILD)/duty/workload.log
DUTY_DEEP_LOG = $(GATING_BUILD)/duty/workload_deep.log

.PHONY: gating-duty gating-duty-deep gating-proofs gating-proofs-bad gating-proofs-quick

# ------------------------------------------------------------------------------
# Proofs of every gated unit
# ------------------------------------------------------------------------------

# The context and estimator miters take four to seven minutes each, so CI
# runs the other units' proofs and every bad copy, and make signoff all.
GATING_UNITS = context estimator fft recorder resampler nco

gating-proofs: $(addprefix gating-,$(GATING_UNITS))

gating-proofs-bad: $(addsuffix -bad,$(addprefix gating-,$(GATING_UNITS)))

gating-proofs-quick: gating-fft gating-recorder gating-resampler gating-nco

# ------------------------------------------------------------------------------
# Repairs of release 4.1 in the release forms
# ------------------------------------------------------------------------------

# The miters compare each gated unit with its release 1.1 form. The schedule
# and reset repairs of release 4.1 change the FFT and the contexts on
# purpose, so both release forms get the same change from these patches,
# which this target writes from the commits before and after the repairs.
GATING_REPAIRS        = $(TESTS_DIR)/gating/repairs
GATING_REPAIRS_BEFORE = 4c3f5e4
GATING_REPAIRS_AFTER  = 7748a8d

.PHONY: gating-repair-patches

gating-repair-patches:
	for unit in fft context; do \
	  { echo "Repairs of release 4.1 to olr_$$unit.sv, for the release 1.1 form of its gating miter."; \
	    echo "Written by make gating-repair-patches from git diff $(GATING_REPAIRS_BEFORE) $(GATING_REPAIRS_AFTER)."; \
	    echo; \
	    git -C $(TESTS_ROOT) diff $(GATING_REPAIRS_BEFORE) $(GATING_REPAIRS_AFTER) -- rtl/olr_$$unit.sv; \
	  } > $(GATING_REPAIRS)/olr_$$unit.patch; \
	done

# ------------------------------------------------------------------------------
# Duty on the workload
# ------------------------------------------------------------------------------

# The workload run of the block testbench with a counter bound into every
# gate wrapper. The run must pass and every functional gate must report.
gating-duty:
	@mkdir -p $(dir $(DUTY_LOG))
	$(call bench_sim,olr_tb,-DFUNCTIONAL $(TESTS_ROOT)/tb/olr_tb.sv $(addprefix $(TESTS_ROOT)/,$(RTL_FILES)) \
	  $(TESTS_DIR)/gating/gate_duty.sv,$(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+test=workload) > $(DUTY_LOG) 2>&1 || true
	@grep -q '^BENCH PASS' $(DUTY_LOG) || { echo "gating-duty: no BENCH PASS in $(DUTY_LOG)"; exit 1; }
	@test "$$(grep -c '^DUTY .*u_gate_' $(DUTY_LOG))" -gt 0 || { echo "gating-duty: no gate reported"; exit 1; }
	@grep '^DUTY .*u_gate_' $(DUTY_LOG) | sed 's/\.u_duty / /; s/^DUTY olr_tb\.dut\./  /' \
	  | awk '{ printf "%-48s %10d of %10d  %6.2f%%\n", $$1, $$2, $$3, 100 * $$2 / $$3 }'

# The same on the deep-store derivative, with its own bench revision. The
# return gate of the log read must be among the gates that report.
gating-duty-deep:
	@mkdir -p $(dir $(DUTY_DEEP_LOG))
	status=0; $(call bench_sim,olr_tb,-DFUNCTIONAL -DOLR_STORE_WORDS=2048 $(TESTS_ROOT)/tb/olrd_tb.sv \
	  $(addprefix $(TESTS_ROOT)/,$(RTL_FILES)) $(TESTS_DIR)/gating/gate_duty.sv,\
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+test=workload) > $(DUTY_DEEP_LOG) 2>&1 || status=$$?; \
	  echo $$status > $(DUTY_DEEP_LOG).rc
	@test "$$(cat $(DUTY_DEEP_LOG).rc)" = 0 || { echo "gating-duty-deep: simulator exit status $$(cat $(DUTY_DEEP_LOG).rc)"; exit 1; }
	@grep -q '^BENCH PASS' $(DUTY_DEEP_LOG) || { echo "gating-duty-deep: no BENCH PASS in $(DUTY_DEEP_LOG)"; exit 1; }
	@test "$$(grep -c '^DUTY .*u_gate_' $(DUTY_DEEP_LOG))" -gt 0 || { echo "gating-duty-deep: no gate reported"; exit 1; }
	@grep -q '^DUTY .*g_deep\.u_gate_return' $(DUTY_DEEP_LOG) || { echo "gating-duty-deep: return gate did not report"; exit 1; }
	@grep '^DUTY .*u_gate_' $(DUTY_DEEP_LOG) | sed 's/\.u_duty / /; s/^DUTY olr_tb\.dut\./  /' \
	  | awk '{ printf "%-48s %10d of %10d  %6.2f%%\n", $$1, $$2, $$3, 100 * $$2 / $$3 }'
