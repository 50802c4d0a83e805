// ==========================================================================
// apb_regs.sv : APB register file and ROI staging table
// ==========================================================================

module apb_regs #(
  parameter int ROI_COUNT = 16
) (
  input  logic                                     pclk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,
  input  logic                                     apb_psel,
  input  logic                                     apb_penable,
  input  logic                                     apb_pwrite,
  input  logic [11:0]                              apb_paddr,
  input  logic [31:0]                              apb_pwdata,
  output logic [31:0]                              apb_prdata,
  output logic                                     apb_pready,
  output logic                                     apb_pslverr,
  output logic [ROI_COUNT*roi_pkg::ENTRY_BITS-1:0] stage_table,
  output logic                                     commit_req,
  input  logic                                     commit_ack,
  input  logic [79:0]                              counters
);

  import roi_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h524F_4901;

  // word addresses
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CONFIG   = 10'h001;
  localparam logic [9:0] ADDR_COMMIT   = 10'h002;
  localparam logic [9:0] ADDR_ERRHOLD  = 10'h004;
  localparam logic [9:0] ADDR_ERRGAP   = 10'h005;
  localparam logic [9:0] ADDR_ERREND   = 10'h006;
  localparam logic [9:0] ADDR_ERRSTRAY = 10'h007;
  localparam logic [9:0] ADDR_FRAMES   = 10'h008;

  // registers of an entry
  localparam logic [1:0] REG_ROWS      = 2'd0;
  localparam logic [1:0] REG_COLS      = 2'd1;
  localparam logic [1:0] REG_CTRL      = 2'd2;

  logic [9:0]                 word;
  logic [7:0]                 entry_block;
  logic [7:0]                 entry_select;
  logic [1:0]                 entry_register;
  logic                       in_table;
  logic                       access;
  logic                       write_access;
  logic                       busy;
  logic                       mapped;
  logic                       writable;
  logic                       write_allowed;
  logic [ROI_COUNT-1:0]       rows_write;
  logic [ROI_COUNT-1:0]       cols_write;
  logic [ROI_COUNT-1:0]       ctrl_write;
  logic [32*ROI_COUNT-1:0]    rows_words;
  logic [32*ROI_COUNT-1:0]    cols_words;
  logic [32*ROI_COUNT-1:0]    ctrl_words;
  logic [31:0]                entry_word;

  // decode
  assign word           = apb_paddr[11:2];
  assign entry_block    = apb_paddr[11:4];
  assign entry_select   = entry_block - 8'd16;
  assign entry_register = apb_paddr[3:2];
  assign in_table       = (entry_block >= 8'd16) & (entry_select < 8'(ROI_COUNT));
  assign access         = apb_psel & apb_penable;
  assign write_access   = access & apb_pwrite;
  assign busy           = commit_req | commit_ack;

  always_comb begin
    case (word)
      ADDR_ID, ADDR_CONFIG, ADDR_COMMIT,
      ADDR_ERRHOLD, ADDR_ERRGAP, ADDR_ERREND, ADDR_ERRSTRAY, ADDR_FRAMES: mapped = 1'b1;
      default:                                                            mapped = in_table;
    endcase
  end

  assign writable      = (word == ADDR_COMMIT) | (in_table & (entry_register != 2'd3));
  assign write_allowed = write_access & writable & ~busy & apb_pready;

  // ready
  // An access waits while the APB side is in reset and for one cycle after
  // it, so that the counter copy of the crossing has been loaded since.
  always_ff @(posedge pclk) begin
    apb_pready <= rst_n;
  end

  // error response
  // Writes to read-only, reserved or unmapped words, and writes refused while busy, fail.
  assign apb_pslverr = access & apb_pready & (apb_pwrite ? ~(writable & ~busy) : ~mapped);

  // commit request, held until acknowledged
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
    end else if (write_allowed && word == ADDR_COMMIT && apb_pwdata[0]) begin
      commit_req <= 1'b1;
    end else if (commit_ack) begin
      commit_req <= 1'b0;
    end
  end

  // staging table, one clock gate per register
  // A reset opens every gate and loads zeros.
  for (genvar i = 0; i < ROI_COUNT; i++) begin : g_entry
    logic                  rows_clock;
    logic                  cols_clock;
    logic                  ctrl_clock;
    logic [ROW_BITS-1:0]   row_first;
    logic [ROW_BITS-1:0]   row_last;
    logic [COL_BITS-1:0]   col_first;
    logic [WIDTH_BITS-1:0] width_m1;
    logic                  enable;
    logic [1:0]            stream;

    assign rows_write[i] = write_allowed & in_table & (entry_select == 8'(i)) & (entry_register == REG_ROWS);
    assign cols_write[i] = write_allowed & in_table & (entry_select == 8'(i)) & (entry_register == REG_COLS);
    assign ctrl_write[i] = write_allowed & in_table & (entry_select == 8'(i)) & (entry_register == REG_CTRL);

    clock_gate u_rows_gate (
      .clk       (pclk),
      .enable    (rows_write[i] | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (rows_clock)
    );

    clock_gate u_cols_gate (
      .clk       (pclk),
      .enable    (cols_write[i] | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (cols_clock)
    );

    clock_gate u_ctrl_gate (
      .clk       (pclk),
      .enable    (ctrl_write[i] | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (ctrl_clock)
    );

    always_ff @(posedge rows_clock) begin
      row_first <= apb_pwdata[0 +: ROW_BITS] & {ROW_BITS{rst_n}};
      row_last  <= apb_pwdata[16 +: ROW_BITS] & {ROW_BITS{rst_n}};
    end

    always_ff @(posedge cols_clock) begin
      col_first <= apb_pwdata[0 +: COL_BITS] & {COL_BITS{rst_n}};
      width_m1  <= apb_pwdata[16 +: WIDTH_BITS] & {WIDTH_BITS{rst_n}};
    end

    always_ff @(posedge ctrl_clock) begin
      enable    <= apb_pwdata[0] & rst_n;
      stream    <= apb_pwdata[5:4] & {2{rst_n}};
    end

    assign stage_table[ENTRY_BITS*i +: ENTRY_BITS] = {enable, stream, row_first, row_last, col_first, width_m1};

    assign rows_words[32*i +: 32] = {4'd0, row_last, 4'd0, row_first};
    assign cols_words[32*i +: 32] = {5'd0, width_m1, 3'd0, col_first};
    assign ctrl_words[32*i +: 32] = {26'd0, stream, 3'd0, enable};
  end

  // read data
  always_comb begin
    case (entry_register)
      REG_ROWS: entry_word = rows_words[32*entry_select[5:0] +: 32];
      REG_COLS: entry_word = cols_words[32*entry_select[5:0] +: 32];
      REG_CTRL: entry_word = ctrl_words[32*entry_select[5:0] +: 32];
      default:  entry_word = 32'd0;
    endcase
  end

  always_comb begin
    case (word)
      ADDR_ID:       apb_prdata = ID_VALUE;
      ADDR_CONFIG:   apb_prdata = 32'(ROI_COUNT);
      ADDR_COMMIT:   apb_prdata = {31'd0, busy};
      ADDR_ERRHOLD:  apb_prdata = {16'd0, counters[15:0]};
      ADDR_ERRGAP:   apb_prdata = {16'd0, counters[31:16]};
      ADDR_ERREND:   apb_prdata = {16'd0, counters[47:32]};
      ADDR_ERRSTRAY: apb_prdata = {16'd0, counters[63:48]};
      ADDR_FRAMES:   apb_prdata = {16'd0, counters[79:64]};
      default:       apb_prdata = in_table ? entry_word : 32'd0;
    endcase
  end

endmodule
