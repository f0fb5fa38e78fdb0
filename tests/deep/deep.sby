# ------------------------------------------------------------------
# deep.sby   Deep store wrapper and recorder slot proofs
# ------------------------------------------------------------------

[tasks]
wrapper            wrapper_proof
wrapper_cover      wrapper_proof
wrapper_gate       wrapper_proof
wrapper_early      wrapper_proof
recorder           recorder_proof
recorder_short     recorder_proof
recorder_wrap      seeded drain
recorder_release   seeded fill
cover_full         seeded fill
cover_release      seeded fill
cover_wrap         seeded drain

[options]
wrapper_proof: mode prove
wrapper_proof: depth 4
wrapper_cover: mode cover
wrapper_cover: depth 6
recorder: mode prove
recorder: depth 8
recorder_short: mode bmc
recorder_short: depth 20
recorder_wrap: mode bmc
recorder_release: mode bmc
cover_full: mode cover
cover_release: mode cover
cover_wrap: mode cover
seeded: depth 40
wrapper_gate: expect fail
wrapper_early: expect fail
recorder_short: expect fail
recorder_wrap: expect fail
recorder_release: expect fail
timeout 600

# Asynchronous resets are taken at clock edges (async2sync, the default)
[engines]
smtbmc yices

# A seeded task simulates its scripted start from reset and keeps the end
# state as the initial state of the search. The simulation stops one cycle
# before the script ends, so that no register takes an unknown input. The
# drain script reads each sample as it is written and ends about 20 cycles
# before the pointer wrap. The fill script holds rec_ready low past the full
# store (cycle 4,112) until samples are lost, then drains. It ends 20 cycles
# before the script fills the store, or 25 cycles before its release (cycle
# 5,325).
[script]
wrapper_proof: read_slang --top wrapper_harness olr_sram_1p.sv deep_macro_model.sv wrapper_harness.sv
wrapper_proof: prep -top wrapper_harness
recorder_proof: read_slang --top recorder_harness -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_sram_1p.sv olr_recorder.sv open_clock_gate.sv deep_macro_model.sv log_macro_model.sv recorder_harness.sv
recorder_proof: prep -top recorder_harness
recorder_wrap: read_slang --top recorder_seed -G SEED_CYCLES=4081 -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_sram_1p.sv olr_recorder.sv open_clock_gate.sv deep_macro_model.sv log_macro_model.sv recorder_harness.sv recorder_seed.sv
cover_wrap: read_slang --top recorder_seed -G SEED_CYCLES=4081 -G COVER=3 -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_sram_1p.sv olr_recorder.sv open_clock_gate.sv deep_macro_model.sv log_macro_model.sv recorder_harness.sv recorder_seed.sv
cover_full: read_slang --top recorder_seed -G SEED_CYCLES=4093 -G READY_FROM=4300 -G COVER=1 -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_sram_1p.sv olr_recorder.sv open_clock_gate.sv deep_macro_model.sv log_macro_model.sv recorder_harness.sv recorder_seed.sv
recorder_release: read_slang --top recorder_seed -G SEED_CYCLES=5301 -G READY_FROM=4300 -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_sram_1p.sv olr_recorder.sv open_clock_gate.sv deep_macro_model.sv log_macro_model.sv recorder_harness.sv recorder_seed.sv
cover_release: read_slang --top recorder_seed -G SEED_CYCLES=5301 -G READY_FROM=4300 -G COVER=2 -D OLR_STORE_WORDS=2048 olr_pkg.sv olr_sram_1p.sv olr_recorder.sv open_clock_gate.sv deep_macro_model.sv log_macro_model.sv recorder_harness.sv recorder_seed.sv
seeded: prep -top recorder_seed
seeded: async2sync
seeded: flatten
drain: sim -q -clock clk -n 4080 -w
cover_full: sim -q -clock clk -n 4092 -w
recorder_release: sim -q -clock clk -n 5300 -w
cover_release: sim -q -clock clk -n 5300 -w

[files]
wrapper_proof: deep_macro_model.sv
wrapper_proof: wrapper_harness.sv
wrapper: olr_sram_1p.sv
wrapper_cover: olr_sram_1p.sv
wrapper_gate: olr_sram_1p.sv bad/olr_sram_1p_gate.sv
wrapper_early: olr_sram_1p.sv bad/olr_sram_1p_early.sv
recorder_proof: olr_pkg.sv
recorder_proof: olr_sram_1p.sv
recorder_proof: open_clock_gate.sv
recorder_proof: deep_macro_model.sv
recorder_proof: log_macro_model.sv
recorder_proof: recorder_harness.sv
recorder: olr_recorder.sv
recorder_short: olr_recorder.sv bad/olr_recorder_short.sv
seeded: olr_pkg.sv
seeded: olr_sram_1p.sv
seeded: open_clock_gate.sv
seeded: deep_macro_model.sv
seeded: log_macro_model.sv
seeded: recorder_harness.sv
seeded: recorder_seed.sv
recorder_wrap: olr_recorder.sv bad/olr_recorder_wrap.sv
recorder_release: olr_recorder.sv bad/olr_recorder_release.sv
cover_full: olr_recorder.sv
cover_release: olr_recorder.sv
cover_wrap: olr_recorder.sv
