# ------------------------------------------------------------------
# estimator.sby   Estimator bank holds and gated equivalence
# ------------------------------------------------------------------

[tasks]
banks         bank_proof
banks_bad     bank_proof
miter         miter_proof
miter_bad     miter_proof

[options]
bank_proof: mode prove
bank_proof: depth 2
miter: mode prove
miter: depth 8
# The bad miter is searched from reset, because its first mismatch needs a
# peak and a done, which lie past the induction depth.
miter_bad: mode bmc
miter_bad: depth 30
miter_proof: multiclock on
banks_bad: expect fail
miter_bad: expect fail
timeout 900

[engines]
smtbmc yices

# The release 1.1 checks are left out, because they assume the transform's
# own order of bin writes and done.
[script]
bank_proof: read_slang --top olr_estimator olr_pkg.sv olr_estimator.sv estimator_banks.sv
bank_proof: prep -top olr_estimator
miter_proof: read_verilog -formal formal_clock.v
miter_proof: read_slang --top estimator_miter olr_pkg.sv olr_estimator_reference.sv olr_estimator.sv clock_gate_model.sv estimator_miter.sv
miter_proof: prep -top estimator_miter

[files]
olr_pkg.sv
bank_proof: release/olr_estimator.sv
banks: estimator_banks.sv
banks_bad: estimator_banks.sv bad/estimator_banks.sv
miter_proof: olr_estimator_reference.sv
miter_proof: clock_gate_model.sv
miter_proof: formal_clock.v
miter_proof: estimator_miter.sv
miter: gated/olr_estimator.sv
miter_bad: olr_estimator.sv bad/olr_estimator.sv
