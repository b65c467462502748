module ime_sbox (
  input  logic [7:0] in_byte,
  input  logic       inverse,
  output logic [7:0] out_byte
);

  // GF(2^4) modulo x^4 + x + 1, and GF((2^4)^2) modulo y^2 + y + {8}
  localparam logic [3:0] LAMBDA = 4'h8;

  // bit j of a mapped byte is the parity of the input under row j
  localparam logic [7:0] TO_COMPOSITE [8] = '{
    8'b10100001, 8'b00000100, 8'b11111100, 8'b00011000,
    8'b01110000, 8'b11010010, 8'b10101100, 8'b10100000
  };
  localparam logic [7:0] FROM_COMPOSITE [8] = '{
    8'b10000001, 8'b10110000, 8'b00000010, 8'b11000010,
    8'b11001010, 8'b01010100, 8'b10001110, 8'b11010100
  };

  // the affine maps are folded into the field maps, so each direction has its own pair of matrices
  localparam logic [7:0] INVERSE_TO_COMPOSITE [8] = '{
    8'b01100010, 8'b10010010, 8'b00010010, 8'b01101111,
    8'b11110111, 8'b01111000, 8'b01110001, 8'b11000110
  };
  localparam logic [7:0] INVERSE_OFFSET = 8'b01000111;
  localparam logic [7:0] FORWARD_FROM_COMPOSITE [8] = '{
    8'b01000101, 8'b00111111, 8'b01101001, 8'b00100101,
    8'b00111011, 8'b11101110, 8'b11010000, 8'b00000110
  };
  localparam logic [7:0] FORWARD_OFFSET = 8'h63;

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'h13 << (i - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf16_inv(input logic [3:0] a);
    logic [3:0] result;
    case (a)
      4'h0: result = 4'h0;
      4'h1: result = 4'h1;
      4'h2: result = 4'h9;
      4'h3: result = 4'he;
      4'h4: result = 4'hd;
      4'h5: result = 4'hb;
      4'h6: result = 4'h7;
      4'h7: result = 4'h6;
      4'h8: result = 4'hf;
      4'h9: result = 4'h2;
      4'ha: result = 4'hc;
      4'hb: result = 4'h5;
      4'hc: result = 4'ha;
      4'hd: result = 4'h4;
      4'he: result = 4'h3;
      default: result = 4'h8;
    endcase
    return result;
  endfunction

  logic [7:0] forward_in;
  logic [7:0] inverse_in;
  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inv;
  logic [7:0] composite_inv;
  logic [7:0] forward_out;
  logic [7:0] inverse_out;

  // into the composite field
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      forward_in[j] = ^(in_byte & TO_COMPOSITE[j]);
      inverse_in[j] = ^(in_byte & INVERSE_TO_COMPOSITE[j]) ^ INVERSE_OFFSET[j];
    end
  end

  assign composite = inverse ? inverse_in : forward_in;

  // composite inverse
  assign high = composite[7:4];
  assign low = composite[3:0];
  assign norm = gf16_mul(gf16_mul(high, high), LAMBDA) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
  assign norm_inv = gf16_inv(norm);
  assign composite_inv = {gf16_mul(high, norm_inv), gf16_mul(high ^ low, norm_inv)};

  // back to the AES field
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      inverse_out[j] = ^(composite_inv & FROM_COMPOSITE[j]);
      forward_out[j] = ^(composite_inv & FORWARD_FROM_COMPOSITE[j]) ^ FORWARD_OFFSET[j];
    end
  end

  assign out_byte = inverse ? inverse_out : forward_out;

endmodule
