module ime_ecc_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // encoder and decoder under test
  logic [127:0] enc_data;
  logic [15:0]  enc_check;
  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_check;
  logic         out_valid;
  logic [127:0] out_data;
  logic [1:0]   out_corrected;
  logic [1:0]   out_uncorrectable;
  logic [15:0]  out_syndrome;

  ime_ecc_enc u_enc (
    .data  (enc_data),
    .check (enc_check)
  );

  ime_ecc_dec u_dec (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_check          (in_check),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable),
    .out_syndrome      (out_syndrome)
  );

  // reference code: columns 0..63 data, 64..71 check
  logic [7:0] columns [72];

  function automatic int weight_of(input int value);
    int weight = 0;
    for (int position = 0; position < 8; position++) begin
      weight += (value >> position) & 1;
    end
    return weight;
  endfunction

  task automatic build_columns();
    int rank = 0;
    for (int value = 0; value < 256; value++) begin
      if (weight_of(value) == 3) begin
        columns[rank] = 8'(value);
        rank++;
      end
    end
    for (int value = 0; value < 256 && rank < 64; value++) begin
      if (weight_of(value) == 5) begin
        columns[rank] = 8'(value);
        rank++;
      end
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      columns[64+bit_index] = 8'(1 << bit_index);
    end
  endtask

  function automatic logic [7:0] reference_check(input logic [63:0] word);
    logic [7:0] check = '0;
    for (int index = 0; index < 64; index++) begin
      if (word[index]) begin
        check ^= columns[index];
      end
    end
    return check;
  endfunction

  // expected decode of one word: data, corrected, uncorrectable, syndrome
  function automatic logic [73:0] reference_decode(input logic [63:0] word, input logic [7:0] check);
    logic [7:0]  syndrome;
    logic [63:0] fixed;
    logic        corrected;
    logic        uncorrectable;
    syndrome = reference_check(word) ^ check;
    fixed = word;
    corrected = 1'b0;
    uncorrectable = syndrome != 0;
    for (int index = 0; index < 72; index++) begin
      if (syndrome != 0 && columns[index] == syndrome) begin
        corrected = 1'b1;
        uncorrectable = 1'b0;
        if (index < 64) begin
          fixed[index] = !fixed[index];
        end
      end
    end
    return {fixed, corrected, uncorrectable, syndrome};
  endfunction

  // expected outputs two cycles behind the inputs
  logic [148:0] pipe [2];
  int errors = 0;
  int vectors = 0;
  int singles = 0;
  int doubles = 0;
  int poisons = 0;

  task automatic check_outputs();
    logic [148:0] expected;
    expected = pipe[1];
    if (out_valid !== expected[148]) begin
      $error("out_valid %b, expected %b", out_valid, expected[148]);
      errors++;
    end else if (expected[148]) begin
      if ({out_data, out_corrected, out_uncorrectable, out_syndrome} !== expected[147:0]) begin
        $error("decode mismatch: got %h %b %b %h, expected %h %b %b %h", out_data, out_corrected, out_uncorrectable,
               out_syndrome, expected[147:20], expected[19:18], expected[17:16], expected[15:0]);
        errors++;
      end
    end
  endtask

  // one decoder cycle at the falling edge
  task automatic apply(input logic valid, input logic [127:0] data, input logic [15:0] check);
    logic [73:0] low;
    logic [73:0] high;
    @(negedge clk);
    check_outputs();
    in_valid = valid;
    in_data = data;
    in_check = check;
    low = reference_decode(data[63:0], check[7:0]);
    high = reference_decode(data[127:64], check[15:8]);
    pipe[1] = pipe[0];
    pipe[0] = {valid, high[73:10], low[73:10], high[9], low[9], high[8], low[8], high[7:0], low[7:0]};
    if (valid) begin
      vectors++;
    end
  endtask

  // corrupt one word by one or two positions of its 72
  task automatic corrupt(inout logic [127:0] data, inout logic [15:0] check, input int word, input int position);
    if (position < 64) begin
      data[64*word+position] = !data[64*word+position];
    end else begin
      check[8*word+position-64] = !check[8*word+position-64];
    end
  endtask

  // random error of any class in the other word
  task automatic random_error(inout logic [127:0] data, inout logic [15:0] check, input int word);
    int first;
    int second;
    case ($urandom_range(3))
      0: begin
      end
      1: corrupt(data, check, word, $urandom_range(71));
      2: begin
        first = $urandom_range(71);
        second = (first + 1 + $urandom_range(70)) % 72;
        corrupt(data, check, word, first);
        corrupt(data, check, word, second);
      end
      default: check[8*word +: 8] ^= 8'h03;
    endcase
  endtask

  task automatic maybe_idle();
    if ($urandom_range(9) == 0) begin
      apply(1'b0, {4{$urandom}}, 16'($urandom));
    end
  endtask

  logic [127:0] word_data;
  logic [15:0]  word_check;
  logic [127:0] sent_data;
  logic [15:0]  sent_check;
  logic [73:0]  sanity;

  initial begin
    build_columns();
    in_valid = 1'b0;
    in_data = '0;
    in_check = '0;
    pipe[0] = '0;
    pipe[1] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // encoder against the reference on random and corner words
    for (int trial = 0; trial < 2000; trial++) begin
      if (trial == 0) begin
        enc_data = '0;
      end else if (trial == 1) begin
        enc_data = '1;
      end else if (trial < 130) begin
        enc_data = 128'd1 << (trial - 2);
      end else begin
        enc_data = {$urandom, $urandom, $urandom, $urandom};
      end
      #1;
      if (enc_check !== {reference_check(enc_data[127:64]), reference_check(enc_data[63:0])}) begin
        $error("encoder mismatch for %h: %h", enc_data, enc_check);
        errors++;
      end
    end

    // every single and double error in each word of random beats
    for (int beat = 0; beat < 4; beat++) begin
      word_data = {$urandom, $urandom, $urandom, $urandom};
      enc_data = word_data;
      #1;
      word_check = enc_check;
      apply(1'b1, word_data, word_check);
      for (int word = 0; word < 2; word++) begin
        for (int first = 0; first < 72; first++) begin
          sent_data = word_data;
          sent_check = word_check;
          corrupt(sent_data, sent_check, word, first);
          random_error(sent_data, sent_check, 1 - word);
          sanity = reference_decode(sent_data[64*word +: 64], sent_check[8*word +: 8]);
          if (!sanity[9] || sanity[73:10] !== word_data[64*word +: 64]) begin
            $error("reference does not correct position %0d", first);
            errors++;
          end
          apply(1'b1, sent_data, sent_check);
          singles++;
          maybe_idle();
          for (int second = first + 1; second < 72; second++) begin
            sent_data = word_data;
            sent_check = word_check;
            corrupt(sent_data, sent_check, word, first);
            corrupt(sent_data, sent_check, word, second);
            random_error(sent_data, sent_check, 1 - word);
            sanity = reference_decode(sent_data[64*word +: 64], sent_check[8*word +: 8]);
            if (!sanity[8]) begin
              $error("reference misses double error %0d %0d", first, second);
              errors++;
            end
            apply(1'b1, sent_data, sent_check);
            doubles++;
            maybe_idle();
          end
        end
      end

      // poisoned check bytes
      for (int word = 0; word < 2; word++) begin
        sent_check = word_check;
        sent_check[8*word +: 8] ^= 8'h03;
        apply(1'b1, word_data, sent_check);
        poisons++;
      end
      apply(1'b1, word_data, word_check ^ 16'h0303);
      poisons++;
    end

    // reset drops the pipeline
    apply(1'b1, word_data, word_check);
    apply(1'b0, '0, '0);
    @(negedge clk);
    rst_n = 1'b0;
    pipe[0] = '0;
    pipe[1] = '0;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      $error("out_valid survives reset");
      errors++;
    end
    rst_n = 1'b1;
    apply(1'b0, '0, '0);
    apply(1'b0, '0, '0);
    apply(1'b0, '0, '0);

    $display("vectors %0d singles %0d doubles %0d poisons %0d", vectors, singles, doubles, poisons);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
