[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS DEFINES olr_pkg.sv olr_nco.sv nco_banks.sv --top olr_nco
prep -top olr_nco
# Reads past the last lander are taken as zero, the same in every cycle.
techmap t:$shiftx t:$bmux
setundef -zero
opt_clean

[files]
olr_pkg.sv
olr_nco.sv
nco_banks.sv
