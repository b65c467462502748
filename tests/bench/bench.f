tests/bench/ime_tb_aes_pkg.sv
tests/bench/ime_tb_hsiao_pkg.sv
tests/bench/ime_tb_state_pkg.sv
tests/bench/ime_tb_runs_pkg.sv
tests/bench/ime_tb_host.sv
tests/bench/ime_tb_sched.sv
tests/bench/ime_tb_csr.sv
tests/bench/ime_tb_tap.sv
tests/bench/ime_tb.sv
