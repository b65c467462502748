module ime_bist_port
  import ime_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic [1:0]   bc_kind,
  input  logic [4:0]   bc_addr,
  input  logic [31:0]  bc_data,
  input  logic         quiesced,
  output logic         bist_mode,
  output logic         enter_request,
  output logic         exit_pulse,
  output logic         data_bist_ce,
  output logic         data_bist_we,
  output logic [7:0]   data_bist_addr,
  output logic [127:0] data_bist_wdata,
  input  logic [127:0] data_rdata,
  output logic         tag_bist_ce,
  output logic         tag_bist_we,
  output logic [5:0]   tag_bist_addr,
  output logic [27:0]  tag_bist_wdata,
  input  logic [27:0]  tag_rdata,
  output logic         stage_bist_wen,
  output logic [6:0]   stage_bist_waddr,
  output logic [63:0]  stage_bist_wdata,
  output logic         stage_bist_ren,
  output logic [6:0]   stage_bist_raddr,
  input  logic [63:0]  stage_rdata_low,
  input  logic [63:0]  stage_rdata_high,
  output logic [3:0]   bist_fail
);

  // command decode
  logic       command;
  logic [2:0] operation;
  logic       write_op;
  logic       read_op;
  logic       tag_in_range;
  logic       stage_in_range;
  logic [7:0] background;
  logic [7:0] pattern;

  assign command = bc_valid && bc_kind == BC_MBIST;
  assign operation = bc_data[10:8];
  assign write_op = command && bist_mode && operation == BIST_OP_WRITE;
  assign read_op = command && bist_mode && operation == BIST_OP_READ;
  assign tag_in_range = bc_data[7:6] == 2'b00;
  assign stage_in_range = !bc_data[7];

  // backgrounds repeat every eight bits
  always_comb begin
    case (bc_data[13:12])
      2'd0: background = 8'h00;
      2'd1: background = 8'haa;
      2'd2: background = 8'hcc;
      default: background = 8'hf0;
    endcase
  end

  assign pattern = background ^ {8{bc_data[11]}};

  // mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enter_request <= 1'b0;
      bist_mode <= 1'b0;
      exit_pulse <= 1'b0;
    end else begin
      exit_pulse <= command && operation == BIST_OP_EXIT;
      if (command && operation == BIST_OP_EXIT) begin
        enter_request <= 1'b0;
        bist_mode <= 1'b0;
      end else begin
        if (command && operation == BIST_OP_ENTER) begin
          enter_request <= 1'b1;
        end
        if (enter_request && quiesced) begin
          bist_mode <= 1'b1;
        end
      end
    end
  end

  // macro controls
  logic [7:0] address;
  logic [7:0] written;
  logic       clear_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bist_ce <= 1'b0;
      data_bist_we <= 1'b0;
      tag_bist_ce <= 1'b0;
      tag_bist_we <= 1'b0;
      stage_bist_wen <= 1'b0;
      stage_bist_ren <= 1'b0;
      clear_issued <= 1'b0;
      address <= '0;
      written <= '0;
    end else begin
      data_bist_ce <= write_op || read_op;
      data_bist_we <= write_op;
      tag_bist_ce <= (write_op || read_op) && tag_in_range;
      tag_bist_we <= write_op;
      stage_bist_wen <= write_op && stage_in_range;
      stage_bist_ren <= read_op && stage_in_range;
      clear_issued <= command && operation == BIST_OP_CLEAR;
      address <= bc_data[7:0];
      written <= pattern;
    end
  end

  assign data_bist_addr = address;
  assign tag_bist_addr = address[5:0];
  assign stage_bist_waddr = address[6:0];
  assign stage_bist_raddr = address[6:0];
  assign data_bist_wdata = {16{written}};
  assign tag_bist_wdata = {written[3:0], {3{written}}};
  assign stage_bist_wdata = {8{written}};

  // compare the cycle after the read
  logic       data_check;
  logic       tag_check;
  logic       stage_check;
  logic [7:0] expected;
  logic [3:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_check <= 1'b0;
      tag_check <= 1'b0;
      stage_check <= 1'b0;
      expected <= '0;
    end else begin
      data_check <= data_bist_ce && !data_bist_we;
      tag_check <= tag_bist_ce && !tag_bist_we;
      stage_check <= stage_bist_ren;
      expected <= written;
    end
  end

  assign mismatch[0] = data_check && data_rdata != {16{expected}};
  assign mismatch[1] = tag_check && tag_rdata != {expected[3:0], {3{expected}}};
  assign mismatch[2] = stage_check && stage_rdata_low != {8{expected}};
  assign mismatch[3] = stage_check && stage_rdata_high != {8{expected}};

  // sticky fails
  // a clear lands on the same edge as the compare of a read issued just before it, so it takes priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear_issued) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
