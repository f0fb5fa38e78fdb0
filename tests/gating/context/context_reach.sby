# ============================================================================
# context_reach.sby
# Bounded bank hold checks from reset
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
mode bmc
timeout 600

# Each depth is one more than the step at which the bad copy fails, with
# step 0 the reset cycle, so the release 1.1 bank is held to exactly that
# depth.
poly:        depth 51
epoch:       depth 60
shadow:      depth 49
sample:      depth 5
slot:        depth 8
window:      depth 4
update_slot: depth 7
pending:     depth 6
log:         depth 52
ring_data:   depth 40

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
