module ime_port_buf #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             room,
  output logic             room_two,
  output logic             room_next,
  output logic             room_two_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the oldest of three entries drives the port through a one-hot multiplexer, and room and room_two are
  // registered, so the port's ready reaches only the pointers and counts and the sender grants from its own state
  logic [WIDTH-1:0] store [3];
  logic [2:0]       write_select;
  logic [2:0]       read_select;
  logic [1:0]       held;
  logic [1:0]       held_kept;
  logic             pop;

  // counts after this cycle are formed before the port's ready, which only picks between them
  assign pop = out_valid && out_ready;
  assign held_kept = held + 2'(in_valid);
  assign room_next = pop || held_kept != 2'd3;
  assign room_two_next = pop ? held_kept != 2'd3 : held_kept <= 2'd1;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (!rst_n) begin
        store[entry] <= '0;
      end else if (in_valid && write_select[entry]) begin
        store[entry] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 3'b001;
      read_select <= 3'b001;
      held <= '0;
      out_valid <= 1'b0;
      room <= 1'b1;
      room_two <= 1'b1;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
      if (pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
      held <= pop ? held_kept - 2'd1 : held_kept;
      out_valid <= pop ? held_kept >= 2'd2 : held_kept != 2'd0;
      room <= room_next;
      room_two <= room_two_next;
    end
  end

  always_comb begin
    out_data = '0;
    for (int entry = 0; entry < 3; entry++) begin
      out_data = out_data | (store[entry] & {WIDTH{read_select[entry]}});
    end
  end

endmodule
