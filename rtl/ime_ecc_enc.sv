module ime_ecc_enc (
  input  logic [127:0] data,
  output logic [15:0]  check
);

  // hsiao columns, weight three then weight five
  function automatic logic [63:0][7:0] column_table();
    logic [63:0][7:0] table_out;
    int rank;
    int weight;
    table_out = '0;
    rank = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == 3 + 2 * pass) begin
          if (rank < 64) begin
            table_out[rank] = value[7:0];
          end
          rank++;
        end
      end
    end
    return table_out;
  endfunction

  function automatic logic [63:0] row_mask(input logic [63:0][7:0] columns, input logic [2:0] row);
    logic [63:0] mask;
    for (int index = 0; index < 64; index++) begin
      mask[index] = columns[index][row];
    end
    return mask;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = column_table();

  for (genvar word = 0; word < 2; word++) begin : g_word
    for (genvar row = 0; row < 8; row++) begin : g_row
      localparam logic [63:0] MASK = row_mask(COLUMNS, row);
      assign check[8*word+row] = ^(data[64*word +: 64] & MASK);
    end
  end

endmodule
