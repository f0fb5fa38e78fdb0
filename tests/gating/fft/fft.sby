# ------------------------------------------------------------------
# fft.sby   FFT bank holds and gated equivalence
# ------------------------------------------------------------------

[tasks]
banks         bank_proof
banks_bad     bank_proof
miter         miter_proof
miter_bad     miter_proof

[options]
bank_proof: mode prove
bank_proof: depth 8
miter: mode prove
miter: depth 16
miter_bad: mode bmc
miter_bad: depth 12
miter_proof: multiclock on
banks_bad: expect fail
miter_bad: expect fail
timeout 900

[engines]
smtbmc yices

# The twiddle table is mapped to logic, because a table read as a ROM is
# free state in the induction step and the two copies could hold different
# tables there.
[script]
bank_proof: read_slang --top olr_fft olr_pkg.sv olr_fft.sv fft_banks.sv
bank_proof: prep -top olr_fft
miter_proof: read_verilog -formal formal_clock.v
miter_proof: read_slang --top fft_miter olr_pkg.sv olr_fft_reference.sv olr_fft.sv clock_gate_model.sv fft_miter.sv
miter_proof: hierarchy -top fft_miter
miter_proof: memory_map
miter_proof: prep -top fft_miter

[files]
olr_pkg.sv
bank_proof: release/olr_fft.sv
banks: fft_banks.sv
banks_bad: fft_banks.sv bad/fft_banks.sv
miter_proof: olr_fft_reference.sv
miter_proof: clock_gate_model.sv
miter_proof: formal_clock.v
miter_proof: fft_miter.sv
miter: gated/olr_fft.sv
miter_bad: olr_fft.sv bad/olr_fft.sv
