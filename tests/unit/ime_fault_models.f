models/ime_fault_pkg.sv
models/fakeram_256x128.sv
models/fakeram7_64x28.sv
models/fakeregfile_128x64.sv
tests/unit/ime_fault_models_tb.sv
