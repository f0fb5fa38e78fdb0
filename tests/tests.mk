# ============================================================================
# tests.mk
# Clock controller, reset and scan shift tests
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

# Run a bench into a log and pass only on its own verdict line.
# $(1) log file, $(2) command
define run_checked
	@mkdir -p $(dir $(1))
	@echo "log: $(1)"
	@{ $(2); echo $$? > $(1).rc; } > $(1) 2>&1; \
	  grep -E '^(CASE|MISS|CHAIN|RESULT)|ERROR|error' $(1); \
	  test "$$(cat $(1).rc)" = 0 && grep -q '^RESULT PASS' $(1)
endef

# A deliberately broken input must make the bench fail with its own verdict
# $(1) log file, $(2) command
define run_expect_fail
	@mkdir -p $(dir $(1))
	@echo "log: $(1)"
	@{ $(2); echo $$? > $(1).rc; } > $(1) 2>&1; \
	  grep -E '^(CASE|CHAIN|RESULT)' $(1); \
	  if test "$$(cat $(1).rc)" != 0 && grep -q '^RESULT FAIL' $(1); then \
	    echo "expected failure seen"; \
	  else \
	    echo "broken input was not caught"; exit 1; \
	  fi
endef

.PHONY: block-tests occ-rtl occ-netlist occ-block-rtl occ-bad reset4 reset4-bad \
        scan-shift scan-shift-tiny scan-shift-bad

block-tests: occ-rtl occ-bad reset4 reset4-bad scan-shift-tiny scan-shift-bad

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

occ-rtl:
	$(call run_checked,$(TESTS_BUILD)/occ/rtl.log,\
	  $(call test_sim,occ_tb,$(OCC_BENCH) $(OCC_RTL),$(KIT_CELL_MODELS),+steps=$(OCC_STEPS)))

# A netlist holding the clock controller as a module is tested as such,
# a flat block netlist through the block ports
occ_netlist_defines = $(if $(shell grep -qs "^ *module *$(OCC_MODULE)\b" $(NETLIST) && echo y),\
  -DOCC_MODULE=$(OCC_MODULE),\
  $(if $(shell grep -qs "^ *module *olr\b" $(NETLIST) && echo y),-DOCC_BLOCK -DOCC_BLOCK_NETLIST,\
  -DOCC_NO_DUT_FOUND))

occ-netlist:
	@test -n "$(NETLIST)" || { echo "occ-netlist: set NETLIST to a netlist file"; exit 1; }
	@test -f "$(NETLIST)" || { echo "occ-netlist: $(NETLIST) not found"; exit 1; }
	@case "$(occ_netlist_defines)" in *NO_DUT*) \
	  echo "occ-netlist: neither $(OCC_MODULE) nor olr in $(NETLIST)"; exit 1;; esac
	$(call run_checked,$(TESTS_BUILD)/occ/netlist.log,\
	  $(call test_sim_gates,occ_tb,-DFUNCTIONAL $(occ_netlist_defines) $(OCC_BENCH) $(NETLIST),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+steps=$(OCC_STEPS)))

# Both controllers in place at the block top, chain 31 included
occ-block-rtl:
	$(call run_checked,$(TESTS_BUILD)/occ/block_rtl.log,\
	  $(call test_sim,occ_tb,-DOCC_BLOCK -DFUNCTIONAL $(OCC_BENCH) $(BLOCK_RTL),\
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
	@test -n "$(NETLIST)" -a -n "$(SCAN_CHAIN_FILE)" || \
	  { echo "scan-shift: set NETLIST and SCAN_CHAIN_FILE"; exit 1; }
	@test -f "$(NETLIST)" -a -f "$(SCAN_CHAIN_FILE)" || \
	  { echo "scan-shift: $(NETLIST) or $(SCAN_CHAIN_FILE) not found"; exit 1; }
	$(call run_checked,$(TESTS_BUILD)/scan/netlist.log,\
	  $(call test_sim_gates,scan_tb,-DFUNCTIONAL $(SCAN_BENCH) $(NETLIST),\
	    $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS),+chains=$(abspath $(SCAN_CHAIN_FILE)) \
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
