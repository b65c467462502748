rtl/ime_pkg.sv
models/ime_fault_pkg.sv
models/fakeram_256x128.sv
models/fakeram7_64x28.sv
models/fakeregfile_128x64.sv
rtl/ime_sram_1p.sv
rtl/ime_sram_2p.sv
rtl/ime_stage.sv
rtl/ime_reset_sync.sv
rtl/ime_skid.sv
rtl/ime_port_buf.sv
rtl/ime_host_if.sv
rtl/ime_sched_if.sv
rtl/ime_ecc_enc.sv
rtl/ime_ecc_dec.sv
rtl/ime_sbox.sv
rtl/ime_aes_round.sv
rtl/ime_xts.sv
rtl/ime_bist_port.sv
rtl/ime_fifo.sv
rtl/ime_scan_clear.sv
rtl/ime_cfg.sv
rtl/ime_ccache.sv
rtl/ime_seq.sv
rtl/ime_channel.sv
tests/unit/ime_channel_tb_vectors.sv
tests/unit/ime_channel_tb.sv
