rtl/ime_pkg.sv
rtl/ime_bist_port.sv
tests/unit/ime_bist_port_tb.sv
