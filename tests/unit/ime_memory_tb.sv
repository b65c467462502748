module ime_memory_tb;

  logic clk = 1'b0;

  always #5 clk = !clk;

  int errors = 0;

  // staging buffer
  logic         st_wen;
  logic [6:0]   st_waddr;
  logic [127:0] st_wdata;
  logic [15:0]  st_wmask;
  logic         st_ren;
  logic [6:0]   st_raddr;
  logic [127:0] st_rdata;
  logic         st_bist_sel;
  logic         st_bist_wen;
  logic [6:0]   st_bist_waddr;
  logic [63:0]  st_bist_wdata;
  logic         st_bist_ren;
  logic [6:0]   st_bist_raddr;
  logic [63:0]  st_bist_rdata_low;
  logic [63:0]  st_bist_rdata_high;

  ime_stage u_stage (
    .clk             (clk),
    .wen             (st_wen),
    .waddr           (st_waddr),
    .wdata           (st_wdata),
    .wmask_bytes     (st_wmask),
    .ren             (st_ren),
    .raddr           (st_raddr),
    .rdata           (st_rdata),
    .bist_sel        (st_bist_sel),
    .bist_wen        (st_bist_wen),
    .bist_waddr      (st_bist_waddr),
    .bist_wdata      (st_bist_wdata),
    .bist_ren        (st_bist_ren),
    .bist_raddr      (st_bist_raddr),
    .bist_rdata_low  (st_bist_rdata_low),
    .bist_rdata_high (st_bist_rdata_high)
  );

  // check-byte and tag macros
  logic         dm_ce;
  logic         dm_we;
  logic [7:0]   dm_addr;
  logic [127:0] dm_wdata;
  logic [127:0] dm_rdata;
  logic         dm_bist_sel;
  logic         dm_bist_ce;
  logic         dm_bist_we;
  logic [7:0]   dm_bist_addr;
  logic [127:0] dm_bist_wdata;

  ime_sram_1p #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_data (
    .clk        (clk),
    .ce         (dm_ce),
    .we         (dm_we),
    .addr       (dm_addr),
    .wdata      (dm_wdata),
    .rdata      (dm_rdata),
    .bist_sel   (dm_bist_sel),
    .bist_ce    (dm_bist_ce),
    .bist_we    (dm_bist_we),
    .bist_addr  (dm_bist_addr),
    .bist_wdata (dm_bist_wdata)
  );

  logic        tm_ce;
  logic        tm_we;
  logic [5:0]  tm_addr;
  logic [27:0] tm_wdata;
  logic [27:0] tm_rdata;
  logic        tm_bist_sel;
  logic        tm_bist_ce;
  logic        tm_bist_we;
  logic [5:0]  tm_bist_addr;
  logic [27:0] tm_bist_wdata;

  ime_sram_1p #(
    .DEPTH (64),
    .WIDTH (28)
  ) u_tag (
    .clk        (clk),
    .ce         (tm_ce),
    .we         (tm_we),
    .addr       (tm_addr),
    .wdata      (tm_wdata),
    .rdata      (tm_rdata),
    .bist_sel   (tm_bist_sel),
    .bist_ce    (tm_bist_ce),
    .bist_we    (tm_bist_we),
    .bist_addr  (tm_bist_addr),
    .bist_wdata (tm_bist_wdata)
  );

  // shadow contents, per byte known flags for the stage
  logic [127:0] stage_shadow [128];
  logic [15:0]  stage_known [128];
  logic [127:0] data_shadow [256];
  logic         data_known [256];
  logic [27:0]  tag_shadow [64];
  logic         tag_known [64];

  function automatic logic [127:0] byte_bits(input logic [15:0] mask);
    logic [127:0] bits;
    for (int index = 0; index < 16; index++) begin
      bits[8*index +: 8] = {8{mask[index]}};
    end
    return bits;
  endfunction

  // staging buffer: random traffic through the functional or the bist port
  task automatic stage_phase(input int cycles, input bit bist, input int span);
    logic         read_pending = 1'b0;
    logic [127:0] read_expected;
    logic [15:0]  read_known;
    logic [127:0] last_rdata;
    logic [6:0]   address;
    logic [63:0]  bist_word;
    st_bist_sel = bist;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);

      // result of last cycle's read, or the held word
      if (read_pending) begin
        if ((st_rdata & byte_bits(read_known)) !== (read_expected & byte_bits(read_known))) begin
          $error("stage read: got %h, expected %h (known %h)", st_rdata, read_expected, read_known);
          errors++;
        end
        if (bist && ({st_bist_rdata_high, st_bist_rdata_low} !== st_rdata)) begin
          $error("stage bist read data differs from rdata");
          errors++;
        end
      end else if (cycle > 0 && st_rdata !== last_rdata) begin
        $error("stage rdata changed without a read");
        errors++;
      end
      last_rdata = st_rdata;

      // functional port, ignored under bist
      st_wen = 1'($urandom_range(1));
      st_waddr = 7'($urandom_range(span - 1));
      st_wdata = {$urandom, $urandom, $urandom, $urandom};
      st_wmask = 16'($urandom);
      st_ren = 1'($urandom_range(1));
      st_raddr = 7'($urandom_range(span - 1));
      st_bist_wen = 1'($urandom_range(1));
      st_bist_waddr = 7'($urandom_range(span - 1));
      st_bist_wdata = {$urandom, $urandom};
      st_bist_ren = 1'($urandom_range(1));
      st_bist_raddr = 7'($urandom_range(span - 1));
      if (cycle == cycles) begin
        st_wen = 1'b0;
        st_ren = 1'b0;
        st_bist_wen = 1'b0;
        st_bist_ren = 1'b0;
      end

      // reads see the old word
      read_pending = bist ? st_bist_ren : st_ren;
      address = bist ? st_bist_raddr : st_raddr;
      read_expected = stage_shadow[address];
      read_known = stage_known[address];

      if (bist && st_bist_wen) begin
        bist_word = st_bist_wdata;
        stage_shadow[st_bist_waddr] = {bist_word, bist_word};
        stage_known[st_bist_waddr] = '1;
      end else if (!bist && st_wen) begin
        stage_shadow[st_waddr] = (stage_shadow[st_waddr] & ~byte_bits(st_wmask)) | (st_wdata & byte_bits(st_wmask));
        stage_known[st_waddr] |= st_wmask;
      end
    end
  endtask

  // single-port macros: random traffic through the functional or the bist port
  task automatic data_phase(input int cycles, input bit bist, input int span);
    logic         read_pending = 1'b0;
    logic [127:0] read_expected;
    logic         read_known;
    logic [127:0] last_rdata;
    logic         ce;
    logic         we;
    logic [7:0]   address;
    logic [127:0] word;
    dm_bist_sel = bist;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);

      if (read_pending) begin
        if (read_known && dm_rdata !== read_expected) begin
          $error("data macro read: got %h, expected %h", dm_rdata, read_expected);
          errors++;
        end
      end else if (cycle > 0 && dm_rdata !== last_rdata) begin
        $error("data macro rdata changed without a read");
        errors++;
      end
      last_rdata = dm_rdata;

      dm_ce = 1'($urandom_range(1));
      dm_we = 1'($urandom_range(1));
      dm_addr = 8'($urandom_range(span - 1));
      dm_wdata = {$urandom, $urandom, $urandom, $urandom};
      dm_bist_ce = 1'($urandom_range(1));
      dm_bist_we = 1'($urandom_range(1));
      dm_bist_addr = 8'($urandom_range(span - 1));
      dm_bist_wdata = {$urandom, $urandom, $urandom, $urandom};
      if (cycle == cycles) begin
        dm_ce = 1'b0;
        dm_bist_ce = 1'b0;
      end

      ce = bist ? dm_bist_ce : dm_ce;
      we = bist ? dm_bist_we : dm_we;
      address = bist ? dm_bist_addr : dm_addr;
      word = bist ? dm_bist_wdata : dm_wdata;
      read_pending = ce && !we;
      read_expected = data_shadow[address];
      read_known = data_known[address];
      if (ce && we) begin
        data_shadow[address] = word;
        data_known[address] = 1'b1;
      end
    end
  endtask

  task automatic tag_phase(input int cycles, input bit bist, input int span);
    logic        read_pending = 1'b0;
    logic [27:0] read_expected;
    logic        read_known;
    logic [27:0] last_rdata;
    logic        ce;
    logic        we;
    logic [5:0]  address;
    logic [27:0] word;
    tm_bist_sel = bist;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);

      if (read_pending) begin
        if (read_known && tm_rdata !== read_expected) begin
          $error("tag macro read: got %h, expected %h", tm_rdata, read_expected);
          errors++;
        end
      end else if (cycle > 0 && tm_rdata !== last_rdata) begin
        $error("tag macro rdata changed without a read");
        errors++;
      end
      last_rdata = tm_rdata;

      tm_ce = 1'($urandom_range(1));
      tm_we = 1'($urandom_range(1));
      tm_addr = 6'($urandom_range(span - 1));
      tm_wdata = 28'($urandom);
      tm_bist_ce = 1'($urandom_range(1));
      tm_bist_we = 1'($urandom_range(1));
      tm_bist_addr = 6'($urandom_range(span - 1));
      tm_bist_wdata = 28'($urandom);
      if (cycle == cycles) begin
        tm_ce = 1'b0;
        tm_bist_ce = 1'b0;
      end

      ce = bist ? tm_bist_ce : tm_ce;
      we = bist ? tm_bist_we : tm_we;
      address = bist ? tm_bist_addr : tm_addr;
      word = bist ? tm_bist_wdata : tm_wdata;
      read_pending = ce && !we;
      read_expected = tag_shadow[address];
      read_known = tag_known[address];
      if (ce && we) begin
        tag_shadow[address] = word;
        tag_known[address] = 1'b1;
      end
    end
  endtask

  // fill the whole macro through one port, read it all back through the other
  task automatic stage_sweep(input bit write_bist);
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      st_bist_sel = write_bist;
      st_ren = 1'b0;
      st_bist_ren = 1'b0;
      st_wen = !write_bist;
      st_bist_wen = write_bist;
      st_waddr = 7'(address);
      st_bist_waddr = 7'(address);
      st_wdata = {$urandom, $urandom, $urandom, $urandom};
      st_wmask = '1;
      st_bist_wdata = {$urandom, $urandom};
      stage_shadow[address] = write_bist ? {st_bist_wdata, st_bist_wdata} : st_wdata;
      stage_known[address] = '1;
    end
    for (int address = 0; address <= 128; address++) begin
      @(negedge clk);
      if (address > 0 && st_rdata !== stage_shadow[address-1]) begin
        $error("stage sweep entry %0d: got %h, expected %h", address - 1, st_rdata, stage_shadow[address-1]);
        errors++;
      end
      st_bist_sel = !write_bist;
      st_wen = 1'b0;
      st_bist_wen = 1'b0;
      st_ren = address < 128;
      st_bist_ren = address < 128;
      st_raddr = 7'(address);
      st_bist_raddr = 7'(address);
    end
  endtask

  initial begin
    for (int index = 0; index < 128; index++) begin
      stage_known[index] = '0;
    end
    for (int index = 0; index < 256; index++) begin
      data_known[index] = 1'b0;
    end
    for (int index = 0; index < 64; index++) begin
      tag_known[index] = 1'b0;
    end
    st_bist_sel = 1'b0;
    dm_bist_sel = 1'b0;
    tm_bist_sel = 1'b0;
    st_wen = 1'b0;
    st_ren = 1'b0;
    st_bist_wen = 1'b0;
    st_bist_ren = 1'b0;
    dm_ce = 1'b0;
    dm_bist_ce = 1'b0;
    tm_ce = 1'b0;
    tm_bist_ce = 1'b0;
    repeat (2) @(negedge clk);

    // collisions in a narrow window, then the whole depth
    stage_sweep(1'b0);
    stage_sweep(1'b1);
    stage_phase(600, 1'b0, 4);
    stage_phase(600, 1'b1, 4);
    stage_phase(600, 1'b0, 4);
    stage_phase(1500, 1'b0, 128);
    stage_phase(1500, 1'b1, 128);
    stage_phase(600, 1'b0, 128);

    data_phase(600, 1'b0, 4);
    data_phase(600, 1'b1, 4);
    data_phase(2000, 1'b0, 256);
    data_phase(2000, 1'b1, 256);
    data_phase(600, 1'b0, 256);

    tag_phase(600, 1'b0, 4);
    tag_phase(600, 1'b1, 4);
    tag_phase(1000, 1'b0, 64);
    tag_phase(1000, 1'b1, 64);
    tag_phase(600, 1'b0, 64);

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
