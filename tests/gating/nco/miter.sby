[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS olr_pkg.sv clock_gate_model.sv olr_nco.sv olr_nco_release.sv nco_miter.sv --top nco_miter
prep -top nco_miter
flatten
# Reads past the last lander are taken as zero, the same in every cycle.
techmap t:$shiftx t:$bmux
setundef -zero
opt_clean

[files]
olr_pkg.sv
clock_gate_model.sv
olr_nco.sv
olr_nco_release.sv
nco_miter.sv
