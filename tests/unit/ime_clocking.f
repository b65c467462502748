models/ICGx1_ASAP7_75t_R.sv
rtl/ime_sync.sv
rtl/ime_reset_sync.sv
rtl/ime_clock_gate.sv
tests/unit/ime_clocking_tb.sv
