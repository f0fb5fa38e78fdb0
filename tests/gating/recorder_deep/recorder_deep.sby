# ------------------------------------------------------------------
# recorder_deep.sby   Deep log return bank and gated equivalence
# ------------------------------------------------------------------

[tasks]
banks            bank_proof
banks_bad        bank_proof
miter            miter_proof enable_reference
miter_bad        miter_proof enable_reference
every_edge       miter_proof edge_reference
every_edge_bad   miter_proof edge_reference

[options]
bank_proof: mode prove
bank_proof: depth 4
banks_bad: expect fail
miter: mode prove
miter: depth 8
every_edge: mode prove
every_edge: depth 8
# The bad miters are searched from reset, because a log return needs a
# context entry written to the log first.
miter_bad: mode bmc
miter_bad: depth 30
every_edge_bad: mode bmc
every_edge_bad: depth 30
miter_bad: expect fail
every_edge_bad: expect fail
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
bank_proof: read_slang --top recorder_deep_banks -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_recorder.sv clock_gate_model.sv recorder_deep_banks.sv
bank_proof: prep -top recorder_deep_banks
banks: script return_bank.ys
enable_reference: read_slang --top recorder_deep_miter -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_recorder_reference.sv olr_recorder.sv clock_gate_model.sv recorder_deep_miter.sv
edge_reference: read_slang --top recorder_deep_miter -G RETURN_EVERY_EDGE=1 -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_recorder_reference.sv olr_recorder.sv clock_gate_model.sv recorder_deep_miter.sv
miter_proof: prep -top recorder_deep_miter

[files]
olr_pkg.sv
clock_gate_model.sv
formal_clock.v
bank_proof: recorder_deep_banks.sv
banks: gated/olr_recorder.sv
banks: return_bank.ys
banks_bad: olr_recorder.sv bad/olr_recorder_moved.sv
miter_proof: recorder_deep_miter.sv
enable_reference: olr_recorder_reference.sv reference/olr_recorder_enable.sv
edge_reference: olr_recorder_reference.sv reference/olr_recorder_every_edge.sv
miter: gated/olr_recorder.sv
miter_bad: olr_recorder.sv bad/olr_recorder_narrow.sv
every_edge: gated/olr_recorder.sv
every_edge_bad: olr_recorder.sv bad/olr_recorder_late.sv
