# ==============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation, equivalence
# ==============================================================================

SYNTH       = gatesyn
LAYOUT      = laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,netlist,stages,reports,sources). A variant's build reads
# its RTL_DEFINES (NAME=VALUE words) and its own flow SDC through a script
# of its own.
SYNTH_SCRIPT = $(if $(VARIANT),tools/synth_variant.tcl,tools/synth.tcl)
synthesize   = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# $(call reference,output,sources): word-level reference for the equivalence check
reference = $(SYNTH) ref --top $(DESIGN) --lib $(SLOW_CELL_LIB) $(foreach l,$(SRAM_SLOW_LIBS),--lib $(l)) \
            $(foreach d,$(RTL_DEFINES),-D $(d)) --remove-port scan_out --threads $(THREADS) -o $(1) $(2)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call layout,script,log)
layout = $(LAYOUT) -exit -no_splash -no_init -threads $(THREADS) -log $(2) $(1)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call equivalence,job): the job file names its report and log
equivalence = $(EQUIVALENCE) --config $(1)

# ------------------------------------------------------------------------------
# Log checks
# ------------------------------------------------------------------------------

# $(call check_log,log): a constraint that matches nothing fails the stage
check_log = ! grep -E '^(\[)?(Warning|WARNING|Error|ERROR).*(not found|matches nothing)' $(1)
