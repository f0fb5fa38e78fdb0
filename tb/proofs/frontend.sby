# ------------------------------------------------------------------
# frontend.sby   Front end equal to a copy with one reset removed
# ------------------------------------------------------------------

[tasks]
integ3
warm

[options]
mode prove
integ3: depth 4
integ3: expect pass
warm: expect fail

[engines]
integ3: smtbmc yices
warm: smtbmc yices

[script]
integ3: read_slang --top frontend_miter -D INTEG3_LEMMAS olr_pkg.sv olr_frontend.sv olr_frontend_changed.sv frontend_miter.sv
warm: read_slang --top frontend_miter olr_pkg.sv olr_frontend.sv olr_frontend_changed.sv frontend_miter.sv
prep -top frontend_miter

[files]
olr_pkg.sv
olr_frontend.sv
frontend_miter.sv
integ3: olr_frontend_changed.sv frontend_integ3.sv
warm: olr_frontend_changed.sv frontend_warm.sv
