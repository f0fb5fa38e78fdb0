# ==============================================================================
# tb_period.mk
# Testbench revision that follows the core period
# ==============================================================================

TB_PERIOD_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TB_PERIOD_ROOT  := $(abspath $(TB_PERIOD_DIR)/../..)
TB_PERIOD_PATCH  = $(TB_PERIOD_ROOT)/tests/tb_period/olr_tb.patch
TB_PERIOD_BENCH ?= $(TB_PERIOD_ROOT)/tb/olr_tb.sv
TB_PERIOD_CASE   = $(TB_PERIOD_ROOT)/tests/cases/olr_tb_context_changed.sv
TB_PERIOD_BUILD ?= $(TB_PERIOD_ROOT)/build/tb_period
TB_PERIOD_JOBS  ?= 4

# No fuzz: a hunk whose context moved must fail, not land a few lines off
TB_PERIOD_APPLY  = patch --forward --batch --fuzz=0 -p1

.PHONY: tb-period tb-period-patch-check tb-period-patch-check-fail

# ------------------------------------------------------------------------------
# Bench runs at 6.667 ns
# ------------------------------------------------------------------------------

# The committed tree with the revised bench, and the 150 MHz grade's runs on it
tb-period:
	rm -rf $(TB_PERIOD_BUILD)/tree && mkdir -p $(TB_PERIOD_BUILD)/tree
	git -C $(TB_PERIOD_ROOT) archive HEAD | tar -x -C $(TB_PERIOD_BUILD)/tree
	cd $(TB_PERIOD_BUILD)/tree && $(TB_PERIOD_APPLY) -i $(TB_PERIOD_PATCH)
	cd $(TB_PERIOD_BUILD)/tree && signoff run signoff/olr150.toml --only design,bench \
	  --out $(TB_PERIOD_BUILD)/olr150 -j $(TB_PERIOD_JOBS)

# ------------------------------------------------------------------------------
# Patch against the locked bench
# ------------------------------------------------------------------------------

tb-period-patch-check:
	@test -f $(TB_PERIOD_BENCH) || { echo "tb-period-patch-check: no $(TB_PERIOD_BENCH)"; exit 1; }
	$(TB_PERIOD_APPLY) --dry-run -i $(TB_PERIOD_PATCH) $(TB_PERIOD_BENCH)

# One context line of the copy differs, so exactly one hunk must fail
tb-period-patch-check-fail:
	@test -f $(TB_PERIOD_CASE) || { echo "tb-period-patch-check-fail: no $(TB_PERIOD_CASE)"; exit 1; }
	@status=0; \
	  output=$$($(MAKE) --no-print-directory -f $(TB_PERIOD_DIR)/tb_period.mk tb-period-patch-check \
	    TB_PERIOD_BENCH=$(TB_PERIOD_CASE) 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if test $$status != 0 && echo "$$output" | grep -q '^1 out of [0-9]* hunks* FAILED'; then \
	    echo "expected failure seen"; \
	  else \
	    echo "the changed context was not caught (exit status $$status)"; exit 1; \
	  fi
