# ============================================================================
# tests.mk
# Clock controller, reset, scan shift and capture tests
# ============================================================================

TESTS_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TESTS_ROOT  := $(patsubst %/,%,$(dir $(abspath $(TESTS_DIR))))
TESTS_BUILD ?= $(TESTS_ROOT)/build/tests

ifndef test_sim
include $(TESTS_ROOT)/tools/tests-tools.mk
endif

KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM_MODELS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*.v)

# Run a bench into a log and pass only on its own verdict line. The status
# is caught explicitly because the top Makefile runs recipes with -e.
# $(1) log file, $(2) command
define run_checked
	@mkdir -p $(dir $(1))
	@echo "log: $(1)"
	@start=$$(date +%s); status=0; \
	  { $(2); } > $(1) 2>&1 || status=$$?; \
	  echo $$status > $(1).rc; \
	  grep -E '^(CASE|MISS|CHAIN|RESULT)|ERROR|error' $(1) || true; \
	  echo "run time $$(( $$(date +%s) - start )) s, exit status $$status"; \
	  test $$status = 0 && grep -q '^RESULT PASS' $(1)
endef

# A deliberately broken input must make the bench fail with its own verdict
# $(1) log file, $(2) command
define run_expect_fail
	@mkdir -p $(dir $(1))
	@echo "log: $(1)"
	@start=$$(date +%s); status=0; \
	  { $(2); } > $(1) 2>&1 || status=$$?; \
	  echo $$status > $(1).rc; \
	  grep -E '^(CASE|CHAIN|RESULT)' $(1) || true; \
	  echo "run time $$(( $$(date +%s) - start )) s, exit status $$status"; \
	  if test $$status != 0 && grep -q '^RESULT FAIL' $(1); then \
	    echo "expected failure seen"; \
	  else \
	    echo "broken input was not caught"; exit 1; \
	  fi
endef

# $(call require_netlist,target)
define require_netlist
	@test -n "$(NETLIST)" || { echo "$(1): set NETLIST to a netlist file"; exit 1; }
	@test -f "$(NETLIST)" || { echo "$(1): $(NETLIST) not found"; exit 1; }
endef

.PHONY: block-tests netlist-tests netlist-tests-bad occ-rtl occ-netlist occ-netlist-bad \
        occ-block-rtl occ-bad reset4 reset4-netlist reset4-bad reset4-netlist-bad \
        scan-shift scan-shift-tiny scan-shift-bad scan-shift-netlist-bad

block-tests: occ-rtl occ-bad reset4 reset4-bad scan-shift-tiny scan-shift-bad

# NETLIST is the scan-stitched block netlist, SCAN_CHAIN_FILE its chain table
netlist-tests: scan-shift occ-netlist reset4-netlist capture-netlist status-netlist

# The same benches on inputs derived from NETLIST with one fault each
netlist-tests-bad: scan-shift-netlist-bad occ-netlist-bad reset4-netlist-bad capture-netlist-bad

# ============================================================================
# Clock controllers
# ============================================================================

OCC_BENCH     = $(TESTS_DIR)/occ/occ_tb.sv
RTL_DIR       = $(TESTS_ROOT)/rtl
OCC_RTL       = $(addprefix $(RTL_DIR)/,olr_pkg.sv olr_occ.sv olr_clock_gate.sv olr_clock_mux.sv \
                olr_sync.sv olr_reset_sync.sv)
OCC_STEPS    ?= 100
BLOCK_RTL     = $(RTL_DIR)/olr_pkg.sv $(filter-out %/olr_pkg.sv,$(wildcard $(RTL_DIR)/olr*.sv))
OCC_MODULE   ?= olr_occ

# Core periods of the 150 and 133 MHz grades, at each of which the
# controllers run
OCC_CORE_PERIODS ?= 6.667 7.518

occ-rtl: $(addprefix occ-rtl-,$(OCC_CORE_PERIODS))

occ-rtl-%:
	$(call run_checked,$(TESTS_BUILD)/occ/rtl_$*.log,\
	  $(call test_sim,occ_tb,-DCORE_PERIOD_NS=$* $(OCC_BENCH) $(OCC_RTL),$(KIT_CELL_MODELS),+steps=$(OCC_STEPS)))

# A netlist holding the clock controller as a module is tested as such,
# a flat block netlist through the block ports
occ_netlist_defines = $(if $(shell grep -qs "^ *module *$(OCC_MODULE)\b" $(NETLIST) && echo y),\
  -DOCC_MODULE=$(OCC_MODULE),\
  $(if $(shell grep -qs "^ *module *olr\b" $(NETLIST) && echo y),-DOCC_BLOCK -DOCC_BLOCK_NETLIST,\
  -DOCC_NO_DUT_FOUND))

occ-netlist: $(addprefix occ-netlist-,$(OCC_CORE_PERIODS))

occ-netlist-%:
	$(call require_netlist,occ-netlist)
	@case "$(occ_netlist_defines)" in *NO_DUT*) \
	  echo "occ-netlist: neither $(OCC_MODULE) nor olr in $(NETLIST)"; exit 1;; esac
	$(call run_checked,$(TESTS_BUILD)/occ/netlist_$*.log,\
	  $(call test_sim_gates,occ_tb,-DFUNCTIONAL -DCORE_PERIOD_NS=$* $(occ_netlist_defines) $(OCC_BENCH) $(NETLIST),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+steps=$(OCC_STEPS)))

# Copy of the block netlist whose core mode multiplexer takes clk_core in
# test mode as well, so the controller is bypassed
OCC_BYPASSED = $(TESTS_BUILD)/occ/bypassed_core_occ.v

occ-netlist-bad:
	$(call require_netlist,occ-netlist-bad)
	@mkdir -p $(dir $(OCC_BYPASSED))
	sed '/u_occ_core\.u_mode_mux\.u_cell /,/;/ s/\.A1([^)]*)/.A1(clk_core)/' $(NETLIST) > $(OCC_BYPASSED)
	@cmp -s $(NETLIST) $(OCC_BYPASSED) && { echo "occ-netlist-bad: core mode multiplexer not found"; exit 1; } || true
	$(call run_expect_fail,$(TESTS_BUILD)/occ/bad_bypassed_netlist.log,\
	  $(call test_sim_gates,occ_tb,-DFUNCTIONAL -DOCC_BLOCK -DOCC_BLOCK_NETLIST $(OCC_BENCH) $(OCC_BYPASSED),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+steps=8))

# Both controllers in place at the block top, chain 31 included
occ-block-rtl: $(addprefix occ-block-rtl-,$(OCC_CORE_PERIODS))

occ-block-rtl-%:
	$(call run_checked,$(TESTS_BUILD)/occ/block_rtl_$*.log,\
	  $(call test_sim,occ_tb,-DOCC_BLOCK -DFUNCTIONAL -DCORE_PERIOD_NS=$* $(OCC_BENCH) $(BLOCK_RTL),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+steps=$(OCC_STEPS)))

occ-bad:
	$(call run_expect_fail,$(TESTS_BUILD)/occ/bad_three_pulses.log,\
	  $(call test_sim,occ_tb,$(OCC_BENCH) $(TESTS_DIR)/cases/occ_three_pulses.sv,,+steps=20))
	$(call run_expect_fail,$(TESTS_BUILD)/occ/bad_plain_mux.log,\
	  $(call test_sim,occ_tb,$(OCC_BENCH) $(TESTS_DIR)/cases/occ_plain_mux.sv,,+steps=20))

# ============================================================================
# Reset, four-state
# ============================================================================

RESET4_BENCH = $(TESTS_DIR)/reset4/reset4_tb.sv

reset4:
	$(call run_checked,$(TESTS_BUILD)/reset4/rtl.log,\
	  $(call test_sim,reset4_tb,-DFUNCTIONAL $(RESET4_BENCH) $(BLOCK_RTL),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),))

reset4-bad:
	$(call run_expect_fail,$(TESTS_BUILD)/reset4/bad_unreset_outputs.log,\
	  $(call test_sim,reset4_tb,$(RESET4_BENCH) $(TESTS_DIR)/cases/olr_unreset_outputs.sv,,))

reset4-netlist:
	$(call require_netlist,reset4-netlist)
	$(call run_checked,$(TESTS_BUILD)/reset4/netlist.log,\
	  $(call test_sim_gates,reset4_tb,-DFUNCTIONAL $(RESET4_BENCH) $(NETLIST),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),))

# Copy of the block netlist in which the flops driving rec_valid and
# ring_out_valid lose their reset
RESET4_UNRESET = $(TESTS_BUILD)/reset4/unreset_valid.v

reset4-netlist-bad:
	$(call require_netlist,reset4-netlist-bad)
	@mkdir -p $(dir $(RESET4_UNRESET))
	python3 $(TESTS_DIR)/reset4/drop_reset.py $(NETLIST) $(RESET4_UNRESET) rec_valid ring_out_valid
	$(call run_expect_fail,$(TESTS_BUILD)/reset4/bad_unreset_netlist.log,\
	  $(call test_sim_gates,reset4_tb,-DFUNCTIONAL $(RESET4_BENCH) $(RESET4_UNRESET),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),))

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_BENCH = $(TESTS_DIR)/scan/scan_tb.sv
SCAN_TINY  = $(TESTS_BUILD)/scan/tiny

# NETLIST is the scan-stitched block netlist and SCAN_CHAIN_FILE the chain
# table of the layout flow. The fixed chain holds the two capture-enable bits.
SCAN_CHAIN_FILE   ?= $(TESTS_ROOT)/build/flow/3_2_scan_stitch.chains.tsv
SCAN_FIXED_CHAIN  ?= 31
SCAN_FIXED_LENGTH ?= 2

scan-shift:
	$(call require_netlist,scan-shift)
	@test -f "$(SCAN_CHAIN_FILE)" || { echo "scan-shift: chain file $(SCAN_CHAIN_FILE) not found"; exit 1; }
	$(call run_checked,$(TESTS_BUILD)/scan/netlist.log,\
	  $(call test_sim_gates,scan_tb,-DFUNCTIONAL $(SCAN_BENCH) $(NETLIST),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+chains=$(abspath $(SCAN_CHAIN_FILE)) \
	    +fixed_chain=$(SCAN_FIXED_CHAIN) +fixed_length=$(SCAN_FIXED_LENGTH)))

# The real netlist against its chain table with the first chain one flop longer
SCAN_LONGER = $(TESTS_BUILD)/scan/chains_first_longer.tsv

scan-shift-netlist-bad:
	$(call require_netlist,scan-shift-netlist-bad)
	@mkdir -p $(dir $(SCAN_LONGER))
	awk 'BEGIN { FS = OFS = "\t" } !done && $$1 !~ /^#/ && NF >= 3 { $$3 += 1; done = 1 } { print }' \
	  $(SCAN_CHAIN_FILE) > $(SCAN_LONGER)
	$(call run_expect_fail,$(TESTS_BUILD)/scan/bad_netlist_longer.log,\
	  $(call test_sim_gates,scan_tb,-DFUNCTIONAL $(SCAN_BENCH) $(NETLIST),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+chains=$(abspath $(SCAN_LONGER)) \
	    +fixed_chain=$(SCAN_FIXED_CHAIN) +fixed_length=$(SCAN_FIXED_LENGTH)))

$(SCAN_TINY)/olr_tiny.v $(SCAN_TINY)/chains.txt: $(TESTS_DIR)/scan/tiny_chains.py
	python3 $< $(SCAN_TINY)

scan-shift-tiny: $(SCAN_TINY)/olr_tiny.v
	$(call run_checked,$(TESTS_BUILD)/scan/tiny.log,\
	  $(call test_sim_gates,scan_tb,$(SCAN_BENCH) $(SCAN_TINY)/olr_tiny.v,\
	    $(KIT_CELL_MODELS),+chains=$(SCAN_TINY)/chains.txt))

scan-shift-bad: $(SCAN_TINY)/olr_tiny.v
	$(call run_expect_fail,$(TESTS_BUILD)/scan/bad_wrong_length.log,\
	  $(call test_sim_gates,scan_tb,$(SCAN_BENCH) $(SCAN_TINY)/olr_tiny.v,\
	    $(KIT_CELL_MODELS),+chains=$(abspath $(TESTS_DIR)/cases/scan_chains_wrong_length.txt)))

# ============================================================================
# At-speed capture per domain
# ============================================================================

CAPTURE_BENCH     = $(TESTS_DIR)/capture/capture_tb.sv
CAPTURE_BUILD     = $(TESTS_BUILD)/capture
CAPTURE_MAP       = $(CAPTURE_BUILD)/map
CAPTURE_DOMAINS   = core smp ring
CAPTURE_PATTERNS ?= 2
CAPTURE_SEED     ?= 1

# Full chain order, written by the layout flow beside the chain table
SCAN_CHAIN_ORDER ?= $(basename $(SCAN_CHAIN_FILE)).tcl

# $(call capture_map,chain order file,folder)
capture_map = python3 $(TESTS_DIR)/capture/capture_map.py $(NETLIST) $(SCAN_CHAIN_FILE) $(1) $(2) \
  --fixed-chain $(SCAN_FIXED_CHAIN)

# $(call capture_sim,map folder,netlist and models,domain)
capture_sim = $(call test_sim_gates,capture_tb,-DFUNCTIONAL +incdir+$(1) $(CAPTURE_BENCH) $(2),\
  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+domain=$(3) +patterns=$(CAPTURE_PATTERNS) +seed=$(CAPTURE_SEED))

.PHONY: capture-netlist capture-netlist-bad capture-map $(addprefix capture-netlist-,$(CAPTURE_DOMAINS))

capture-netlist: $(addprefix capture-netlist-,$(CAPTURE_DOMAINS))

capture-map:
	$(call require_netlist,capture-map)
	@test -f "$(SCAN_CHAIN_FILE)" || { echo "capture-map: chain table $(SCAN_CHAIN_FILE) not found"; exit 1; }
	@test -f "$(SCAN_CHAIN_ORDER)" || { echo "capture-map: chain order $(SCAN_CHAIN_ORDER) not found"; exit 1; }
	$(call capture_map,$(SCAN_CHAIN_ORDER),$(CAPTURE_MAP))

$(addprefix capture-netlist-,$(CAPTURE_DOMAINS)): capture-netlist-%: capture-map
	$(call run_checked,$(CAPTURE_BUILD)/$*.log,$(call capture_sim,$(CAPTURE_MAP),$(NETLIST),$*))

# The chain order with two cells of chain 0 swapped, a netlist copy in
# which a three-pulse model stands in for the core OCC, and two copies with
# functional clock gates whose test enable is tied. With one gate tied low,
# its bank misses the shift and the reference load. With every gate tied
# high, banks take both capture edges with their enable low, which only the
# bank hold check sees, since the reference copy has the same gates.
CAPTURE_SWAPPED      = $(CAPTURE_BUILD)/chains_swapped.tcl
CAPTURE_SWAPPED_MAP  = $(CAPTURE_BUILD)/map_swapped
CAPTURE_THREE_PULSES = $(CAPTURE_BUILD)/three_pulses_core_occ.v
CAPTURE_FAULT_GATE  ?= u_recorder.u_gate_skip
CAPTURE_GATE_SHUT    = $(CAPTURE_BUILD)/gate_test_enable_low.v
CAPTURE_GATE_OPEN    = $(CAPTURE_BUILD)/gate_test_enable_high.v

capture-netlist-bad: capture-map
	awk '/^stitch_chain / { chain = $$2; position = 0 } \
	     /^  \{/ && chain == 0 { position++; if (position == 10) first = NR; if (position == 20) second = NR } \
	     { line[NR] = $$0 } \
	     END { if (!first || !second) exit 1; swap = line[first]; line[first] = line[second]; \
	           line[second] = swap; for (i = 1; i <= NR; i++) print line[i] }' \
	  $(SCAN_CHAIN_ORDER) > $(CAPTURE_SWAPPED)
	$(call capture_map,$(CAPTURE_SWAPPED),$(CAPTURE_SWAPPED_MAP))
	$(call run_expect_fail,$(CAPTURE_BUILD)/bad_swapped_chain.log,\
	  $(call capture_sim,$(CAPTURE_SWAPPED_MAP),$(NETLIST),core))
	python3 $(TESTS_DIR)/capture/occ_stand_in.py $(NETLIST) $(CAPTURE_THREE_PULSES)
	$(call run_expect_fail,$(CAPTURE_BUILD)/bad_three_pulses.log,\
	  $(call capture_sim,$(CAPTURE_MAP),$(TESTS_DIR)/cases/occ_three_pulses.sv $(CAPTURE_THREE_PULSES),core))
	python3 $(TESTS_DIR)/capture/tie_test_enable.py $(NETLIST) $(CAPTURE_GATE_SHUT) \
	  --gate $(CAPTURE_FAULT_GATE) --level 0
	$(call run_expect_fail,$(CAPTURE_BUILD)/bad_gate_test_enable_low.log,\
	  $(call capture_sim,$(CAPTURE_MAP),$(CAPTURE_GATE_SHUT),core))
	python3 $(TESTS_DIR)/capture/tie_test_enable.py $(NETLIST) $(CAPTURE_GATE_OPEN) --level 1
	$(call run_expect_fail,$(CAPTURE_BUILD)/bad_gate_test_enable_high.log,\
	  $(call capture_sim,$(CAPTURE_MAP),$(CAPTURE_GATE_OPEN),core))

include $(TESTS_DIR)/status/status.mk
include $(TESTS_DIR)/gating/gating.mk
include $(wildcard $(TESTS_DIR)/gating/*/*.mk)

# ============================================================================
# Schedule bench on the RTL
# ============================================================================

# Both runs of the schedule bench, an extra bench of sign-off, at 6.667 ns.
# Sign-off's fault check runs this target on its copies with the schedule
# faults planted, because its own bench check runs the design's runs alone.
SCHEDULE_BENCH = $(TESTS_DIR)/benches/olr_schedule_tb.sv

.PHONY: schedule-bench

schedule-bench:
	@mkdir -p $(TESTS_BUILD)/schedule
	@failed=; for run in unscheduled withdraw; do \
	  log=$(TESTS_BUILD)/schedule/$$run.log; status=0; \
	  $(call bench_sim,olr_schedule_tb,-DFUNCTIONAL $(SCHEDULE_BENCH) $(BLOCK_RTL),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+test=$$run +period_ns=6.667) > $$log 2>&1 || status=$$?; \
	  if test $$status = 0 && grep -q '^BENCH PASS' $$log; then \
	    echo "schedule $$run: pass"; \
	  else \
	    grep -E '^(ERROR|BENCH)' $$log | head -5; echo "schedule $$run: fail (log $$log)"; failed=1; \
	  fi; \
	done; test -z "$$failed"
