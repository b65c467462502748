rtl/ime_skid.sv
rtl/ime_port_buf.sv
rtl/ime_host_if.sv
rtl/ime_sched_if.sv
tests/unit/ime_link_tb.sv
