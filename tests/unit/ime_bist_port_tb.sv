module ime_bist_port_tb;

  import ime_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic         bc_valid;
  logic [1:0]   bc_kind;
  logic [4:0]   bc_addr;
  logic [31:0]  bc_data;
  logic         quiesced;
  logic         bist_mode;
  logic         enter_request;
  logic         exit_pulse;
  logic         data_bist_ce;
  logic         data_bist_we;
  logic [7:0]   data_bist_addr;
  logic [127:0] data_bist_wdata;
  logic [127:0] data_rdata;
  logic         tag_bist_ce;
  logic         tag_bist_we;
  logic [5:0]   tag_bist_addr;
  logic [27:0]  tag_bist_wdata;
  logic [27:0]  tag_rdata;
  logic         stage_bist_wen;
  logic [6:0]   stage_bist_waddr;
  logic [63:0]  stage_bist_wdata;
  logic         stage_bist_ren;
  logic [6:0]   stage_bist_raddr;
  logic [63:0]  stage_rdata_low;
  logic [63:0]  stage_rdata_high;
  logic [3:0]   bist_fail;

  ime_bist_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .bc_valid         (bc_valid),
    .bc_kind          (bc_kind),
    .bc_addr          (bc_addr),
    .bc_data          (bc_data),
    .quiesced         (quiesced),
    .bist_mode        (bist_mode),
    .enter_request    (enter_request),
    .exit_pulse       (exit_pulse),
    .data_bist_ce     (data_bist_ce),
    .data_bist_we     (data_bist_we),
    .data_bist_addr   (data_bist_addr),
    .data_bist_wdata  (data_bist_wdata),
    .data_rdata       (data_rdata),
    .tag_bist_ce      (tag_bist_ce),
    .tag_bist_we      (tag_bist_we),
    .tag_bist_addr    (tag_bist_addr),
    .tag_bist_wdata   (tag_bist_wdata),
    .tag_rdata        (tag_rdata),
    .stage_bist_wen   (stage_bist_wen),
    .stage_bist_waddr (stage_bist_waddr),
    .stage_bist_wdata (stage_bist_wdata),
    .stage_bist_ren   (stage_bist_ren),
    .stage_bist_raddr (stage_bist_raddr),
    .stage_rdata_low  (stage_rdata_low),
    .stage_rdata_high (stage_rdata_high),
    .bist_fail        (bist_fail)
  );

  // stand-ins for the four macros, with one optional stuck bit on read
  logic [127:0] data_memory [256];
  logic [27:0]  tag_memory [64];
  logic [63:0]  low_memory [128];
  logic [63:0]  high_memory [128];
  int           fault_macro = -1;
  int           fault_address;
  int           fault_bit;
  logic         fault_value;

  function automatic logic [127:0] faulty(input int macro, input int address, input logic [127:0] word);
    logic [127:0] result = word;
    if (macro == fault_macro && address == fault_address) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (data_bist_ce && data_bist_we) begin
      data_memory[data_bist_addr] <= data_bist_wdata;
    end
    if (data_bist_ce && !data_bist_we) begin
      data_rdata <= faulty(0, int'(data_bist_addr), data_memory[data_bist_addr]);
    end
    if (tag_bist_ce && tag_bist_we) begin
      tag_memory[tag_bist_addr] <= tag_bist_wdata;
    end
    if (tag_bist_ce && !tag_bist_we) begin
      tag_rdata <= 28'(faulty(1, int'(tag_bist_addr), 128'(tag_memory[tag_bist_addr])));
    end
    if (stage_bist_wen) begin
      low_memory[stage_bist_waddr] <= stage_bist_wdata;
      high_memory[stage_bist_waddr] <= stage_bist_wdata;
    end
    if (stage_bist_ren) begin
      stage_rdata_low <= 64'(faulty(2, int'(stage_bist_raddr), 128'(low_memory[stage_bist_raddr])));
      stage_rdata_high <= 64'(faulty(3, int'(stage_bist_raddr), 128'(high_memory[stage_bist_raddr])));
    end
  end

  // pattern rule: background b selects bit n[b-1] of the bit index
  function automatic logic [127:0] pattern(input int background, input logic value);
    logic [127:0] word;
    for (int index = 0; index < 128; index++) begin
      word[index] = (background == 0 ? 1'b0 : 1'((index >> (background - 1)) & 1)) ^ value;
    end
    return word;
  endfunction

  int errors = 0;

  // controls expected from the command issued at the previous falling edge
  logic        last_active = 1'b0;
  logic        last_write = 1'b0;
  int          last_address = 0;
  logic [127:0] last_pattern;

  task automatic check_controls();
    logic read = last_active && !last_write;
    logic write = last_active && last_write;
    if (data_bist_ce !== last_active || data_bist_we !== write ||
        tag_bist_ce !== (last_active && last_address < 64) || tag_bist_we !== write ||
        stage_bist_wen !== (write && last_address < 128) || stage_bist_ren !== (read && last_address < 128)) begin
      $error("controls %b%b %b%b %b%b for address %0d, active %b write %b", data_bist_ce, data_bist_we, tag_bist_ce,
             tag_bist_we, stage_bist_wen, stage_bist_ren, last_address, last_active, last_write);
      errors++;
    end
    if (last_active) begin
      if (data_bist_addr !== 8'(last_address) || tag_bist_addr !== 6'(last_address) ||
          stage_bist_waddr !== 7'(last_address) || stage_bist_raddr !== 7'(last_address)) begin
        $error("bist address wrong for %0d", last_address);
        errors++;
      end
    end
    if (write) begin
      if (data_bist_wdata !== last_pattern || tag_bist_wdata !== last_pattern[27:0] ||
          stage_bist_wdata !== last_pattern[63:0]) begin
        $error("bist write data %h, expected %h", data_bist_wdata, last_pattern);
        errors++;
      end
    end
  endtask

  task automatic issue(input logic valid, input logic [1:0] kind, input logic [2:0] operation, input int address,
                       input logic value, input int background);
    @(negedge clk);
    check_controls();
    bc_valid = valid;
    bc_kind = kind;
    bc_addr = 5'($urandom);
    bc_data = {18'($urandom), 2'(background), value, operation, 8'(address)};
    last_active = valid && kind == BC_MBIST && bist_mode && (operation == BIST_OP_WRITE || operation == BIST_OP_READ);
    last_write = operation == BIST_OP_WRITE;
    last_address = address;
    last_pattern = pattern(background, value);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) issue(1'b0, BC_MBIST, BIST_OP_WRITE, 0, 1'b0, 0);
  endtask

  task automatic operate(input logic [2:0] operation, input int address, input logic value, input int background);
    issue(1'b1, BC_MBIST, operation, address, value, background);
  endtask

  // march c- over the deepest macro
  task automatic march(input int background);
    for (int address = 0; address < 256; address++) begin
      operate(BIST_OP_WRITE, address, 1'b0, background);
    end
    for (int address = 0; address < 256; address++) begin
      operate(BIST_OP_READ, address, 1'b0, background);
      operate(BIST_OP_WRITE, address, 1'b1, background);
    end
    for (int address = 0; address < 256; address++) begin
      operate(BIST_OP_READ, address, 1'b1, background);
      operate(BIST_OP_WRITE, address, 1'b0, background);
    end
    for (int address = 255; address >= 0; address--) begin
      operate(BIST_OP_READ, address, 1'b0, background);
      operate(BIST_OP_WRITE, address, 1'b1, background);
    end
    for (int address = 255; address >= 0; address--) begin
      operate(BIST_OP_READ, address, 1'b1, background);
      operate(BIST_OP_WRITE, address, 1'b0, background);
    end
    for (int address = 0; address < 256; address++) begin
      operate(BIST_OP_READ, address, 1'b0, background);
    end
    idle(4);
  endtask

  task automatic expect_fail(input logic [3:0] expected, input string when);
    if (bist_fail !== expected) begin
      $error("bist_fail %b, expected %b %s", bist_fail, expected, when);
      errors++;
    end
  endtask

  task automatic clear_fails();
    operate(BIST_OP_CLEAR, 0, 1'b0, 0);
    idle(4);
    expect_fail(4'b0000, "after clear");
  endtask

  task automatic faulty_march(input int macro, input int address, input int bit_index, input logic value,
                              input int background, input logic [3:0] expected);
    fault_macro = macro;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    march(background);
    expect_fail(expected, $sformatf("with a fault in macro %0d", macro));
    fault_macro = -1;
    clear_fails();
  endtask

  initial begin
    bc_valid = 1'b0;
    bc_kind = BC_MBIST;
    bc_addr = '0;
    bc_data = '0;
    quiesced = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    if (bist_mode || enter_request || exit_pulse || bist_fail != 0) begin
      $error("outputs set after reset");
      errors++;
    end

    // no macro access outside bist mode
    operate(BIST_OP_WRITE, 3, 1'b1, 1);
    operate(BIST_OP_READ, 3, 1'b1, 1);

    // enter waits for the engine to quiesce
    operate(BIST_OP_ENTER, 0, 1'b0, 0);
    idle(5);
    if (!enter_request || bist_mode) begin
      $error("enter: request %b mode %b before quiesce", enter_request, bist_mode);
      errors++;
    end
    quiesced = 1'b1;
    idle(2);
    if (!enter_request || !bist_mode) begin
      $error("enter: request %b mode %b after quiesce", enter_request, bist_mode);
      errors++;
    end

    // other broadcast kinds are not bist commands
    issue(1'b1, BC_CFG_WRITE, BIST_OP_WRITE, 7, 1'b1, 2);
    issue(1'b1, BC_FLUSH, BIST_OP_EXIT, 7, 1'b1, 2);
    issue(1'b1, BC_KEY_COMMIT, BIST_OP_READ, 7, 1'b1, 2);
    idle(3);
    if (!bist_mode || exit_pulse) begin
      $error("a non-bist broadcast changed the mode");
      errors++;
    end

    // clean marches on every background
    for (int background = 0; background < 4; background++) begin
      march(background);
      expect_fail(4'b0000, $sformatf("clean, background %0d", background));
    end

    // one stuck bit in each macro in turn
    faulty_march(0, 200, 100, 1'b0, 1, 4'b0001);
    faulty_march(1, 37, 5, 1'b1, 2, 4'b0010);
    faulty_march(1, 63, 27, 1'b0, 0, 4'b0010);
    faulty_march(2, 100, 63, 1'b1, 3, 4'b0100);
    faulty_march(3, 5, 0, 1'b0, 1, 4'b1000);
    faulty_march(3, 127, 40, 1'b1, 2, 4'b1000);

    // tag and stage ignore addresses past their depth
    fault_macro = 1;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1'b1;
    operate(BIST_OP_WRITE, 64, 1'b0, 0);
    operate(BIST_OP_READ, 64, 1'b0, 0);
    operate(BIST_OP_WRITE, 128, 1'b0, 0);
    operate(BIST_OP_READ, 128, 1'b0, 0);
    idle(4);
    expect_fail(4'b0000, "past the depth");

    // fails are sticky
    operate(BIST_OP_WRITE, 0, 1'b0, 0);
    operate(BIST_OP_READ, 0, 1'b0, 0);
    idle(2);
    fault_macro = -1;
    idle(2);
    operate(BIST_OP_READ, 0, 1'b0, 0);
    idle(4);
    expect_fail(4'b0010, "sticky");

    // clear keeps command order with the reads around it
    fault_macro = 2;
    operate(BIST_OP_READ, 0, 1'b0, 0);
    operate(BIST_OP_CLEAR, 0, 1'b0, 0);
    idle(4);
    expect_fail(4'b0000, "read then clear");
    operate(BIST_OP_CLEAR, 0, 1'b0, 0);
    operate(BIST_OP_READ, 0, 1'b0, 0);
    idle(4);
    expect_fail(4'b0100, "clear then read");
    clear_fails();

    // exit: one pulse, mode and request dropped
    operate(BIST_OP_EXIT, 0, 1'b0, 0);
    idle(1);
    if (!exit_pulse || bist_mode || enter_request) begin
      $error("exit: pulse %b mode %b request %b", exit_pulse, bist_mode, enter_request);
      errors++;
    end
    idle(1);
    if (exit_pulse) begin
      $error("exit pulse longer than a cycle");
      errors++;
    end

    // reads after exit reach no macro and raise no fail
    operate(BIST_OP_READ, 0, 1'b0, 0);
    idle(4);
    expect_fail(4'b0000, "after exit");
    quiesced = 1'b0;

    // reset drops the mode and the fails
    operate(BIST_OP_ENTER, 0, 1'b0, 0);
    quiesced = 1'b1;
    idle(3);
    operate(BIST_OP_READ, 0, 1'b0, 0);
    idle(4);
    expect_fail(4'b0100, "before reset");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    last_active = 1'b0;
    if (bist_mode || enter_request || bist_fail != 0 || data_bist_ce || stage_bist_ren) begin
      $error("reset leaves state behind");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
