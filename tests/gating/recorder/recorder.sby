# ------------------------------------------------------------------
# recorder.sby   Recorder bank holds and gated equivalence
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
# drained word, which lies past the induction depth.
miter_bad: mode bmc
miter_bad: depth 30
miter_proof: multiclock on
banks_bad: expect fail
miter_bad: expect fail
timeout 900

[engines]
smtbmc yices

[script]
bank_proof: read_slang --top olr_recorder olr_pkg.sv olr_recorder.sv recorder_banks.sv
bank_proof: prep -top olr_recorder
miter_proof: read_verilog -formal formal_clock.v
miter_proof: read_slang --top recorder_miter olr_pkg.sv olr_recorder_reference.sv olr_recorder.sv clock_gate_model.sv recorder_miter.sv
miter_proof: prep -top recorder_miter

[files]
olr_pkg.sv
bank_proof: release/olr_recorder.sv
banks: recorder_banks.sv
banks_bad: recorder_banks.sv bad/recorder_banks.sv
miter_proof: olr_recorder_reference.sv
miter_proof: clock_gate_model.sv
miter_proof: formal_clock.v
miter_proof: recorder_miter.sv
miter: gated/olr_recorder.sv
miter_bad: olr_recorder.sv bad/olr_recorder.sv
