package ime_tb_aes_pkg;

  typedef logic [127:0] round_keys_t [11];

  // byte n of a block or key is bits [8n+7:8n]

  logic [7:0] sbox [256];
  logic [7:0] inverse_sbox [256];

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = xtime(shifted);
    end
    return product;
  endfunction

  // inverse as value^254, zero maps to zero
  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] result;
    logic [7:0] power;
    result = 8'h01;
    power = value;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      power = gf_multiply(power, power);
      result = gf_multiply(result, power);
    end
    return result;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic void build_tables();
    logic [7:0] inverse;
    for (int value = 0; value < 256; value++) begin
      inverse = gf_inverse(value[7:0]);
      sbox[value] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2) ^ rotate_left(inverse, 3)
                    ^ rotate_left(inverse, 4) ^ 8'h63;
    end
    for (int value = 0; value < 256; value++) begin
      inverse_sbox[sbox[value]] = value[7:0];
    end
  endfunction

  function automatic void expand_key(input logic [127:0] key, output round_keys_t round_key);
    logic [31:0] word [44];
    logic [31:0] temp;
    logic [7:0] round_constant;
    round_constant = 8'h01;
    for (int i = 0; i < 4; i++) begin
      word[i] = key[32*i +: 32];
    end
    for (int i = 4; i < 44; i++) begin
      temp = word[i-1];
      if (i % 4 == 0) begin
        temp = {temp[7:0], temp[31:8]};
        for (int b = 0; b < 4; b++) begin
          temp[8*b +: 8] = sbox[temp[8*b +: 8]];
        end
        temp[7:0] = temp[7:0] ^ round_constant;
        round_constant = xtime(round_constant);
      end
      word[i] = word[i-4] ^ temp;
    end
    for (int r = 0; r < 11; r++) begin
      round_key[r] = {word[4*r+3], word[4*r+2], word[4*r+1], word[4*r]};
    end
  endfunction

  function automatic logic [127:0] sub_bytes(input logic [127:0] state, input bit inverse);
    logic [127:0] result;
    for (int n = 0; n < 16; n++) begin
      result[8*n +: 8] = inverse ? inverse_sbox[state[8*n +: 8]] : sbox[state[8*n +: 8]];
    end
    return result;
  endfunction

  // state byte (row r, column c) is byte r + 4c
  function automatic logic [127:0] shift_rows(input logic [127:0] state, input bit inverse);
    logic [127:0] result;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (inverse) begin
          result[8*(r + 4*((c + r) % 4)) +: 8] = state[8*(r + 4*c) +: 8];
        end else begin
          result[8*(r + 4*c) +: 8] = state[8*(r + 4*((c + r) % 4)) +: 8];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state, input bit inverse);
    logic [127:0] result;
    logic [7:0] a [4];
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        a[r] = state[8*(r + 4*c) +: 8];
      end
      for (int r = 0; r < 4; r++) begin
        if (inverse) begin
          result[8*(r + 4*c) +: 8] = gf_multiply(a[r], 8'h0e) ^ gf_multiply(a[(r+1)%4], 8'h0b)
                                     ^ gf_multiply(a[(r+2)%4], 8'h0d) ^ gf_multiply(a[(r+3)%4], 8'h09);
        end else begin
          result[8*(r + 4*c) +: 8] = xtime(a[r]) ^ xtime(a[(r+1)%4]) ^ a[(r+1)%4]
                                     ^ a[(r+2)%4] ^ a[(r+3)%4];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] multiply_alpha(input logic [127:0] tweak);
    logic [127:0] result;
    result = tweak << 1;
    if (tweak[127]) begin
      result[7:0] = result[7:0] ^ 8'h87;
    end
    return result;
  endfunction

  // published vectors are written first byte first
  function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int n = 0; n < 16; n++) begin
      result[8*n +: 8] = value[8*(15-n) +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] cipher(input logic [127:0] key, input logic [127:0] block, input bit decrypt);
    round_keys_t round_key;
    logic [127:0] state;
    expand_key(key, round_key);
    if (decrypt) begin
      state = block ^ round_key[10];
      for (int r = 9; r > 0; r--) begin
        state = sub_bytes(shift_rows(state, 1'b1), 1'b1) ^ round_key[r];
        state = mix_columns(state, 1'b1);
      end
      return sub_bytes(shift_rows(state, 1'b1), 1'b1) ^ round_key[0];
    end
    state = block ^ round_key[0];
    for (int r = 1; r < 10; r++) begin
      state = mix_columns(shift_rows(sub_bytes(state, 1'b0), 1'b0), 1'b0) ^ round_key[r];
    end
    return shift_rows(sub_bytes(state, 1'b0), 1'b0) ^ round_key[10];
  endfunction

  class aes_model;

    static function logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] plain);
      return cipher(key, plain, 1'b0);
    endfunction

    static function logic [127:0] aes_decrypt(input logic [127:0] key, input logic [127:0] cipher_block);
      return cipher(key, cipher_block, 1'b1);
    endfunction

    static function logic [127:0] xts_block(input logic [127:0] data_key, input logic [127:0] tweak_key,
                                            input logic [127:0] sequence_number, input int index,
                                            input logic [127:0] block, input bit decrypt);
      logic [127:0] tweak;
      tweak = cipher(tweak_key, sequence_number, 1'b0);
      for (int j = 0; j < index; j++) begin
        tweak = multiply_alpha(tweak);
      end
      if (decrypt) begin
        return cipher(data_key, block ^ tweak, 1'b1) ^ tweak;
      end
      return cipher(data_key, block ^ tweak, 1'b0) ^ tweak;
    endfunction

    static function logic [127:0] line_sequence(input int channel, input logic [27:0] line);
      return {97'd0, channel[2:0], line};
    endfunction

    static function logic [511:0] xts_line(input logic [127:0] data_key, input logic [127:0] tweak_key,
                                           input logic [127:0] sequence_number, input logic [511:0] data,
                                           input bit decrypt);
      logic [127:0] tweak;
      logic [511:0] result;
      tweak = cipher(tweak_key, sequence_number, 1'b0);
      for (int j = 0; j < 4; j++) begin
        if (decrypt) begin
          result[128*j +: 128] = cipher(data_key, data[128*j +: 128] ^ tweak, 1'b1) ^ tweak;
        end else begin
          result[128*j +: 128] = cipher(data_key, data[128*j +: 128] ^ tweak, 1'b0) ^ tweak;
        end
        tweak = multiply_alpha(tweak);
      end
      return result;
    endfunction

    // FIPS-197 Appendix C.1 and IEEE Std 1619-2007 Annex B (XTS-AES-128 vectors 1 and 2)
    static function int self_test();
      int failures;
      logic [127:0] key;
      logic [127:0] plain;
      logic [127:0] expected;
      logic [511:0] line_plain;
      logic [511:0] line_cipher;
      build_tables();
      failures = 0;

      key = reverse_bytes(128'h000102030405060708090a0b0c0d0e0f);
      plain = reverse_bytes(128'h00112233445566778899aabbccddeeff);
      expected = reverse_bytes(128'h69c4e0d86a7b0430d8cdb78070b4c55a);
      if (aes_encrypt(key, plain) !== expected) begin
        failures++;
      end
      if (aes_decrypt(key, expected) !== plain) begin
        failures++;
      end

      line_plain = '0;
      line_cipher = xts_line(128'd0, 128'd0, 128'd0, line_plain, 1'b0);
      if (line_cipher[127:0] !== reverse_bytes(128'h917cf69ebd68b2ec9b9fe9a3eadda692)) begin
        failures++;
      end
      if (line_cipher[255:128] !== reverse_bytes(128'hcd43d2f59598ed858c02c2652fbf922e)) begin
        failures++;
      end

      line_plain = {64{8'h44}};
      line_cipher = xts_line({16{8'h11}}, {16{8'h22}}, 128'h33_3333_3333, line_plain, 1'b0);
      if (line_cipher[127:0] !== reverse_bytes(128'hc454185e6a16936e39334038acef838b)) begin
        failures++;
      end
      if (line_cipher[255:128] !== reverse_bytes(128'hfb186fff7480adc4289382ecd6d394f0)) begin
        failures++;
      end
      if (xts_line({16{8'h11}}, {16{8'h22}}, 128'h33_3333_3333, line_cipher, 1'b1) !== line_plain) begin
        failures++;
      end
      if (xts_block({16{8'h11}}, {16{8'h22}}, 128'h33_3333_3333, 1, line_cipher[255:128], 1'b1) !== line_plain[255:128]) begin
        failures++;
      end
      return failures;
    endfunction

  endclass

endpackage
