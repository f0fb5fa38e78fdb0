# ------------------------------------------------------------------
# Makefile   Proofs that surviving mutants change no output
# ------------------------------------------------------------------

ROOT  ?= $(abspath ../..)
BUILD ?= $(ROOT)/build/proofs
RTL   := $(ROOT)/rtl
HERE  := $(abspath .)

.PHONY: all frontend-integ3 frontend-warm-fails

all: frontend-integ3 frontend-warm-fails

# ------------------------------------------------------------------
# Front end copies
# ------------------------------------------------------------------

# The first match of each pattern is the line in the reset branch
$(BUILD)/frontend/frontend_integ3.sv: $(RTL)/olr_frontend.sv
	mkdir -p $(@D)
	awk '!done && /integ3_i <= .0;/ { done = 1; next } { print }' $< \
	  | sed 's/^module olr_frontend/module olr_frontend_changed/' > $@

$(BUILD)/frontend/frontend_warm.sv: $(RTL)/olr_frontend.sv
	mkdir -p $(@D)
	awk '!done && /warm_count *<= 2.d0;/ { done = 1; next } { print }' $< \
	  | sed 's/^module olr_frontend/module olr_frontend_changed/' > $@

$(BUILD)/frontend/inputs: $(RTL)/olr_pkg.sv $(RTL)/olr_frontend.sv frontend_miter.sv frontend.sby
	mkdir -p $(@D)
	cp $^ $(@D)
	touch $@

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------

# integ3_i without reset: every output equal, for any reset sequence
frontend-integ3: $(BUILD)/frontend/inputs $(BUILD)/frontend/frontend_integ3.sv
	cd $(BUILD)/frontend && sby -f frontend.sby integ3

# Bad input: warm_count without reset must give a counterexample
frontend-warm-fails: $(BUILD)/frontend/inputs $(BUILD)/frontend/frontend_warm.sv
	cd $(BUILD)/frontend && sby -f frontend.sby warm
