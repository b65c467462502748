package ime_tb_hsiao_pkg;

  localparam logic [7:0] POISON = 8'h03;

  typedef enum int {WORD_GOOD, WORD_CORRECTED, WORD_UNCORRECTABLE} word_status_t;

  function automatic int weight(input logic [7:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) begin
      count += value[b];
    end
    return count;
  endfunction

  // weight-three columns ascending, then the first eight weight-five columns
  function automatic logic [511:0] make_columns();
    logic [511:0] columns;
    int next;
    int fives;
    next = 0;
    fives = 0;
    for (int value = 0; value < 256; value++) begin
      if (weight(value[7:0]) == 3) begin
        columns[8*next +: 8] = value[7:0];
        next++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (weight(value[7:0]) == 5 && fives < 8) begin
        columns[8*(56 + fives) +: 8] = value[7:0];
        fives++;
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = make_columns();

  function automatic logic [7:0] encode(input logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check = check ^ COLUMNS[8*i +: 8];
      end
    end
    return check;
  endfunction

  function automatic word_status_t decode(input logic [63:0] data, input logic [7:0] check,
                                          output logic [63:0] corrected);
    logic [7:0] syndrome;
    syndrome = encode(data) ^ check;
    corrected = data;
    if (syndrome == 8'h00) begin
      return WORD_GOOD;
    end
    if (weight(syndrome) == 1) begin
      return WORD_CORRECTED;
    end
    for (int i = 0; i < 64; i++) begin
      if (COLUMNS[8*i +: 8] == syndrome) begin
        corrected[i] = ~data[i];
        return WORD_CORRECTED;
      end
    end
    return WORD_UNCORRECTABLE;
  endfunction

  class hsiao_model;

    // eight check bytes of a line, byte w for word w
    static function logic [63:0] encode_line(input logic [511:0] data);
      logic [63:0] checks;
      for (int w = 0; w < 8; w++) begin
        checks[8*w +: 8] = encode(data[64*w +: 64]);
      end
      return checks;
    endfunction

    static function int self_test();
      int failures;
      logic [63:0] data;
      logic [63:0] fixed;
      failures = 0;
      if (COLUMNS[7:0] != 8'h07 || COLUMNS[8*55 +: 8] != 8'he0 || COLUMNS[8*56 +: 8] != 8'h1f
          || COLUMNS[8*63 +: 8] != 8'h57) begin
        failures++;
      end
      data = 64'h0123_4567_89ab_cdef;
      for (int i = 0; i < 64; i++) begin
        if (decode(data ^ (64'd1 << i), encode(data), fixed) != WORD_CORRECTED || fixed != data) begin
          failures++;
        end
      end
      if (decode(data ^ 64'h3, encode(data), fixed) != WORD_UNCORRECTABLE) begin
        failures++;
      end
      if (decode(data, encode(data) ^ POISON, fixed) != WORD_UNCORRECTABLE) begin
        failures++;
      end
      return failures;
    endfunction

  endclass

endpackage
