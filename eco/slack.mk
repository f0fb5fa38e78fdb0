# ==============================================================================
# slack.mk
# Endpoint slack of an ECO before and after
# ==============================================================================

# make eco-endpoint-slack [ECO=status_w1c] [ECO_SLACK_OUT=folder]
ECO_ENDPOINTS     = $(ECO_SOURCE)/endpoints.txt
ECO_SLACK_OUT    ?= $(ECO_DIR)
ECO_SLACK_RUNS    = $(ECO_SLACK_OUT)/endpoint_slack
ECO_SLACK_TABLE   = $(ECO_SLACK_OUT)/endpoint_slack.tsv
ECO_SLACK_MODES   = func capture
ECO_SLACK_CORNERS = slow fast
ECO_SLACK_LIBS    = $(SLOW_CELL_LIB) $(FAST_CELL_LIB) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)

# One timer session for each layout, mode and corner, as LAYOUT.MODE.CORNER.tsv
eco_slack_runs = $(foreach m,$(ECO_SLACK_MODES),$(foreach c,$(ECO_SLACK_CORNERS),\
                   $(ECO_SLACK_RUNS)/start.$(m).$(c).tsv $(ECO_SLACK_RUNS)/6_eco.$(m).$(c).tsv))
slack_part     = $(word $(1),$(subst ., ,$(2)))

.PHONY: eco-endpoint-slack eco-endpoint-slack-bad

# $(call endpoint_slack,layout,mode,corner,endpoints,table)
define endpoint_slack
	SLACK_DEF=$(ECO_DIR)/$(1).def SLACK_SPEF=$(ECO_DIR)/$(1).spef SLACK_MODE=$(2) SLACK_CORNER=$(3) \
	  SLACK_SDC=constraints/olr_$(2).sdc SLACK_ENDPOINTS=$(4) SLACK_TSV=$(5) \
	  $(TIMER) scripts/endpoint_slack.tcl
endef

# ------------------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------------------

$(ECO_SLACK_RUNS)/%.tsv: $(ECO_DIR)/$$(call slack_part,1,$$*).def $(ECO_DIR)/$$(call slack_part,1,$$*).spef \
                         constraints/olr_$$(call slack_part,2,$$*).sdc constraints/olr_ports.sdc \
                         scripts/endpoint_slack.tcl flow/wire_rc.tcl $(ECO_ENDPOINTS) $(ECO_SLACK_LIBS)
	@mkdir -p $(dir $@)
	$(call endpoint_slack,$(call slack_part,1,$*),$(call slack_part,2,$*),$(call slack_part,3,$*),$(ECO_ENDPOINTS),$@) \
	  > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)
	$(call check_log,$(@:.tsv=.log))

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Rows of the start layout in order, each joined with the same endpoint, mode
# and corner of the changed layout. A row on one side only fails the table.
$(ECO_SLACK_TABLE): $(eco_slack_runs)
	awk 'BEGIN { FS = OFS = "\t"; \
	             print "endpoint", "mode", "corner", "setup_before_ns", "setup_after_ns", "hold_before_ns", "hold_after_ns" } \
	     FNR == 1 { count = split(FILENAME, path, "/"); layout = substr(path[count], 1, index(path[count], ".") - 1); next } \
	     { key = $$1 OFS $$2 OFS $$3 } \
	     layout == "start" { order[++rows] = key; setup[key] = $$4; hold[key] = $$5; next } \
	     !(key in setup) { print "endpoint slack: " key " only in the changed layout" > "/dev/stderr"; failed = 1; next } \
	     { setup_after[key] = $$4; hold_after[key] = $$5 } \
	     END { for (row = 1; row <= rows; row++) { \
	             key = order[row]; \
	             if (!(key in setup_after)) { print "endpoint slack: " key " only in the start layout" > "/dev/stderr"; failed = 1; continue } \
	             print key, setup[key], setup_after[key], hold[key], hold_after[key] } \
	           exit failed }' $^ > $@

# The sessions run four at a time, each on one thread. Like the ECO picture,
# this reads the layouts that exist and never starts the ECO.
eco-endpoint-slack:
	@for view in $(ECO_DIR)/start.def $(ECO_DIR)/start.spef $(ECO_DIR)/6_eco.def $(ECO_DIR)/6_eco.spef $(ECO_ENDPOINTS); do \
	  test -f $$view || { echo "eco-endpoint-slack: no $$view"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -j4 $(ECO_SLACK_TABLE)
	column -t -s $$'\t' $(ECO_SLACK_TABLE)

# A list whose first endpoint names an instance that the layout lacks must be
# refused with that message, a non-zero exit and no table.
ECO_SLACK_MISSING = u_regs.missing_seen/D

eco-endpoint-slack-bad:
	@test -f $(ECO_DIR)/6_eco.def || { echo "eco-endpoint-slack-bad: no $(ECO_DIR)/6_eco.def"; exit 1; }
	@scratch=$$(mktemp -d); trap 'rm -rf $$scratch' EXIT; \
	awk '!done && /^[^#]/ && NF { print "$(ECO_SLACK_MISSING)"; done = 1; next } { print }' \
	  $(ECO_ENDPOINTS) > $$scratch/endpoints.txt; \
	status=0; $(call endpoint_slack,6_eco,func,slow,$$scratch/endpoints.txt,$$scratch/slack.tsv) \
	  > $$scratch/log 2>&1 || status=$$?; \
	grep '^endpoint slack' $$scratch/log; \
	if test $$status != 0 && test ! -e $$scratch/slack.tsv \
	   && grep -q "no pin $(ECO_SLACK_MISSING) in $(ECO_DIR)/6_eco.def" $$scratch/log; then \
	  echo "expected failure seen (exit status $$status)"; \
	else \
	  echo "missing endpoint was not refused (exit status $$status)"; exit 1; \
	fi
