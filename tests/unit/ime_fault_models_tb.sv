module ime_fault_models_tb;

  logic clk = 1'b0;

  always #5 clk = !clk;

  int errors = 0;
  string first_failure = "";

  // check-line data macro
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] ram_rdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // tag macro
  logic        tags_ce = 1'b0;
  logic        tags_we = 1'b0;
  logic [5:0]  tags_addr = '0;
  logic [27:0] tags_wdata = '0;
  logic [27:0] tags_rdata;

  fakeram7_64x28 u_tags (
    .clk     (clk),
    .ce_in   (tags_ce),
    .we_in   (tags_we),
    .addr_in (tags_addr),
    .wd_in   (tags_wdata),
    .rd_out  (tags_rdata)
  );

  // staging macro, both ports on one clock
  logic        regfile_wen = 1'b0;
  logic [6:0]  regfile_waddr = '0;
  logic [63:0] regfile_wdata = '0;
  logic        regfile_ren = 1'b0;
  logic [6:0]  regfile_raddr = '0;
  logic [63:0] regfile_rdata;

  fakeregfile_128x64 u_regfile (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (regfile_wen),
    .waddr_in  (regfile_waddr),
    .wdata_in  (regfile_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (regfile_ren),
    .raddr_in  (regfile_raddr),
    .rdata_out (regfile_rdata)
  );

  // macros in the order ram, tags, regfile
  localparam int MACROS = 3;
  localparam string NAMES [MACROS] = '{"u_ram", "u_tags", "u_regfile"};
  localparam int WIDTHS [MACROS] = '{128, 28, 64};
  localparam int DEPTHS [MACROS] = '{256, 64, 128};

  string scope;

  initial scope = $sformatf("%m");

  // faults the plusargs arm in each macro
  bit stuck [MACROS];
  int stuck_bit [MACROS];
  bit stuck_value [MACROS];
  bit coupled [MACROS];
  int couple_bit [MACROS];
  int couple_row [MACROS];
  int faulty_reads [MACROS];

  // the plusargs are read through the models' own package, so the bench names a fault as the runs do
  task automatic read_faults();
    string path;
    for (int macro = 0; macro < MACROS; macro++) begin
      path = {scope, ".", NAMES[macro]};
      stuck[macro] = ime_fault_pkg::named("mbist_fault", path);
      stuck_bit[macro] = ime_fault_pkg::number("mbist_fault_bit", 0);
      stuck_value[macro] = ime_fault_pkg::number("mbist_fault_value", 0) != 0;
      coupled[macro] = ime_fault_pkg::named("mbist_couple", path);
      couple_bit[macro] = ime_fault_pkg::number("mbist_couple_bit", 0);
      couple_row[macro] = ime_fault_pkg::number("mbist_couple_row", 1);
      faulty_reads[macro] = 0;
      if (stuck[macro]) begin
        $display("%s: expecting bit %0d held at %0d", path, stuck_bit[macro], stuck_value[macro]);
      end
      if (coupled[macro]) begin
        $display("%s: expecting bit %0d of row %0d from row %0d", path, couple_bit[macro], couple_row[macro],
                 couple_row[macro] - 1);
      end
    end
  endtask

  function automatic logic [127:0] width_mask(input int macro);
    return {128{1'b1}} >> (128 - WIDTHS[macro]);
  endfunction

  // a different word in every row of every macro, and every odd row inverted in the second pass
  function automatic logic [127:0] pattern(input int macro, input int pass, input int row);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[32*lane +: 32] = (32'(row) * 32'h9e3779b9) ^ (32'(4 * macro + lane) * 32'h85ebca6b);
    end
    if (pass == 1 && row % 2 == 1) begin
      word = ~word;
    end
    return word & width_mask(macro);
  endfunction

  function automatic logic [127:0] expected(input int macro, input int pass, input int row);
    logic [127:0] word;
    logic [127:0] neighbour;
    word = pattern(macro, pass, row);
    if (coupled[macro] && row == couple_row[macro]) begin
      neighbour = pattern(macro, pass, row - 1);
      word[couple_bit[macro]] = neighbour[couple_bit[macro]];
    end
    if (stuck[macro]) begin
      word[stuck_bit[macro]] = stuck_value[macro];
    end
    return word;
  endfunction

  task automatic write_row(input int macro, input int row, input logic [127:0] word);
    @(negedge clk);
    case (macro)
      0: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = 8'(row);
        ram_wdata = word;
      end
      1: begin
        tags_ce = 1'b1;
        tags_we = 1'b1;
        tags_addr = 6'(row);
        tags_wdata = word[27:0];
      end
      default: begin
        regfile_wen = 1'b1;
        regfile_waddr = 7'(row);
        regfile_wdata = word[63:0];
      end
    endcase
    @(negedge clk);
    ram_ce = 1'b0;
    tags_ce = 1'b0;
    regfile_wen = 1'b0;
  endtask

  task automatic read_row(input int macro, input int row, output logic [127:0] word);
    @(negedge clk);
    case (macro)
      0: begin
        ram_ce = 1'b1;
        ram_we = 1'b0;
        ram_addr = 8'(row);
      end
      1: begin
        tags_ce = 1'b1;
        tags_we = 1'b0;
        tags_addr = 6'(row);
      end
      default: begin
        regfile_ren = 1'b1;
        regfile_raddr = 7'(row);
      end
    endcase
    @(negedge clk);
    ram_ce = 1'b0;
    tags_ce = 1'b0;
    regfile_ren = 1'b0;
    case (macro)
      0: word = ram_rdata;
      1: word = 128'(tags_rdata);
      default: word = 128'(regfile_rdata);
    endcase
  endtask

  task automatic fail(input string reason);
    if (errors < 8) begin
      $error("%s", reason);
    end
    if (errors == 0) begin
      first_failure = reason;
    end
    errors++;
  endtask

  // patterns must differ between the rows of a pass
  task automatic check_patterns(input int macro, input int pass);
    bit seen [logic [127:0]];
    for (int row = 0; row < DEPTHS[macro]; row++) begin
      if (seen.exists(pattern(macro, pass, row))) begin
        fail($sformatf("%s: pass %0d repeats a pattern at row %0d", NAMES[macro], pass, row));
      end
      seen[pattern(macro, pass, row)] = 1'b1;
    end
  endtask

  task automatic check_macro(input int macro);
    logic [127:0] word;
    logic [127:0] wanted;
    for (int pass = 0; pass < 2; pass++) begin
      check_patterns(macro, pass);
      for (int row = 0; row < DEPTHS[macro]; row++) begin
        write_row(macro, row, pattern(macro, pass, row));
      end
      for (int row = 0; row < DEPTHS[macro]; row++) begin
        read_row(macro, row, word);
        wanted = expected(macro, pass, row);
        if (wanted != pattern(macro, pass, row)) begin
          faulty_reads[macro]++;
        end
        if (word !== wanted) begin
          fail($sformatf("%s pass %0d row %0d: read %h, expected %h", NAMES[macro], pass, row, word, wanted));
        end
      end
    end

    // an armed fault that no read could show proves nothing
    if ((stuck[macro] || coupled[macro]) && faulty_reads[macro] == 0) begin
      fail($sformatf("%s: the armed fault changed no expected read", NAMES[macro]));
    end
    $display("%s: %0d rows read twice, %0d reads with a fault", NAMES[macro], DEPTHS[macro], faulty_reads[macro]);
  endtask

  initial begin
    @(negedge clk);
    read_faults();

    for (int macro = 0; macro < MACROS; macro++) begin
      check_macro(macro);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_failure);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
