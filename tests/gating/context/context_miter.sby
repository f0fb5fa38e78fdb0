# ============================================================================
# context_miter.sby
# Gated context against release 1.1, every output
# ============================================================================

[tasks]
equal
bad

[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang olr_pkg.sv olr_context_release.sv olr_context.sv olr_clock_gate.sv clock_gate_model.sv context_miter.sv --top context_miter
setundef -zero
prep -top context_miter
flatten
select -assert-min 1 t:$check r:FLAVOR=assert %i

[files]
olr_pkg.sv
olr_context_release.sv
equal: olr_context.sv
bad:   olr_context.sv bad/olr_context.sv
olr_clock_gate.sv
clock_gate_model.sv
context_miter.sv
