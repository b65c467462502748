models/ime_fault_pkg.sv
models/fakeram_256x128.sv
models/fakeram7_64x28.sv
models/fakeregfile_128x64.sv
rtl/ime_sram_1p.sv
rtl/ime_sram_2p.sv
rtl/ime_stage.sv
tests/unit/ime_memory_tb.sv
