module ime_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_open;

  assign in_fire = in_valid && in_ready;
  assign out_open = !out_valid || out_ready;

  // in_ready low means the skid entry is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b1;
      out_valid <= 1'b0;
      out_data <= '0;
      skid_data <= '0;
    end else if (!in_ready) begin
      if (out_ready) begin
        out_data <= skid_data;
        in_ready <= 1'b1;
      end
    end else if (out_open) begin
      out_valid <= in_fire;
      if (in_fire) begin
        out_data <= in_data;
      end
    end else if (in_fire) begin
      skid_data <= in_data;
      in_ready <= 1'b0;
    end
  end

endmodule
