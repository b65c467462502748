rtl/ime_pkg.sv
rtl/ime_sync.sv
rtl/ime_mbist.sv
rtl/ime_tap.sv
tests/unit/ime_mbist_tap_tb.sv
