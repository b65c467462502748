rtl/ime_ecc_enc.sv
rtl/ime_ecc_dec.sv
tests/unit/ime_ecc_tb.sv
