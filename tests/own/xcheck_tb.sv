// ==========================================================================
// xcheck_tb.sv : four-state reset check of dongola_roi
// ==========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int DRAIN_TIMEOUT     = 6000;
  localparam int REPORT_LIMIT      = 20;

  // ------------------------------------------------------------------------
  // clocks and device under test
  // ------------------------------------------------------------------------

  // pclk is offset from clk, so the two domains never share an edge
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #5 pclk = ~pclk;
  end

  logic         rst_n;
  logic [511:0] pix_data;
  logic         pix_frame_start;
  logic         pix_row_start;
  logic         pix_row_end;
  logic         row_hold;
  logic [511:0] out_data;
  logic [3:0]   out_valid;
  logic [3:0]   out_last;
  logic [3:0]   out_ready;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // The netlist has its parameters fixed, so none is set here.
  dongola_roi dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_data        (pix_data),
    .pix_frame_start (pix_frame_start),
    .pix_row_start   (pix_row_start),
    .pix_row_end     (pix_row_end),
    .row_hold        (row_hold),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_last        (out_last),
    .out_ready       (out_ready),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // results
  // ------------------------------------------------------------------------

  int cycle;
  int errors;
  int unknowns;
  int core_checked;
  int apb_checked;
  int reads_checked;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0.2f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  task automatic known(input logic [31:0] value, input int width, input string name);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    if ($isunknown(value & mask)) begin
      unknowns = unknowns + 1;
      fail($sformatf("%s unknown after reset: %0b", name, value & mask));
    end
  endtask

  // ------------------------------------------------------------------------
  // control outputs, sampled in the middle of each cycle
  // ------------------------------------------------------------------------

  logic core_checking = 1'b0;
  logic apb_checking  = 1'b0;

  always @(negedge clk) begin
    if (core_checking) begin
      known(32'(row_hold),  1, "row_hold");
      known(32'(out_valid), 4, "out_valid");
      known(32'(out_last),  4, "out_last");
      core_checked = core_checked + 1;
    end
  end

  // scan_out is checked in every cycle from the start, reset or not
  always @(negedge clk) begin
    if (cycle > 0) begin
      known(32'(scan_out), 8, "scan_out");
    end
  end

  // The APB side is sampled a quarter period after the falling edge of
  // pclk, clear of the edges at which the testbench and the registers change.
  always @(negedge pclk) begin
    #2.5;
    if (apb_checking) begin
      known(32'(apb_pready),  1, "apb_pready");
      known(32'(apb_pslverr), 1, "apb_pslverr");
      if (apb_psel && apb_penable && !apb_pwrite) begin
        known(apb_prdata, 32, $sformatf("apb_prdata of %h", apb_paddr));
        reads_checked = reads_checked + 1;
      end
      apb_checked = apb_checked + 1;
    end
  end

  // ------------------------------------------------------------------------
  // APB, driven on the falling edge of pclk
  // ------------------------------------------------------------------------

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
  endtask

  task automatic apb_write(input int address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = 12'(address);
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB write to %h answered with pslverr %b", address, apb_pslverr));
    end
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_read(input int address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(address);
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    data = apb_prdata;
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_expect(input int address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, data, expected));
    end
  endtask

  // ------------------------------------------------------------------------
  // pixel input, driven on the falling edge of clk
  // ------------------------------------------------------------------------

  int rows_sent;

  // A row may start in the cycle after one in which row_hold is low.
  task automatic send_row();
    do begin
      @(negedge clk);
    end while (row_hold !== 1'b0);
    @(negedge clk);
    for (int beat = 0; beat < 256; beat++) begin
      pix_row_start = beat == 0;
      pix_row_end   = beat == 255;
      for (int word = 0; word < 16; word++) begin
        pix_data[32*word +: 32] = $urandom;
      end
      @(negedge clk);
    end
    pix_row_start = 1'b0;
    pix_row_end   = 1'b0;
    pix_data      = '0;
    rows_sent     = rows_sent + 1;
  endtask

  task automatic frame_start();
    @(negedge clk);
    pix_frame_start = 1'b1;
    @(negedge clk);
    pix_frame_start = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // output streams
  // ------------------------------------------------------------------------

  // Stream 0 is always ready, streams 1 and 2 at random, stream 3 never.
  int lines_done [4];

  always @(negedge clk) begin
    out_ready[0] = 1'b1;
    out_ready[1] = ($urandom % 4) != 0;
    out_ready[2] = ($urandom % 2) != 0;
    out_ready[3] = 1'b0;
  end

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (out_valid[s] === 1'b1 && out_ready[s] === 1'b1 && out_last[s] === 1'b1) begin
        lines_done[s] = lines_done[s] + 1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------------

  task automatic stage_roi(input int index, input int stream, input int first, input int last,
                           input int c0, input int width);
    apb_write(32'h100 + 16 * index, {4'd0, 12'(last), 4'd0, 12'(first)});
    apb_write(32'h104 + 16 * index, {5'd0, 11'(width - 1), 3'd0, 13'(c0)});
    apb_write(32'h108 + 16 * index, {26'd0, 2'(stream), 3'd0, 1'b1});
  endtask

  // Both resets are asserted together between edges and held for their
  // minimum length. The core reset ends first.
  task automatic reset_both();
    realtime start;
    @(posedge clk);
    #0.25;
    start   = $realtime;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(CORE_RESET_CYCLES * 1.0);
    if (row_hold !== 1'b1 || out_valid !== 4'd0 || out_last !== 4'd0) begin
      fail($sformatf("end of core reset: row_hold %b, out_valid %b, out_last %b", row_hold, out_valid, out_last));
    end
    rst_n         = 1'b1;
    core_checking = 1'b1;
    #(start + APB_RESET_CYCLES * 10.0 - $realtime);
    presetn      = 1'b1;
    apb_checking = 1'b1;
  endtask

  initial begin
    logic [31:0] config_word;
    logic [31:0] status;
    int          polls;
    int          waited;

    // idle inputs, resets not yet asserted
    rst_n           = 1'b1;
    presetn         = 1'b1;
    pix_data        = '0;
    pix_frame_start = 1'b0;
    pix_row_start   = 1'b0;
    pix_row_end     = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 8'd0;
    apb_idle();

    // registers start unknown with both clocks running
    repeat (20) @(posedge clk);
    reset_both();

    // first access in the first pclk cycle after the release
    apb_expect(32'h000, 32'h524F_4901, "ID");
    apb_read(32'h004, config_word);
    apb_expect(32'h008, 32'd0, "COMMIT");
    apb_expect(32'h020, 32'd0, "FRAMES");
    apb_expect(32'h100, 32'd0, "ROWS of ROI 0");

    // one commit of three ROIs, one of them across a slice edge
    stage_roi(0, 1, 0, 3, 100,  64);
    stage_roi(1, 0, 1, 2, 2040, 20);
    stage_roi(2, 2, 2, 3, 6000, 200);
    apb_write(32'h008, 32'd1);
    status = 32'd1;
    polls  = 0;
    while (status !== 32'd0 && polls < 100) begin
      apb_read(32'h008, status);
      polls = polls + 1;
    end
    if (status !== 32'd0) begin
      fail($sformatf("COMMIT still reads %h after %0d polls", status, polls));
    end

    // one frame of five rows, the last covered by no ROI
    frame_start();
    repeat (5) begin
      send_row();
    end

    // lines drain under the ready pattern
    waited = 0;
    while ((lines_done[0] < 2 || lines_done[1] < 4 || lines_done[2] < 2) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    repeat (50) @(negedge clk);
    if (lines_done[0] != 2 || lines_done[1] != 4 || lines_done[2] != 2 || lines_done[3] != 0) begin
      fail($sformatf("lines sent %0d %0d %0d %0d, expected 2 4 2 0",
                     lines_done[0], lines_done[1], lines_done[2], lines_done[3]));
    end

    // counters after the traffic
    apb_expect(32'h020, 32'd1, "FRAMES");
    apb_expect(32'h010, 32'd0, "ERRHOLD");
    apb_expect(32'h014, 32'd0, "ERRGAP");
    apb_expect(32'h008, 32'd0, "COMMIT");

    $display("xcheck_tb: config %h, %0d rows, lines %0d %0d %0d %0d", config_word, rows_sent,
             lines_done[0], lines_done[1], lines_done[2], lines_done[3]);
    $display("xcheck_tb: %0d core cycles, %0d pclk cycles, %0d reads checked, %0d unknown, %0d errors",
             core_checked, apb_checked, reads_checked, unknowns, errors);
    if (errors == 0 && core_checked > 0 && apb_checked > 0 && reads_checked > 0) begin
      $display("PASS xcheck_tb");
    end else begin
      $display("FAIL xcheck_tb");
    end
    $finish;
  end

  // the whole sequence fits well inside this time
  initial begin
    #100000;
    $display("ERROR xcheck_tb timed out at cycle %0d", cycle);
    $display("FAIL xcheck_tb");
    $finish;
  end

endmodule
