[options]
mode prove
depth 36

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS DEFINES olr_pkg.sv olr_decim32.sv decim32_banks.sv --top olr_decim32
prep -top olr_decim32
# Reads past the last lander are taken as zero, the same in every cycle.
techmap t:$shiftx t:$bmux
setundef -zero
opt_clean

[files]
olr_pkg.sv
olr_decim32.sv
decim32_banks.sv
