# ==============================================================================
# tb_period.mk
# Testbench revision that follows the core period
# ==============================================================================

# The revision is now the locked testbench (tb/olr_tb.sv). The patch stays as
# the record of what changed against the 133 MHz bench, and the check below
# holds the bench to it.

TB_PERIOD_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TB_PERIOD_ROOT  := $(abspath $(TB_PERIOD_DIR)/../..)
TB_PERIOD_PATCH  = $(TB_PERIOD_ROOT)/tests/tb_period/olr_tb.patch
TB_PERIOD_BENCH ?= $(TB_PERIOD_ROOT)/tb/olr_tb.sv
TB_PERIOD_BUILD ?= $(TB_PERIOD_ROOT)/build/tb_period
TB_PERIOD_CASE   = $(TB_PERIOD_BUILD)/olr_tb_revision_edited.sv
TB_PERIOD_JOBS  ?= 4

# No fuzz: a hunk whose lines moved or changed must fail, not land a few
# lines off
TB_PERIOD_REVERSE = patch --reverse --dry-run --batch --fuzz=0 -p1

.PHONY: tb-period tb-period-patch-check tb-period-patch-check-fail

# ------------------------------------------------------------------------------
# Bench runs at 6.667 ns
# ------------------------------------------------------------------------------

# The 150 MHz grade's design and bench checks on the locked bench
tb-period:
	cd $(TB_PERIOD_ROOT) && signoff run signoff/olr150.toml --only design,bench \
	  --out $(TB_PERIOD_BUILD)/olr150 -j $(TB_PERIOD_JOBS)

# ------------------------------------------------------------------------------
# The bench is the revision
# ------------------------------------------------------------------------------

# Every hunk of the patch must take the bench back to the 133 MHz form
# without fuzz, so each revised line is in the bench as the record gives it.
tb-period-patch-check:
	@test -f $(TB_PERIOD_BENCH) || { echo "tb-period-patch-check: no $(TB_PERIOD_BENCH)"; exit 1; }
	$(TB_PERIOD_REVERSE) -i $(TB_PERIOD_PATCH) $(TB_PERIOD_BENCH)

# A copy of the bench with the first revised line of the patch edited must
# fail on exactly one hunk
$(TB_PERIOD_CASE): $(TB_PERIOD_BENCH) $(TB_PERIOD_PATCH)
	@mkdir -p $(dir $@)
	python3 -c 'import sys; \
	  added = [l[1:] for l in open(sys.argv[2]).read().splitlines() if l.startswith("+") and not l.startswith("+++") and l.strip("+ ")]; \
	  text = open(sys.argv[1]).read(); \
	  assert added[0] in text, "first revised line not in the bench"; \
	  open(sys.argv[3], "w").write(text.replace(added[0], added[0] + " // edited", 1))' \
	  $(TB_PERIOD_BENCH) $(TB_PERIOD_PATCH) $@

tb-period-patch-check-fail: $(TB_PERIOD_CASE)
	@status=0; \
	  output=$$($(MAKE) --no-print-directory -f $(TB_PERIOD_DIR)/tb_period.mk tb-period-patch-check \
	    TB_PERIOD_BENCH=$(TB_PERIOD_CASE) 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if test $$status != 0 && echo "$$output" | grep -q '^1 out of [0-9]* hunks* FAILED'; then \
	    echo "expected failure seen"; \
	  else \
	    echo "the edited revision was not caught (exit status $$status)"; exit 1; \
	  fi
