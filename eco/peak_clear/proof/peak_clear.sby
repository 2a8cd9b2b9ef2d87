[options]
mode prove
depth 3
timeout 600

[engines]
smtbmc

[script]
read_slang --top peak_clear_check slice_encoder_pkg.sv table_free.sv rate_control.sv peak_clear_check.sv
prep -top peak_clear_check
flatten
setundef -undriven -anyseq
opt -fast

[files]
slice_encoder_pkg.sv
table_free.sv
rate_control.sv
peak_clear_check.sv
