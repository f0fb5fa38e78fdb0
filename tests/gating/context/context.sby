# ============================================================================
# context.sby
# Bank hold proofs on the release 1.1 context
# ============================================================================

[tasks]
poly            poly
epoch           epoch
shadow          shadow
sample          sample
slot            slot
window          window
update_slot     update_slot
pending         pending
log             log
ring_data       ring_data
poly_bad        poly         bad
epoch_bad       epoch        bad
shadow_bad      shadow       bad
sample_bad      sample       bad
slot_bad        slot         bad
window_bad      window       bad
update_slot_bad update_slot  bad
pending_bad     pending      bad
log_bad         log          bad
ring_data_bad   ring_data    bad

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --single-unit bank.svh olr_pkg.sv olr_context.sv context_hold.sv context_banks.sv --top olr_context
setundef -zero
prep -top olr_context
flatten
select -assert-min 1 t:$check r:FLAVOR=assert %i

[file bank.svh]
poly:        `define BANK_POLY
epoch:       `define BANK_EPOCH
shadow:      `define BANK_SHADOW
sample:      `define BANK_SAMPLE
slot:        `define BANK_SLOT
window:      `define BANK_WINDOW
update_slot: `define BANK_UPDATE_SLOT
pending:     `define BANK_PENDING
log:         `define BANK_LOG
ring_data:   `define BANK_RING_DATA
bad:         `define BAD

[files]
olr_pkg.sv
olr_context.sv
context_hold.sv
context_banks.sv
