rtl/ime_skid.sv
tests/unit/ime_skid_tb.sv
