module ime_port_buf #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             room,
  output logic             room_two,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // room and room_two are registered, so the sender grants from its own state
  // and the port's ready reaches only the output register and the counts
  logic [WIDTH-1:0] store [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       stored;
  logic             out_open;
  logic             out_load;
  logic [1:0]       held_next;

  assign out_open = !out_valid || out_ready;
  assign out_load = out_open && (stored != 2'd0 || in_valid);
  assign held_next = stored + 2'(in_valid) + 2'(out_valid && !out_ready);

  // every beat is written behind the output register, and passes straight on when nothing waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store[0] <= '0;
      store[1] <= '0;
    end else if (in_valid) begin
      store[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      stored <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      room <= 1'b1;
      room_two <= 1'b1;
    end else begin
      write_pointer <= write_pointer ^ in_valid;
      read_pointer <= read_pointer ^ out_load;
      stored <= stored + 2'(in_valid) - 2'(out_load);
      room <= held_next != 2'd3;
      room_two <= held_next <= 2'd1;
      if (out_open) begin
        out_valid <= stored != 2'd0 || in_valid;
      end
      if (out_load) begin
        out_data <= stored != 2'd0 ? store[read_pointer] : in_data;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> room);

endmodule
