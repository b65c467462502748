module ime_sched_if (
  input  logic         clk,
  input  logic         rst_n,

  output logic         sched_req_valid,
  input  logic         sched_req_ready,
  output logic         sched_req_write,
  output logic [33:0]  sched_req_addr,
  output logic [127:0] sched_req_data,
  output logic [15:0]  sched_req_mask,
  input  logic         sched_rsp_valid,
  output logic         sched_rsp_ready,
  input  logic [127:0] sched_rsp_data,

  input  logic         req_valid,
  output logic         req_room,
  output logic         req_room_two,
  output logic         req_empty,
  input  logic         req_write,
  input  logic [33:0]  req_addr,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_mask,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data
);

  // request
  logic req_skid_valid;

  assign sched_req_valid = req_skid_valid && rst_n;
  assign req_empty = !req_skid_valid;

  ime_port_buf #(
    .WIDTH (179)
  ) u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_valid),
    .in_data   ({req_write, req_addr, req_data, req_mask}),
    .room      (req_room),
    .room_two  (req_room_two),
    .room_next     (),
    .room_two_next (),
    .out_valid (req_skid_valid),
    .out_ready (sched_req_ready),
    .out_data  ({sched_req_write, sched_req_addr, sched_req_data, sched_req_mask})
  );

  // response
  logic rsp_skid_ready;

  assign sched_rsp_ready = rsp_skid_ready && rst_n;

  ime_skid #(
    .WIDTH (128)
  ) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sched_rsp_valid),
    .in_ready  (rsp_skid_ready),
    .in_data   (sched_rsp_data),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data)
  );

endmodule
