{
  "top": "ime_top",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/ime_aes_round.sv",
    "rtl/ime_bist_port.sv",
    "rtl/ime_ccache.sv",
    "rtl/ime_cfg.sv",
    "rtl/ime_channel.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_csr_if.sv",
    "rtl/ime_ecc_dec.sv",
    "rtl/ime_ecc_enc.sv",
    "rtl/ime_fifo.sv",
    "rtl/ime_host_if.sv",
    "rtl/ime_mbist.sv",
    "rtl/ime_port_buf.sv",
    "rtl/ime_regs.sv",
    "rtl/ime_reset_sync.sv",
    "rtl/ime_sbox.sv",
    "rtl/ime_scan_clear.sv",
    "rtl/ime_sched_if.sv",
    "rtl/ime_seq.sv",
    "rtl/ime_skid.sv",
    "rtl/ime_spine.sv",
    "rtl/ime_spine_station.sv",
    "rtl/ime_sram_1p.sv",
    "rtl/ime_sram_2p.sv",
    "rtl/ime_stage.sv",
    "rtl/ime_sync.sv",
    "rtl/ime_tap.sv",
    "rtl/ime_top.sv",
    "rtl/ime_top_scan_clear.sv",
    "rtl/ime_xts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ime_tb",
    "files": [
      "tests/bench/ime_tb_aes_pkg.sv",
      "tests/bench/ime_tb_hsiao_pkg.sv",
      "tests/bench/ime_tb_state_pkg.sv",
      "tests/bench/ime_tb_runs_pkg.sv",
      "tests/bench/ime_tb_host.sv",
      "tests/bench/ime_tb_sched.sv",
      "tests/bench/ime_tb_csr.sv",
      "tests/bench/ime_tb_tap.sv",
      "tests/bench/ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=throughput +latency=96",
      "+test=ordering",
      "+test=errors",
      "+test=keys",
      "+test=resets",
      "+test=registers",
      "+test=mbist",
      "+test=mbist +mbist_fault=gen_channel[5].u_channel.u_ccache.u_data +mbist_fault_bit=77 +mbist_fault_value=1 +mbist_couple=gen_channel[6].u_channel.u_stage.u_low +mbist_couple_bit=40 +mbist_couple_row=100 +mbist_fail_bit=22 +mbist_fail_also=28",
      "+test=mbist +mbist_fault=gen_channel[2].u_channel.u_ccache.u_tags +mbist_fault_bit=27 +mbist_fault_value=0 +mbist_couple=gen_channel[1].u_channel.u_ccache.u_data +mbist_couple_bit=10 +mbist_fail_bit=11 +mbist_fail_also=6",
      "+test=stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ime_model.py",
  "macros": [
    "ime_channel",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ime_top/config.mk",
    "sdc": [
      "constraints/ime_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mbist_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
