[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS olr_pkg.sv clock_gate_model.sv olr_decim32.sv olr_decim32_release.sv decim32_miter.sv --top decim32_miter
prep -top decim32_miter
flatten
# Reads past the last lander are taken as zero, the same in every cycle.
techmap t:$shiftx t:$bmux
setundef -zero
opt_clean

[files]
olr_pkg.sv
clock_gate_model.sv
olr_decim32.sv
olr_decim32_release.sv
decim32_miter.sv
