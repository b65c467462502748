rtl/ime_pkg.sv
rtl/ime_sync.sv
rtl/ime_reset_sync.sv
rtl/ime_top_scan_clear.sv
rtl/ime_csr_if.sv
rtl/ime_regs.sv
rtl/ime_spine_station.sv
rtl/ime_spine.sv
rtl/ime_mbist.sv
rtl/ime_tap.sv
tests/unit/ime_top_units_tb.sv
