module ime_host_if (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [33:0]  host_req_addr,
  input  logic [127:0] host_req_data,
  input  logic [15:0]  host_req_mask,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [127:0] host_rsp_data,
  output logic         host_rsp_error,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [33:0]  req_addr,
  output logic [127:0] req_data,
  output logic [15:0]  req_mask,
  input  logic         rsp_valid,
  output logic         rsp_room,
  output logic         rsp_room_two,
  input  logic [127:0] rsp_data,
  input  logic         rsp_error
);

  // request
  // every accepted beat lands in a register with no enable, and ready counts it as already held
  logic         landed;
  logic [178:0] landed_data;
  logic         accept;
  logic         ready;
  logic         req_room_next;
  logic         req_room_two_next;

  assign host_req_ready = ready && rst_n;
  assign accept = host_req_valid && host_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
      landed_data <= '0;
      ready <= 1'b1;
    end else begin
      landed <= accept;
      landed_data <= {host_req_write, host_req_addr, host_req_data, host_req_mask};
      ready <= accept ? req_room_two_next : req_room_next;
    end
  end

  ime_port_buf #(
    .WIDTH (179)
  ) u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (landed),
    .in_data   (landed_data),
    .room      (),
    .room_two  (),
    .room_next     (req_room_next),
    .room_two_next (req_room_two_next),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  ({req_write, req_addr, req_data, req_mask})
  );

  // response
  logic rsp_skid_valid;

  assign host_rsp_valid = rsp_skid_valid && rst_n;

  ime_port_buf #(
    .WIDTH (129)
  ) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rsp_valid),
    .in_data   ({rsp_error, rsp_data}),
    .room      (rsp_room),
    .room_two  (rsp_room_two),
    .room_next     (),
    .room_two_next (),
    .out_valid (rsp_skid_valid),
    .out_ready (host_rsp_ready),
    .out_data  ({host_rsp_error, host_rsp_data})
  );

endmodule
