module ime_aes_round (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         in_valid,
  input  logic [127:0] in_state,
  input  logic [127:0] in_key,
  input  logic [3:0]   in_count,
  input  logic [15:0]  in_decrypt,
  input  logic [1:0]   in_kind,
  input  logic [3:0]   in_tag,

  output logic         sub_valid,
  output logic [3:0]   sub_count,

  output logic         out_valid,
  output logic [127:0] out_state,
  output logic [127:0] out_key,
  output logic [3:0]   out_count,
  output logic [15:0]  out_decrypt,
  output logic [1:0]   out_kind,
  output logic [3:0]   out_tag
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a [4];
    logic [31:0] result;
    for (int r = 0; r < 4; r++) begin
      a[r] = column[8*r +: 8];
    end
    for (int r = 0; r < 4; r++) begin
      result[8*r +: 8] = xtime(a[r] ^ a[(r + 1) % 4]) ^ a[(r + 1) % 4] ^ a[(r + 2) % 4] ^ a[(r + 3) % 4];
    end
    return result;
  endfunction

  // InvMixColumns is MixColumns after multiplying by {04}x^2 + {05}
  function automatic logic [31:0] pre_inverse(input logic [31:0] column);
    logic [7:0] even;
    logic [7:0] odd;
    even = xtime(xtime(column[7:0] ^ column[23:16]));
    odd = xtime(xtime(column[15:8] ^ column[31:24]));
    return column ^ {odd, even, odd, even};
  endfunction

  function automatic logic [7:0] rcon(input logic [3:0] step);
    logic [7:0] result;
    case (step)
      4'd1: result = 8'h01;
      4'd2: result = 8'h02;
      4'd3: result = 8'h04;
      4'd4: result = 8'h08;
      4'd5: result = 8'h10;
      4'd6: result = 8'h20;
      4'd7: result = 8'h40;
      4'd8: result = 8'h80;
      4'd9: result = 8'h1b;
      4'd10: result = 8'h36;
      default: result = 8'h00;
    endcase
    return result;
  endfunction

  // substitution stage
  logic [127:0] substituted;
  logic [31:0]  key_word;
  logic [31:0]  sub_word;

  for (genvar n = 0; n < 16; n++) begin : g_state_sbox
    ime_sbox sbox (
      .in_byte  (in_state[8*n +: 8]),
      .inverse  (in_decrypt[n]),
      .out_byte (substituted[8*n +: 8])
    );
  end

  // the inverse key step needs word 3 of the previous round key
  for (genvar n = 0; n < 4; n++) begin : g_key_word
    assign key_word[8*n +: 8] = in_decrypt[12 + n] ? in_key[96 + 8*n +: 8] ^ in_key[64 + 8*n +: 8] : in_key[96 + 8*n +: 8];
  end

  for (genvar n = 0; n < 4; n++) begin : g_key_sbox
    ime_sbox sbox (
      .in_byte  (key_word[8*((n + 1) % 4) +: 8]),
      .inverse  (1'b0),
      .out_byte (sub_word[8*n +: 8])
    );
  end

  logic [15:0]  sub_decrypt;
  logic [127:0] sub_state;
  logic [127:0] sub_key;
  logic [31:0]  sub_key_word;
  logic [1:0]   sub_kind;
  logic [3:0]   sub_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sub_state <= substituted;
    sub_key <= in_key;
    sub_key_word <= sub_word;
    sub_count <= in_count;
    sub_decrypt <= in_decrypt;
    sub_kind <= in_kind;
    sub_tag <= in_tag;
  end

  // key step
  logic [7:0]   round_constant;
  logic [31:0]  head;
  logic [127:0] forward_key;
  logic [127:0] inverse_key;
  logic [127:0] round_key;

  assign round_constant = sub_decrypt[0] ? rcon(4'd10 - sub_count) : rcon(sub_count + 4'd1);
  assign head = sub_key[31:0] ^ sub_key_word ^ {24'h0, round_constant};

  assign forward_key[31:0] = head;
  assign forward_key[63:32] = sub_key[63:32] ^ head;
  assign forward_key[95:64] = sub_key[95:64] ^ sub_key[63:32] ^ head;
  assign forward_key[127:96] = sub_key[127:96] ^ sub_key[95:64] ^ sub_key[63:32] ^ head;

  assign inverse_key[31:0] = head;
  assign inverse_key[63:32] = sub_key[63:32] ^ sub_key[31:0];
  assign inverse_key[95:64] = sub_key[95:64] ^ sub_key[63:32];
  assign inverse_key[127:96] = sub_key[127:96] ^ sub_key[95:64];

  for (genvar n = 0; n < 16; n++) begin : g_round_key
    assign round_key[8*n +: 8] = sub_decrypt[n] ? inverse_key[8*n +: 8] : forward_key[8*n +: 8];
  end

  // row shift and column mix
  logic         last_round;
  logic [127:0] shifted;
  logic [127:0] keyed;
  logic [127:0] premixed;
  logic [127:0] mixed;
  logic [127:0] unmixed;
  logic [127:0] next_state;

  assign last_round = sub_count == 4'd9;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        if (sub_decrypt[4*c + r]) begin
          shifted[8*(4*c + r) +: 8] = sub_state[8*(4*((c + 4 - r) % 4) + r) +: 8];
        end else begin
          shifted[8*(4*c + r) +: 8] = sub_state[8*(4*((c + r) % 4) + r) +: 8];
        end
      end
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_keyed
    assign keyed[8*n +: 8] = sub_decrypt[n] ? shifted[8*n +: 8] ^ round_key[8*n +: 8] : shifted[8*n +: 8];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      premixed[32*c +: 32] = sub_decrypt[4*c] ? pre_inverse(keyed[32*c +: 32]) : keyed[32*c +: 32];
      mixed[32*c +: 32] = mix_column(premixed[32*c +: 32]);
    end
  end

  assign unmixed = last_round ? keyed : mixed;
  for (genvar n = 0; n < 16; n++) begin : g_next_state
    assign next_state[8*n +: 8] = sub_decrypt[n] ? unmixed[8*n +: 8] : unmixed[8*n +: 8] ^ round_key[8*n +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sub_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_state <= next_state;
    out_key <= round_key;
    out_count <= sub_count + 4'd1;
    out_decrypt <= sub_decrypt;
    out_kind <= sub_kind;
    out_tag <= sub_tag;
  end

endmodule
