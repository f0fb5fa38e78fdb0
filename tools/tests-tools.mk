# ============================================================================
# tests-tools.mk
# Simulator command lines for the block tests
# ============================================================================

SIMULATOR        ?= poppy
TEST_SIM_THREADS ?= 4

# $(call test_sim,top,sources,library files,run options)
test_sim = $(SIMULATOR) sim --threads $(TEST_SIM_THREADS) --build-threads $(TEST_SIM_THREADS) \
  --top $(1) $(2) $(addprefix -v ,$(3)) $(4)

# Gate level, kit cell models with their timing blocks off
test_sim_gates = $(call test_sim,$(1),$(2),$(3),-nospecify $(4))

# $(call bench_sim,top,files,models,plusargs): the block testbench, whose
# delays are in nanoseconds
bench_sim = $(call test_sim,$(1),--timescale 1ns/1ps $(2),$(3),$(4))
