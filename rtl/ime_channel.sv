module ime_channel
  import ime_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHAN_W-1:0]   chan_id,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,

  input  logic                host_req_valid,
  output logic                host_req_ready,
  input  logic                host_req_write,
  input  logic [ADDR_W-1:0]   host_req_addr,
  input  logic [DATA_W-1:0]   host_req_data,
  input  logic [MASK_W-1:0]   host_req_mask,
  output logic                host_rsp_valid,
  input  logic                host_rsp_ready,
  output logic [DATA_W-1:0]   host_rsp_data,
  output logic                host_rsp_error,

  output logic                sched_req_valid,
  input  logic                sched_req_ready,
  output logic                sched_req_write,
  output logic [ADDR_W-1:0]   sched_req_addr,
  output logic [DATA_W-1:0]   sched_req_data,
  output logic [MASK_W-1:0]   sched_req_mask,
  input  logic                sched_rsp_valid,
  output logic                sched_rsp_ready,
  input  logic [DATA_W-1:0]   sched_rsp_data,

  input  logic                bc_valid,
  input  logic [1:0]          bc_kind,
  input  logic [4:0]          bc_addr,
  input  logic [31:0]         bc_data,

  output logic                evt_valid,
  input  logic                evt_ready,
  output logic [1:0]          evt_kind,
  output logic [31:0]         evt_data,

  output logic                key_pending,
  output logic                flush_done,
  output logic                bist_quiesced,
  output logic [3:0]          bist_fail
);

endmodule
