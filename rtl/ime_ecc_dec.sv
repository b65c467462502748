module ime_ecc_dec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_check,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [1:0]   out_corrected,
  output logic [1:0]   out_uncorrectable,
  output logic [15:0]  out_syndrome
);

  // same column rule as the encoder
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

  localparam logic [63:0][7:0] COLUMNS = column_table();

  // syndrome stage
  logic [15:0]  recomputed;
  logic         syndrome_valid;
  logic [127:0] syndrome_data;
  logic [15:0]  syndrome;

  ime_ecc_enc u_enc (
    .data  (in_data),
    .check (recomputed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      syndrome_data <= '0;
      syndrome <= '0;
    end else begin
      syndrome_valid <= in_valid;
      syndrome_data <= in_data;
      syndrome <= recomputed ^ in_check;
    end
  end

  // correction stage
  logic [127:0] flip;
  logic [1:0]   data_hit;
  logic [1:0]   check_hit;
  logic [1:0]   nonzero;

  for (genvar word = 0; word < 2; word++) begin : g_word
    logic [7:0] word_syndrome;
    assign word_syndrome = syndrome[8*word +: 8];

    for (genvar index = 0; index < 64; index++) begin : g_bit
      assign flip[64*word+index] = word_syndrome == COLUMNS[index];
    end

    assign data_hit[word] = |flip[64*word +: 64];
    assign nonzero[word] = |word_syndrome;
    assign check_hit[word] = nonzero[word] && ((word_syndrome & (word_syndrome - 8'd1)) == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_corrected <= '0;
      out_uncorrectable <= '0;
      out_syndrome <= '0;
    end else begin
      out_valid <= syndrome_valid;
      out_data <= syndrome_data ^ flip;
      out_corrected <= data_hit | check_hit;
      out_uncorrectable <= nonzero & ~data_hit & ~check_hit;
      out_syndrome <= syndrome;
    end
  end

endmodule
