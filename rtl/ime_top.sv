module ime_top
  import ime_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         tck,
  input  logic                         tap_trst_n,
  input  logic                         tap_tms,
  input  logic                         tap_tdi,
  output logic                         tap_tdo,

  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [15:0]                  scan_in,
  output logic [15:0]                  scan_out,

  input  logic                         csr_req,
  input  logic                         csr_write,
  input  logic [11:0]                  csr_addr,
  input  logic [31:0]                  csr_wdata,
  output logic                         csr_ack,
  output logic [31:0]                  csr_rdata,
  output logic                         csr_error,

  input  logic [CHANNELS-1:0]          host_req_valid,
  output logic [CHANNELS-1:0]          host_req_ready,
  input  logic [CHANNELS-1:0]          host_req_write,
  input  logic [CHANNELS*ADDR_W-1:0]   host_req_addr,
  input  logic [CHANNELS*DATA_W-1:0]   host_req_data,
  input  logic [CHANNELS*MASK_W-1:0]   host_req_mask,
  output logic [CHANNELS-1:0]          host_rsp_valid,
  input  logic [CHANNELS-1:0]          host_rsp_ready,
  output logic [CHANNELS*DATA_W-1:0]   host_rsp_data,
  output logic [CHANNELS-1:0]          host_rsp_error,

  output logic [CHANNELS-1:0]          sched_req_valid,
  input  logic [CHANNELS-1:0]          sched_req_ready,
  output logic [CHANNELS-1:0]          sched_req_write,
  output logic [CHANNELS*ADDR_W-1:0]   sched_req_addr,
  output logic [CHANNELS*DATA_W-1:0]   sched_req_data,
  output logic [CHANNELS*MASK_W-1:0]   sched_req_mask,
  input  logic [CHANNELS-1:0]          sched_rsp_valid,
  output logic [CHANNELS-1:0]          sched_rsp_ready,
  input  logic [CHANNELS*DATA_W-1:0]   sched_rsp_data
);

endmodule
