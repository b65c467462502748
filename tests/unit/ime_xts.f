rtl/ime_pkg.sv
rtl/ime_sbox.sv
rtl/ime_aes_round.sv
rtl/ime_xts.sv
tests/unit/ime_xts_tb_vectors.sv
tests/unit/ime_xts_tb.sv
