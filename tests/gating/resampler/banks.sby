[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS DEFINES olr_pkg.sv olr_resampler.sv resampler_banks.sv --top olr_resampler
prep -top olr_resampler
# Reads past the last lander are taken as zero, the same in every cycle.
techmap t:$shiftx t:$bmux
setundef -zero
opt_clean

[files]
olr_pkg.sv
olr_resampler.sv
resampler_banks.sv
