// ==========================================================================
// top_smoke_tb.sv : smoke test of the assembled dongola_roi
// ==========================================================================

`timescale 1ns / 1ps

module top_smoke_tb;

  localparam int ROI_COUNT   = 32;
  localparam int MAX_PACKETS = 512;

  // ------------------------------------------------------------------------
  // clocks and device under test
  // ------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk  = ~clk;
  always #5   pclk = ~pclk;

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
  logic [7:0]   scan_out;

  dongola_roi #(
    .ROI_COUNT (ROI_COUNT)
  ) dut (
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // ROI tables: the one being staged and the one in use
  // ------------------------------------------------------------------------

  logic        staged_enable [ROI_COUNT];
  logic [1:0]  staged_stream [ROI_COUNT];
  int          staged_first  [ROI_COUNT];
  int          staged_last   [ROI_COUNT];
  int          staged_c0     [ROI_COUNT];
  int          staged_width  [ROI_COUNT];
  logic        active_enable [ROI_COUNT];
  logic [1:0]  active_stream [ROI_COUNT];
  int          active_first  [ROI_COUNT];
  int          active_last   [ROI_COUNT];
  int          active_c0     [ROI_COUNT];
  int          active_width  [ROI_COUNT];

  // expected packets per stream
  int          packet_count  [4];
  int          packet_roi    [4][MAX_PACKETS];
  int          packet_row    [4][MAX_PACKETS];
  int          packet_frame  [4][MAX_PACKETS];
  int          packet_c0     [4][MAX_PACKETS];
  int          packet_c1     [4][MAX_PACKETS];
  int          packet_line   [4][MAX_PACKETS];
  int          packet_done   [4];
  int          beat_index    [4];
  int          packet_end    [4][MAX_PACKETS];

  int          errors;
  int          cycle;
  int          frame_number;
  int          row_number;

  function automatic logic [15:0] pixel(input int frame, input int row, input int column);
    return 16'(3 * column + 5003 * row + 977 * frame);
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------------

  // driven on the falling edge, sampled inside the access phase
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
    check(!apb_pslverr, $sformatf("APB write to %h refused", address));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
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
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic stage_roi(input int index, input logic enable, input int stream, input int first,
                           input int last, input int c0, input int width);
    staged_enable[index] = enable;
    staged_stream[index] = 2'(stream);
    staged_first[index]  = first;
    staged_last[index]   = last;
    staged_c0[index]     = c0;
    staged_width[index]  = width;
    apb_write(32'h100 + 16 * index, {4'd0, 12'(last), 4'd0, 12'(first)});
    apb_write(32'h104 + 16 * index, {5'd0, 11'(width - 1), 3'd0, 13'(c0)});
    apb_write(32'h108 + 16 * index, {26'd0, 2'(stream), 3'd0, enable});
  endtask

  task automatic commit_table();
    logic [31:0] status;
    apb_write(32'h008, 32'd1);
    status = 32'd1;
    while (status[0]) begin
      apb_read(32'h008, status);
    end
  endtask

  // ------------------------------------------------------------------------
  // pixel input, driven on the falling edge
  // ------------------------------------------------------------------------

  // row_hold of the cycle that has just ended
  logic hold_before;
  int   last_start;

  always @(posedge clk) begin
    hold_before = row_hold;
  end

  task automatic frame_start();
    @(negedge clk);
    pix_frame_start = 1'b1;
    @(negedge clk);
    pix_frame_start = 1'b0;
    frame_number = frame_number + 1;
    row_number   = 0;
    for (int i = 0; i < ROI_COUNT; i++) begin
      active_enable[i] = staged_enable[i];
      active_stream[i] = staged_stream[i];
      active_first[i]  = staged_first[i];
      active_last[i]   = staged_last[i];
      active_c0[i]     = staged_c0[i];
      active_width[i]  = staged_width[i];
    end
  endtask

  // Rows start only when they are accepted, so every started row is
  // expected. Inputs change only on the falling edge, so a call that
  // comes at a rising edge waits half a cycle first.
  task automatic send_row();
    int c1;
    if (clk) begin
      @(negedge clk);
    end
    while (hold_before || cycle - last_start < 256) begin
      @(negedge clk);
    end
    last_start = cycle;
    for (int i = 0; i < ROI_COUNT; i++) begin
      if (active_enable[i] && active_first[i] <= row_number && row_number <= active_last[i]) begin
        int s;
        int n;
        s  = active_stream[i];
        n  = packet_count[s];
        c1 = active_c0[i] + active_width[i] - 1;
        packet_roi[s][n]   = i;
        packet_row[s][n]   = row_number;
        packet_frame[s][n] = frame_number;
        packet_c0[s][n]    = active_c0[i];
        packet_c1[s][n]    = (c1 > 8191) ? 8191 : c1;
        packet_line[s][n]  = row_number - active_first[i];
        packet_count[s]    = n + 1;
      end
    end
    for (int b = 0; b < 256; b++) begin
      pix_row_start = b == 0;
      pix_row_end   = b == 255;
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 8; l++) begin
          pix_data[128*s + 16*l +: 16] = pixel(frame_number, row_number, 2048 * s + 8 * b + l);
        end
      end
      @(negedge clk);
    end
    pix_row_start = 1'b0;
    pix_row_end   = 1'b0;
    row_number    = row_number + 1;
  endtask

  // ------------------------------------------------------------------------
  // output streams
  // ------------------------------------------------------------------------

  // ready is dropped at random, in bursts of random length, or for a stall
  int   ready_percent [4];
  int   stall_until   [4];
  int   burst_high    [4];
  int   burst_low     [4];
  int   burst_left    [4];
  logic burst_ready   [4];

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (burst_high[s] > 0) begin
        if (burst_left[s] == 0) begin
          burst_ready[s] = !burst_ready[s];
          burst_left[s]  = 1 + $urandom % (burst_ready[s] ? burst_high[s] : burst_low[s]);
        end
        burst_left[s] = burst_left[s] - 1;
      end else begin
        burst_ready[s] = 1'b1;
      end
      out_ready[s] = cycle >= stall_until[s] && burst_ready[s] && ($urandom % 100) < ready_percent[s];
    end
  end

  logic [511:0] data_before;
  logic [3:0]   valid_before;
  logic [3:0]   ready_before;
  logic [3:0]   last_before;

  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int s = 0; s < 4; s++) begin
      // a beat offered stays until it is taken
      if (valid_before[s] && !ready_before[s]) begin
        check(out_valid[s] && out_data[128*s +: 128] == data_before[128*s +: 128] && out_last[s] == last_before[s],
              $sformatf("stream %0d changed a beat that was not taken", s));
      end

      if (out_valid[s] && out_ready[s]) begin
        int           n;
        int           k;
        int           beats;
        logic [127:0] expected;
        n = packet_done[s];
        k = beat_index[s];
        if (n >= packet_count[s]) begin
          check(1'b0, $sformatf("stream %0d sent a beat that no packet expects", s));
        end else begin
          beats    = (packet_c1[s][n] - packet_c0[s][n]) / 8 + 1;
          expected = '0;
          if (k == 0) begin
            expected[15:0]  = 16'(packet_frame[s][n]);
            expected[31:16] = 16'(packet_row[s][n]);
            expected[47:32] = 16'(packet_roi[s][n]);
            expected[63:48] = 16'(packet_line[s][n]);
            expected[79:64] = 16'(packet_c0[s][n]);
            expected[95:80] = 16'(packet_c1[s][n] - packet_c0[s][n] + 1);
          end else begin
            for (int l = 0; l < 8; l++) begin
              int column;
              column = packet_c0[s][n] + 8 * (k - 1) + l;
              if (column <= packet_c1[s][n]) begin
                expected[16*l +: 16] = pixel(packet_frame[s][n], packet_row[s][n], column);
              end
            end
          end
          check(out_data[128*s +: 128] == expected,
                $sformatf("stream %0d packet %0d (ROI %0d row %0d) beat %0d: %h expected %h", s, n,
                          packet_roi[s][n], packet_row[s][n], k, out_data[128*s +: 128], expected));
          check(out_last[s] == (k == beats), $sformatf("stream %0d packet %0d beat %0d last flag", s, n, k));
          if (k == beats) begin
            packet_end[s][n] = cycle;
            packet_done[s]   = n + 1;
            beat_index[s]    = 0;
          end else begin
            beat_index[s] = k + 1;
          end
        end
      end
    end
    data_before  = out_data;
    valid_before = out_valid;
    ready_before = out_ready;
    last_before  = out_last;
  end

  task automatic wait_for_packets(input int limit, input string name);
    int   start;
    logic finished;
    start    = cycle;
    finished = 1'b0;
    while (!finished && cycle - start < limit) begin
      @(posedge clk);
      finished = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (packet_done[s] < packet_count[s]) begin
          finished = 1'b0;
        end
      end
    end
    check(finished, $sformatf("%s: packets missing after %0d cycles", name, limit));
    $display("%-9s packets %0d %0d %0d %0d, errors %0d", name,
             packet_done[0], packet_done[1], packet_done[2], packet_done[3], errors);
  endtask

  // ------------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------------

  initial begin
    logic [31:0] identity;
    int          first_packet [4];
    real         pixels_per_cycle;

    errors          = 0;
    cycle           = 0;
    frame_number    = 0;
    row_number      = 0;
    last_start      = -1000;
    hold_before     = 1'b1;
    pix_data        = '0;
    pix_frame_start = 1'b0;
    pix_row_start   = 1'b0;
    pix_row_end     = 1'b0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    valid_before    = '0;
    ready_before    = '0;
    for (int s = 0; s < 4; s++) begin
      packet_count[s]  = 0;
      packet_done[s]   = 0;
      beat_index[s]    = 0;
      ready_percent[s] = 100;
      stall_until[s]   = 0;
      burst_high[s]    = 0;
      burst_low[s]     = 0;
      burst_left[s]    = 0;
      burst_ready[s]   = 1'b1;
    end
    for (int i = 0; i < ROI_COUNT; i++) begin
      staged_enable[i] = 1'b0;
      active_enable[i] = 1'b0;
    end

    // both resets at their minimum length
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    apb_read(32'h000, identity);
    check(identity == 32'h524F_4901, $sformatf("ID reads %h", identity));

    // ROIs across every partition boundary, phases 0, 3, 5 and 7
    stage_roi(0, 1'b1, 3, 0, 5,  3,    2048);
    stage_roi(1, 1'b1, 2, 1, 9,  2040, 20);
    stage_roi(2, 1'b1, 2, 0, 9,  5000, 1);
    stage_roi(3, 1'b1, 1, 2, 7,  6141, 700);
    stage_roi(4, 1'b1, 0, 0, 9,  8000, 192);
    stage_roi(5, 1'b1, 0, 3, 4,  8190, 2048);
    stage_roi(6, 1'b1, 3, 0, 9,  4095, 2);
    stage_roi(7, 1'b0, 2, 0, 9,  100,  100);
    stage_roi(8, 1'b1, 1, 5, 9,  0,    8);
    commit_table();
    frame_start();

    // A slow link on stream 1, single drops on stream 2 and a long stall on
    // stream 3, whose lines then fill its places and hold its banks.
    ready_percent[1] = 50;
    ready_percent[2] = 90;
    stall_until[3]   = cycle + 1500;
    for (int r = 0; r < 10; r++) begin
      send_row();
    end
    wait_for_packets(20000, "functional");

    // sustained workload of the plan, one 2,048-pixel ROI per stream
    for (int s = 0; s < 4; s++) begin
      ready_percent[s] = 100;
    end
    stage_roi(0, 1'b1, 0, 0, 4095, 3,    2048);
    stage_roi(1, 1'b1, 1, 0, 4095, 2051, 2048);
    stage_roi(2, 1'b1, 2, 0, 4095, 4099, 2048);
    stage_roi(3, 1'b1, 3, 0, 4095, 6143, 2048);
    for (int i = 4; i < 9; i++) begin
      stage_roi(i, 1'b0, 0, 0, 0, 0, 1);
    end
    commit_table();
    frame_start();
    for (int s = 0; s < 4; s++) begin
      first_packet[s] = packet_count[s];
    end
    for (int r = 0; r < 24; r++) begin
      send_row();
    end
    wait_for_packets(20000, "workload");

    // rows 6 to 22 of the workload are the steady window
    pixels_per_cycle = 0.0;
    for (int s = 0; s < 4; s++) begin
      pixels_per_cycle = pixels_per_cycle + 16.0 * 2048.0
                         / real'(packet_end[s][first_packet[s] + 22] - packet_end[s][first_packet[s] + 6]);
    end
    $display("workload  %0.2f pixels per cycle", pixels_per_cycle);
    check(pixels_per_cycle >= 31.0, "workload below 31.0 pixels per cycle");

    // bursts of ready around the length of the read pipeline, which move
    // lines through the stream buffers and pause the streams
    burst_high[0] = 40;
    burst_low[0]  = 40;
    burst_high[1] = 20;
    burst_low[1]  = 3;
    burst_high[2] = 40;
    burst_low[2]  = 60;
    burst_high[3] = 300;
    burst_low[3]  = 300;
    for (int r = 0; r < 12; r++) begin
      send_row();
    end
    wait_for_packets(40000, "throttle");

    if (errors == 0) begin
      $display("PASS top_smoke_tb");
    end else begin
      $display("FAIL top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL top_smoke_tb: watchdog");
    $finish;
  end

endmodule
