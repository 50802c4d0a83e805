// ==========================================================================
// roi_scheduler_tb.sv : directed unit testbench of the ROI scheduler
// ==========================================================================

`timescale 1ns/1ps

module roi_scheduler_tb;

  import roi_pkg::*;

  localparam int ROI_COUNT   = 32;
  localparam int MAX_CYCLES  = 262144;
  localparam int TABLES      = 16;
  localparam int QUEUE_DEPTH = 1024;

  typedef struct packed {
    logic        enable;
    logic [1:0]  stream;
    logic [11:0] row_first;
    logic [11:0] row_last;
    logic [12:0] col_first;
    logic [10:0] width_m1;
  } entry_t;

  typedef struct packed {
    logic [31:0] earliest;
    logic [2:0]  bank;
    logic [15:0] frame;
    logic [11:0] row;
    logic [5:0]  roi;
    logic [11:0] line;
    logic [12:0] c0;
    logic [12:0] c1;
  } task_t;

  // ==========================================================================
  // clocks, resets and the units under test
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #0.5  clk  = ~clk;
  always #4.85 pclk = ~pclk;

  logic                               core_rst_n = 1'b0;
  logic                               apb_rst_n  = 1'b0;
  logic                               test_mode  = 1'b0;
  logic                               apb_psel    = 1'b0;
  logic                               apb_penable = 1'b0;
  logic                               apb_pwrite  = 1'b0;
  logic [11:0]                        apb_paddr   = '0;
  logic [31:0]                        apb_pwdata  = '0;
  logic [31:0]                        apb_prdata;
  logic                               apb_pready;
  logic                               apb_pslverr;
  logic [ROI_COUNT*ENTRY_BITS-1:0]    stage_table;
  logic                               commit_req_p;
  logic                               commit_ack_p;
  logic                               commit_req_c;
  logic                               commit_ack_c;
  logic [79:0]                        counters_c;
  logic [79:0]                        counters_p;
  logic                               pix_frame_start = 1'b0;
  logic                               pix_row_start   = 1'b0;
  logic                               pix_row_end     = 1'b0;
  logic                               row_hold;
  logic                               store_start;
  logic [2:0]                         store_bank;
  logic                               frame_copy;
  logic [7:0]                         win_op;
  logic                               win_target;
  logic [31:0]                        win_first;
  logic [31:0]                        win_last;
  logic [3:0]                         task_valid;
  logic [3:0]                         task_ready = '0;
  logic [11:0]                        task_bank;
  logic [63:0]                        task_frame;
  logic [47:0]                        task_row;
  logic [23:0]                        task_roi;
  logic [47:0]                        task_line;
  logic [51:0]                        task_c0;
  logic [51:0]                        task_c1;
  logic [3:0]                         done_valid = '0;
  logic [11:0]                        done_bank  = '0;

  apb_regs #(
    .ROI_COUNT (ROI_COUNT)
  ) u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .stage_table (stage_table),
    .commit_req  (commit_req_p),
    .commit_ack  (commit_ack_p),
    .counters    (counters_p)
  );

  table_crossing u_crossing (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .clk          (clk),
    .crst_n       (core_rst_n),
    .commit_req_p (commit_req_p),
    .commit_req_c (commit_req_c),
    .commit_ack_c (commit_ack_c),
    .commit_ack_p (commit_ack_p),
    .counters_c   (counters_c),
    .counters_p   (counters_p)
  );

  roi_scheduler #(
    .ROI_COUNT (ROI_COUNT)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .pix_frame_start (pix_frame_start),
    .pix_row_start   (pix_row_start),
    .pix_row_end     (pix_row_end),
    .row_hold        (row_hold),
    .commit_req      (commit_req_c),
    .commit_ack      (commit_ack_c),
    .stage_table     (stage_table),
    .counters        (counters_c),
    .store_start     (store_start),
    .store_bank      (store_bank),
    .frame_copy      (frame_copy),
    .win_op          (win_op),
    .win_target      (win_target),
    .win_first       (win_first),
    .win_last        (win_last),
    .task_valid      (task_valid),
    .task_ready      (task_ready),
    .task_bank       (task_bank),
    .task_frame      (task_frame),
    .task_row        (task_row),
    .task_roi        (task_roi),
    .task_line       (task_line),
    .task_c0         (task_c0),
    .task_c1         (task_c1),
    .done_valid      (done_valid),
    .done_bank       (done_bank)
  );

  // ==========================================================================
  // results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int cycle  = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // ==========================================================================
  // pin schedule and drivers
  // ==========================================================================

  // Inputs of the clk domain change 0.1 ns after the rising edge and are
  // sampled by the model at the falling edge, where every output is stable.
  bit   schedule_frame [0:MAX_CYCLES-1];
  bit   schedule_start [0:MAX_CYCLES-1];
  bit   schedule_end   [0:MAX_CYCLES-1];
  int   reset_until    = 0;
  int   ready_mode [0:3];
  logic [7:0] done_withheld = '0;

  // done reports of the segment issue stand-in
  int         done_due  [0:3][0:QUEUE_DEPTH-1];
  logic [2:0] done_of   [0:3][0:QUEUE_DEPTH-1];
  bit         done_sent [0:3][0:QUEUE_DEPTH-1];
  int         done_head [0:3];
  int         done_tail [0:3];

  always @(posedge clk) begin
    #0.1;
    cycle = cycle + 1;
    if (cycle >= MAX_CYCLES) begin
      $display("FAIL: testbench ran out of cycles");
      failed++;
      finish_run();
    end
    core_rst_n      = cycle >= reset_until;
    pix_frame_start = schedule_frame[cycle];
    pix_row_start   = schedule_start[cycle];
    pix_row_end     = schedule_end[cycle];

    for (int s = 0; s < 4; s++) begin
      case (ready_mode[s])
        0:       task_ready[s] = 1'b0;
        1:       task_ready[s] = 1'b1;
        default: task_ready[s] = ($urandom_range(0, 1) == 1);
      endcase

      // the first report that is due and not withheld
      done_valid[s] = 1'b0;
      for (int k = done_head[s]; k != done_tail[s]; k = (k + 1) % QUEUE_DEPTH) begin
        if (!done_valid[s] && !done_sent[s][k] && done_due[s][k] <= cycle && !done_withheld[done_of[s][k]]) begin
          done_valid[s]       = 1'b1;
          done_bank[3*s +: 3] = done_of[s][k];
          done_sent[s][k]     = 1'b1;
        end
      end
      while (done_head[s] != done_tail[s] && done_sent[s][done_head[s]]) begin
        done_head[s] = (done_head[s] + 1) % QUEUE_DEPTH;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    read_data   = apb_prdata;
    error       = apb_pslverr;
    check(apb_pready === 1'b1, "pready is 1");
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    check(error === error_expected, $sformatf("write 0x%03h error %0b, expected %0b", address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic error_expected);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    check(error === error_expected, $sformatf("read 0x%03h error %0b, expected %0b", address, error, error_expected));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    check(data === expected, $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // ==========================================================================
  // tables
  // ==========================================================================

  entry_t tables [0:TABLES-1][0:ROI_COUNT-1];

  function automatic entry_t roi(input int stream, input int row_first, input int row_last,
                                 input int col_first, input int width_m1);
    entry_t entry;
    entry.enable    = 1'b1;
    entry.stream    = 2'(stream);
    entry.row_first = 12'(row_first);
    entry.row_last  = 12'(row_last);
    entry.col_first = 13'(col_first);
    entry.width_m1  = 11'(width_m1);
    return entry;
  endfunction

  function automatic logic [12:0] end_column(input entry_t entry);
    logic [13:0] sum;
    sum = 14'(entry.col_first) + 14'(entry.width_m1);
    return (sum > 14'd8191) ? 13'd8191 : sum[12:0];
  endfunction

  function automatic logic active_on(input entry_t entry, input logic [11:0] row);
    return entry.enable && entry.row_first <= row && row <= entry.row_last;
  endfunction

  function automatic logic [1023:0] expected_mask(input int id, input logic [11:0] row);
    logic [1023:0] mask;
    entry_t        e;
    mask = '0;
    for (int i = 0; i < ROI_COUNT; i++) begin
      e = tables[id][i];
      if (active_on(e, row)) begin
        for (int b = int'(e.col_first >> 3); b <= int'(end_column(e) >> 3); b++) begin
          mask[b] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [ROI_COUNT-1:0] expected_vector(input int id, input logic [11:0] row);
    logic [ROI_COUNT-1:0] vector;
    for (int i = 0; i < ROI_COUNT; i++) begin
      vector[i] = active_on(tables[id][i], row);
    end
    return vector;
  endfunction

  task automatic clear_table(input int id);
    for (int i = 0; i < ROI_COUNT; i++) begin
      tables[id][i] = '0;
    end
  endtask

  task automatic stage(input int id);
    entry_t e;
    for (int i = 0; i < ROI_COUNT; i++) begin
      e = tables[id][i];
      apb_write(12'h100 + 12'(16*i), {4'd0, e.row_last, 4'd0, e.row_first}, 1'b0);
      apb_write(12'h104 + 12'(16*i), {5'd0, e.width_m1, 3'd0, e.col_first}, 1'b0);
      apb_write(12'h108 + 12'(16*i), {26'd0, e.stream, 3'd0, e.enable}, 1'b0);
    end
  endtask

  // ==========================================================================
  // reference model
  // ==========================================================================

  // tables
  int              model_active;
  int              model_pending;
  bit              model_pending_valid;

  // framing
  bit              hold_last;
  bit              start_last;
  bit              start_before;
  bit              model_in_row;
  bit              model_row_live;
  int              model_row_start;
  logic [11:0]     model_row_number;
  logic [15:0]     model_row_frame;
  int              model_row_table;
  logic [ROI_COUNT-1:0] model_row_vector;
  logic [2:0]      model_row_bank;
  bit              model_row_stored;
  logic [11:0]     model_row_next;
  logic [15:0]     model_frame;
  logic [15:0]     model_errhold;
  logic [15:0]     model_errgap;
  logic [15:0]     model_errend;
  logic [15:0]     model_errstray;
  logic [79:0]     counters_history [0:2];
  int              last_accept;
  int              reset_seen;

  // decisions expected two cycles after the pins
  bit              expect_store   [0:7];
  logic [1023:0]   expect_mask    [0:7];
  bit              expect_frame   [0:7];

  // masks of the partitions
  logic [1023:0]   mask_next;
  logic [1023:0]   mask_row0;
  logic [1023:0]   mask_current;

  // banks
  bit              bank_busy [0:7];
  int              bank_left [0:7];
  logic [2:0]      claims [0:63];
  int              claim_count;

  // expected tasks per stream
  task_t           expected [0:3][0:QUEUE_DEPTH-1];
  int              expected_head [0:3];
  int              expected_tail [0:3];
  int              handed_over;
  bit              was_valid [0:3];
  bit              was_taken [0:3];
  logic [74:0]     was_fields [0:3];

  function automatic logic [74:0] fields_of(input int s);
    return {task_bank[3*s +: 3], task_frame[16*s +: 16], task_row[12*s +: 12], task_roi[6*s +: 6],
            task_line[12*s +: 12], task_c0[13*s +: 13], task_c1[13*s +: 13]};
  endfunction

  task automatic model_reset();
    model_active        = 0;
    model_pending_valid = 1'b0;
    start_last          = 1'b0;
    start_before        = 1'b0;
    model_in_row        = 1'b0;
    model_row_live      = 1'b0;
    model_row_next      = '0;
    model_frame         = '0;
    model_errhold       = '0;
    model_errgap        = '0;
    model_errend        = '0;
    model_errstray      = '0;
    last_accept         = -1000;
    mask_next           = '0;
    mask_row0           = '0;
    mask_current        = '0;
    for (int k = 0; k < 3; k++) begin
      counters_history[k] = '0;
    end
    for (int k = 0; k < 8; k++) begin
      expect_store[k] = 1'b0;
      expect_frame[k] = 1'b0;
      bank_busy[k]    = 1'b0;
      bank_left[k]    = 0;
    end
    for (int s = 0; s < 4; s++) begin
      expected_head[s] = 0;
      expected_tail[s] = 0;
      done_head[s]     = 0;
      done_tail[s]     = 0;
      was_valid[s]     = 1'b0;
    end
  endtask

  task automatic release_bank_task(input logic [2:0] bank);
    bank_left[bank] = bank_left[bank] - 1;
    check(bank_left[bank] >= 0, $sformatf("done report of bank %0d without a task", bank));
    if (bank_left[bank] == 0) begin
      bank_busy[bank] = 1'b0;
    end
  endtask

  // The row end is registered 256 cycles after the row start, and the row
  // counts as stored STORE_DELAY cycles later.
  task automatic push_tasks();
    entry_t e;
    task_t  t;
    int     s;
    for (int i = 0; i < ROI_COUNT; i++) begin
      if (model_row_vector[i]) begin
        e          = tables[model_row_table][i];
        s          = e.stream;
        t.earliest = model_row_start + 256 + STORE_DELAY;
        t.bank     = model_row_bank;
        t.frame    = model_row_frame;
        t.row      = model_row_number;
        t.roi      = 6'(i);
        t.line     = model_row_number - e.row_first;
        t.c0       = e.col_first;
        t.c1       = end_column(e);
        expected[s][expected_tail[s]] = t;
        expected_tail[s] = (expected_tail[s] + 1) % QUEUE_DEPTH;
      end
    end
  endtask

  // the pins of one cycle
  task automatic model_pins();
    bit          frame;
    bit          start;
    bit          row_end;
    bit          close;
    bit          accepted;
    logic [11:0] number;
    int          beat;

    frame   = pix_frame_start;
    start   = pix_row_start;
    row_end = pix_row_end;

    for (int s = 0; s < 4; s++) begin
      if (done_valid[s]) begin
        release_bank_task(done_bank[3*s +: 3]);
      end
    end

    // acceptance
    close    = model_in_row | start_last | start_before | frame;
    accepted = start & ~hold_last & ~close;
    if (start & hold_last) begin
      model_errhold++;
    end else if (start & close) begin
      model_errgap++;
    end

    // row in progress
    if (model_in_row) begin
      beat = cycle - model_row_start;
      if (model_row_live) begin
        if (beat == 255 && row_end) begin
          model_row_live = 1'b0;
          if (model_row_stored) begin
            push_tasks();
          end
        end else if (beat == 255 || row_end) begin
          model_row_live = 1'b0;
          model_errend++;
          if (model_row_stored) begin
            bank_busy[model_row_bank] = 1'b0;
          end
        end
      end
      if (beat == 255) begin
        model_in_row = 1'b0;
      end
    end else if (row_end & ~accepted) begin
      model_errstray++;
    end

    // numbering and activation
    number = frame ? 12'd0 : model_row_next;
    if (frame) begin
      model_frame++;
      model_row_next = 12'(start);
      if (model_pending_valid) begin
        model_active        = model_pending;
        model_pending_valid = 1'b0;
      end
    end else if (start) begin
      model_row_next = model_row_next + 1'b1;
    end

    // accepted row
    if (accepted) begin
      model_in_row     = 1'b1;
      model_row_live   = ~row_end;
      model_row_start  = cycle;
      model_row_number = number;
      model_row_frame  = model_frame;
      model_row_table  = model_active;
      model_row_vector = expected_vector(model_active, number);
      model_row_stored = 1'b0;
      last_accept      = cycle;
      if (row_end) begin
        model_errend++;
      end else if (model_row_vector != '0) begin
        expect_store[(cycle + 2) % 8] = 1'b1;
        expect_mask[(cycle + 2) % 8]  = expected_mask(model_active, number);
      end
    end

    expect_frame[(cycle + 2) % 8] = frame;
    start_before = start_last;
    start_last   = start;
  endtask

  // the outputs of one cycle
  task automatic model_outputs();
    logic [1:0] op;
    int         low;
    int         high;
    bit         any_op;
    bit         any_next_op;
    task_t      t;
    logic [74:0] fields;

    // no unknown control output
    check((^{row_hold, store_start, frame_copy, win_op, win_target, task_valid, commit_ack_c, commit_req_c}) !== 1'bx,
          "control outputs known");

    // decisions
    check(store_start === expect_store[cycle % 8], $sformatf("store_start %0b, expected %0b", store_start, expect_store[cycle % 8]));
    if (frame_copy) begin
      check(expect_frame[cycle % 8], "frame_copy two cycles after a frame start");
    end

    any_op      = 1'b0;
    any_next_op = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (win_op[2*q +: 2] != 2'd0) begin
        any_op = 1'b1;
        if (!win_target) begin
          any_next_op = 1'b1;
        end
      end
    end
    check(!(store_start && any_next_op), "no next-row write while the current mask loads");
    check(!(frame_copy && any_op), "no window write while the row 0 mask is copied");

    if (frame_copy) begin
      mask_next = mask_row0;
    end

    if (store_start) begin
      mask_current = mask_next;
      if (expect_store[cycle % 8]) begin
        check(mask_current === expect_mask[cycle % 8], $sformatf("window mask of row %0d", model_row_number));
        check(!bank_busy[store_bank], $sformatf("claimed bank %0d is free", store_bank));
        model_row_bank = store_bank;
        claims[claim_count % 64] = store_bank;
        claim_count++;
        if (model_row_live) begin
          model_row_stored   = 1'b1;
          bank_busy[store_bank] = 1'b1;
          bank_left[store_bank] = $countones(model_row_vector);
        end
      end
    end
    expect_store[cycle % 8] = 1'b0;
    expect_frame[cycle % 8] = 1'b0;

    // window operations
    for (int q = 0; q < 4; q++) begin
      op = win_op[2*q +: 2];
      if (op == 2'd1) begin
        if (win_target) begin
          mask_row0[256*q +: 256] = '0;
        end else begin
          mask_next[256*q +: 256] = '0;
        end
      end else if (op == 2'd2) begin
        low  = 256 * q + win_first[8*q +: 8];
        high = 256 * q + win_last[8*q +: 8];
        check(low <= high, "window range in order");
        for (int b = low; b <= high; b++) begin
          if (win_target) begin
            mask_row0[b] = 1'b1;
          end else begin
            mask_next[b] = 1'b1;
          end
        end
      end else begin
        check(op == 2'd0, "window op code");
      end
    end

    // counters
    check(counters_c === counters_history[1], $sformatf("counters %h, expected %h", counters_c, counters_history[1]));

    // tasks
    for (int s = 0; s < 4; s++) begin
      if (was_valid[s] && !was_taken[s]) begin
        check(task_valid[s] === 1'b1 && fields_of(s) === was_fields[s], $sformatf("stream %0d task held stable", s));
      end
      if (task_valid[s]) begin
        t = expected[s][expected_head[s]];
        fields = {t.bank, t.frame, t.row, t.roi, t.line, t.c0, t.c1};
        if (expected_head[s] == expected_tail[s]) begin
          check(1'b0, $sformatf("stream %0d task roi %0d row %0d not expected", s, task_roi[6*s +: 6], task_row[12*s +: 12]));
        end else if (task_ready[s]) begin
          check(fields_of(s) === fields, $sformatf("stream %0d task %h, expected %h", s, fields_of(s), fields));
          check(cycle >= t.earliest, $sformatf("stream %0d task before its row was stored", s));
          expected_head[s] = (expected_head[s] + 1) % QUEUE_DEPTH;
          done_due[s][done_tail[s]] = cycle + $urandom_range(3, 40);
          done_of[s][done_tail[s]]  = task_bank[3*s +: 3];
          done_sent[s][done_tail[s]] = 1'b0;
          done_tail[s] = (done_tail[s] + 1) % QUEUE_DEPTH;
          handed_over++;
        end
      end
      was_valid[s]  = task_valid[s];
      was_taken[s]  = task_valid[s] & task_ready[s];
      was_fields[s] = fields_of(s);
    end
  endtask

  always @(negedge clk) begin
    if (!core_rst_n) begin
      model_reset();
      reset_seen = cycle;
    end else begin
      if (cycle > reset_seen + 1) begin
        model_outputs();
      end
      model_pins();
    end
    counters_history[2] = counters_history[1];
    counters_history[1] = counters_history[0];
    counters_history[0] = {model_frame, model_errstray, model_errend, model_errgap, model_errhold};
    hold_last = row_hold;
  end

  // ==========================================================================
  // measurements
  // ==========================================================================

  // Hand-over spacing of consecutive tasks of one row on one stream, and the
  // time from each row start to row_hold low, while `measuring` is set.
  bit          measuring = 1'b0;
  int          last_handover [0:3];
  logic [11:0] last_row [0:3];
  int          spacing_total = 0;
  int          spacing_count = 0;
  int          spacing_worst = 0;
  int          hold_since    = -1;
  bit          hold_risen    = 1'b0;
  int          hold_worst    = 0;

  always @(negedge clk) begin
    if (measuring && core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (task_valid[s] && task_ready[s]) begin
          if (last_handover[s] >= 0 && last_row[s] == task_row[12*s +: 12]) begin
            spacing_total = spacing_total + (cycle - last_handover[s]);
            spacing_count = spacing_count + 1;
            if (cycle - last_handover[s] > spacing_worst) begin
              spacing_worst = cycle - last_handover[s];
            end
          end
          last_handover[s] = cycle;
          last_row[s]      = task_row[12*s +: 12];
        end
      end
      if (pix_row_start) begin
        hold_since = cycle;
        hold_risen = 1'b0;
      end else if (hold_since >= 0 && row_hold) begin
        hold_risen = 1'b1;
      end else if (hold_since >= 0 && hold_risen) begin
        if (cycle - hold_since > hold_worst) begin
          hold_worst = cycle - hold_since;
        end
        hold_since = -1;
      end
    end
  end

  // ==========================================================================
  // sequence helpers
  // ==========================================================================

  int next_start_allowed = 0;

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // one row at the first cycle the timing generator may start it
  task automatic row(input int end_beat, output int start);
    @(negedge clk);
    while (row_hold || !core_rst_n || cycle + 1 < next_start_allowed) begin
      @(negedge clk);
    end
    start = cycle + 1;
    schedule_start[start] = 1'b1;
    if (end_beat >= 0) begin
      schedule_end[start + end_beat] = 1'b1;
    end
    next_start_allowed = start + 256;
  endtask

  task automatic rows(input int count);
    int start;
    for (int k = 0; k < count; k++) begin
      row(255, start);
    end
  endtask

  // a frame start followed by its row 0 in the next cycle
  task automatic frame(input int gap_to_row0);
    int start;
    @(negedge clk);
    while (row_hold || !core_rst_n || cycle + 1 + gap_to_row0 < next_start_allowed) begin
      @(negedge clk);
    end
    schedule_frame[cycle + 1] = 1'b1;
    if (gap_to_row0 > 0) begin
      start = cycle + 1 + gap_to_row0;
      schedule_start[start] = 1'b1;
      schedule_end[start + 255] = 1'b1;
      next_start_allowed = start + 256;
    end
  endtask

  task automatic wait_rows_done();
    wait_cycle(next_start_allowed + 8);
  endtask

  task automatic wait_tasks_done();
    bit empty;
    empty = 1'b0;
    while (!empty) begin
      @(negedge clk);
      empty = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (expected_head[s] != expected_tail[s] || done_head[s] != done_tail[s] || task_valid[s]) begin
          empty = 1'b0;
        end
      end
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic commit_and_wait(input int id);
    logic [31:0] data;
    apb_write(12'h008, 32'd1, 1'b0);
    data = 32'd1;
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = id;
    model_pending_valid = 1'b1;
  endtask

  task automatic set_ready(input int mode);
    for (int s = 0; s < 4; s++) begin
      ready_mode[s] = mode;
    end
  endtask

  task automatic check_counters_over_apb();
    repeat (40) @(negedge clk);
    apb_expect(12'h010, {16'd0, model_errhold});
    apb_expect(12'h014, {16'd0, model_errgap});
    apb_expect(12'h018, {16'd0, model_errend});
    apb_expect(12'h01C, {16'd0, model_errstray});
    apb_expect(12'h020, {16'd0, model_frame});
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    apb_rst_n = 1'b0;
    repeat (cycles) @(negedge pclk);
    apb_rst_n = 1'b1;
    for (int i = 0; i < ROI_COUNT; i++) begin
      tables[15][i] = '0;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    reset_until = cycle + 1 + cycles;
    next_start_allowed = reset_until;
    wait_cycle(reset_until);
  endtask

  // ==========================================================================
  // tests
  // ==========================================================================

  task automatic test_reset_hold();
    int released;
    int low_at;
    check(row_hold === 1'b1 && !core_rst_n, "row_hold high in reset");
    released = reset_until;
    wait_cycle(released);
    low_at = -1;
    while (low_at < 0 && cycle < released + 40) begin
      @(negedge clk);
      if (!row_hold) begin
        low_at = cycle;
      end
    end
    check(low_at >= 0 && low_at - released <= 16, $sformatf("row_hold low %0d cycles after reset", low_at - released));
    $display("FIGURE row_hold_after_reset %0d cycles", low_at - released);

    // a row start in the first cycle after row_hold was low
    schedule_start[low_at + 1] = 1'b1;
    schedule_end[low_at + 256] = 1'b1;
    next_start_allowed = low_at + 257;
    wait_rows_done();
  endtask

  task automatic test_apb_registers();
    logic [31:0] data;
    apb_expect(12'h000, 32'h524F_4901);
    apb_expect(12'h004, 32'(ROI_COUNT));
    apb_expect(12'h008, 32'd0);
    apb_read(12'h00C, data, 1'b1);
    check(data === 32'd0, "unmapped read returns 0");
    apb_read(12'h300, data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_write(12'h000, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h010, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h10C, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h300, 32'hFFFF_FFFF, 1'b1);
    apb_expect(12'h10C, 32'd0);
    apb_expect(12'h000, 32'h524F_4901);
    apb_write(12'h008, 32'd0, 1'b0);
    apb_expect(12'h008, 32'd0);

    // reserved bits read 0
    apb_write(12'h1F0, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h1F4, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h1F8, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h1F0, 32'h0FFF_0FFF);
    apb_expect(12'h1F4, 32'h07FF_1FFF);
    apb_expect(12'h1F8, 32'h0000_0031);
    apb_write(12'h2F8, 32'h0000_0021, 1'b0);
    apb_expect(12'h2F8, 32'h0000_0021);
  endtask

  task automatic build_tables();
    // 1: a mix of spans, streams and edge cases
    clear_table(1);
    tables[1][0]  = roi(0, 0, 20, 3, 2047);
    tables[1][1]  = roi(1, 2, 5, 8000, 500);
    tables[1][2]  = roi(0, 0, 0, 100, 0);
    tables[1][3]  = roi(2, 1, 30, 2040, 20);
    tables[1][4]  = roi(3, 3, 10, 4096, 2047);
    tables[1][5]  = roi(0, 0, 100, 500, 100) & ~{1'b1, 50'd0};
    tables[1][6]  = roi(1, 10, 5, 0, 100);
    tables[1][7]  = roi(0, 1, 3, 50, 10);
    tables[1][20] = roi(2, 4, 6, 0, 7);
    tables[1][31] = roi(3, 0, 4095, 6143, 1800);
    tables[1][12] = roi(1, 7, 7, 8191, 0);

    // 2: every stream on every row
    clear_table(2);
    tables[2][3]  = roi(0, 0, 4095, 16, 31);
    tables[2][9]  = roi(1, 0, 4095, 2048, 63);
    tables[2][10] = roi(2, 0, 4095, 1000, 300);
    tables[2][30] = roi(3, 0, 4095, 7000, 15);
    tables[2][4]  = roi(0, 0, 4095, 4000, 200);

    // 3 to 8: small tables that differ in span and stream
    for (int id = 3; id <= 8; id++) begin
      clear_table(id);
      tables[id][id]      = roi(id % 4, 0, 4095, 64 * id, 8 * id);
      tables[id][id + 8]  = roi((id + 1) % 4, 1, 6, 1024 * (id - 2) + 5, 700);
      tables[id][id + 16] = roi((id + 2) % 4, 0, 2, 30, 2047);
    end

    // 10: 32 ROIs that all start on row 0, for a long row 0 list
    clear_table(10);
    for (int i = 0; i < ROI_COUNT; i++) begin
      tables[10][i] = roi(i % 4, 0, 4095, 250 * i, 64);
    end

    // 9: 32 overlapping ROIs, all on stream 1 and 2, some start later
    clear_table(9);
    for (int i = 0; i < ROI_COUNT; i++) begin
      tables[9][i] = roi(1 + (i % 2), i % 5, 40 - i, 200 * i, 96 + 8 * i);
    end
  endtask

  task automatic test_commit_and_rows();
    logic [31:0] data;
    int          start;
    stage(1);

    // busy refuses writes and a second commit
    apb_write(12'h008, 32'd1, 1'b0);
    apb_read(12'h008, data, 1'b0);
    check(data[0] === 1'b1, "busy after commit");
    apb_write(12'h008, 32'd1, 1'b1);
    apb_write(12'h100, 32'h0000_0777, 1'b1);
    apb_expect(12'h100, 32'h0014_0000);
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = 1;
    model_pending_valid = 1'b1;

    // rows before the frame start still use the old table
    set_ready(2);
    rows(2);
    frame(1);
    rows(12);

    // a frame start in the middle of a row leaves that row alone
    row(255, start);
    schedule_frame[start + 100] = 1'b1;
    rows(3);
    wait_rows_done();
    wait_tasks_done();
  endtask

  task automatic test_protocol_errors();
    int start;
    int first;

    // start too soon after an accepted one, and a start with a frame start
    row(255, start);
    schedule_start[start + 100] = 1'b1;
    wait_rows_done();
    frame(0);
    wait_cycle(next_start_allowed);
    @(negedge clk);
    while (row_hold) begin
      @(negedge clk);
    end
    first = cycle + 1;
    schedule_frame[first] = 1'b1;
    schedule_start[first] = 1'b1;
    schedule_start[first + 1] = 1'b1;
    schedule_start[first + 2] = 1'b1;
    schedule_start[first + 3] = 1'b1;
    next_start_allowed = first + 4;
    rows(3);

    // a start two cycles after a refused one, with nothing in between
    wait_rows_done();
    @(negedge clk);
    while (row_hold) begin
      @(negedge clk);
    end
    first = cycle + 1;
    schedule_frame[first] = 1'b1;
    schedule_start[first] = 1'b1;
    schedule_start[first + 2] = 1'b1;
    next_start_allowed = first + 3;
    rows(2);

    // hold and gap broken together count as a hold error
    row(255, start);
    wait_cycle(start + 4);
    check(row_hold === 1'b1, "row_hold high after a row start");
    schedule_start[start + 6] = 1'b1;
    wait_rows_done();

    // early end, missing end, end with the start, stray end
    row(100, start);
    row(-1, start);
    schedule_end[start + 256] = 1'b1;
    next_start_allowed = start + 300;
    row(0, start);
    wait_rows_done();
    wait_cycle(cycle + 10);
    schedule_end[cycle + 2] = 1'b1;
    next_start_allowed = cycle + 5;
    rows(2);
    wait_rows_done();
    wait_tasks_done();
    check_counters_over_apb();
    check(model_errhold == 16'd2 && model_errgap == 16'd6 && model_errend == 16'd3 && model_errstray == 16'd2,
          "planned error counts");
  endtask

  task automatic test_banks();
    int start;
    int first_claim;

    stage(2);
    commit_and_wait(2);
    frame(1);
    wait_rows_done();
    wait_tasks_done();

    // every bank taken while the streams are stopped, with a drop in the middle
    set_ready(0);
    first_claim = claim_count;
    row(255, start);
    row(255, start);
    row(120, start);
    for (int k = 0; k < 6; k++) begin
      row(255, start);
    end
    wait_rows_done();
    check(claims[(first_claim + 0) % 64] == 3'd0, "first row claims bank 0");
    check(claims[(first_claim + 1) % 64] == 3'd1, "second row claims bank 1");
    check(claims[(first_claim + 2) % 64] == 3'd2, "dropped row claims bank 2");
    check(claims[(first_claim + 3) % 64] == 3'd2, "bank 2 reused after the drop");
    for (int k = 4; k < 9; k++) begin
      check(claims[(first_claim + k) % 64] == 3'(k - 1), $sformatf("row %0d claims bank %0d", k, k - 1));
    end

    // no bank is left, so row_hold stays high and a start is refused
    repeat (500) begin
      @(negedge clk);
      check(row_hold === 1'b1, "row_hold high with every bank taken");
    end
    schedule_start[cycle + 1] = 1'b1;
    wait_cycle(cycle + 300);

    // only banks 5 and 3 report done: the lowest free bank is claimed first
    done_withheld = 8'b1101_0111;
    set_ready(1);
    row(255, start);
    row(255, start);
    wait_rows_done();
    check(claims[(first_claim + 9) % 64] == 3'd3, "lowest free bank 3 claimed");
    check(claims[(first_claim + 10) % 64] == 3'd5, "next free bank 5 claimed");
    done_withheld = '0;
    set_ready(2);
    wait_tasks_done();
  endtask

  task automatic test_commit_waits();
    logic [31:0] data;

    // stream 0 stops with rows of table 3 stored
    stage(3);
    commit_and_wait(3);
    frame(1);
    ready_mode[3] = 0;
    rows(3);
    wait_rows_done();
    stage(4);
    commit_and_wait(4);
    frame(1);
    wait_rows_done();

    // table 3 is retired but still referenced, so the next commit waits
    stage(5);
    apb_write(12'h008, 32'd1, 1'b0);
    repeat (3000) @(negedge clk);
    apb_read(12'h008, data, 1'b0);
    check(data[0] === 1'b1, "commit waits for rows of the retired table");
    set_ready(2);
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = 5;
    model_pending_valid = 1'b1;
    frame(1);
    rows(2);
    wait_rows_done();
    wait_tasks_done();
  endtask

  task automatic test_frame_during_commit();
    logic [31:0] data;
    stage(6);
    apb_write(12'h008, 32'd1, 1'b0);
    schedule_frame[cycle + 3] = 1'b1;
    rows(2);
    data = 32'd1;
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = 6;
    model_pending_valid = 1'b1;
    wait_rows_done();
    frame(1);
    rows(2);
    wait_rows_done();
    wait_tasks_done();
  endtask

  // starts launched against a low row_hold in the cycle the commit raises it
  int window_watch = 0;

  always @(negedge clk) begin
    if (window_watch != 0 && u_scheduler.commit_hold_next && !row_hold) begin
      if (window_watch == 1) begin
        schedule_start[cycle + 1] = 1'b1;
        schedule_end[cycle + 256] = 1'b1;
        next_start_allowed = cycle + 257;
      end else begin
        schedule_frame[cycle + 1] = 1'b1;
        schedule_start[cycle + 2] = 1'b1;
        schedule_end[cycle + 257] = 1'b1;
        next_start_allowed = cycle + 258;
      end
      window_watch = 0;
    end
  end

  task automatic test_response_window();
    logic [31:0] data;

    stage(7);
    wait_cycle(next_start_allowed + 2);
    window_watch = 1;
    apb_write(12'h008, 32'd1, 1'b0);
    check(window_watch == 0, "row start placed in the commit's response window");
    data = 32'd1;
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = 7;
    model_pending_valid = 1'b1;
    wait_rows_done();

    // a frame start in the window activates the pending table and restarts the commit
    stage(8);
    wait_cycle(next_start_allowed + 2);
    window_watch = 2;
    apb_write(12'h008, 32'd1, 1'b0);
    check(window_watch == 0, "frame start placed in the commit's response window");
    data = 32'd1;
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = 8;
    model_pending_valid = 1'b1;
    rows(2);
    frame(1);
    rows(2);
    wait_rows_done();
    wait_tasks_done();
  endtask

  // cycles of the late cut
  int cut_copy_cycle   = 0;
  int recommit_cycle   = 0;
  int row0_built_cycle = 0;
  bit cut_request_fell = 1'b0;

  always @(negedge clk) begin
    if (cut_copy_cycle > 0 && cycle > cut_copy_cycle) begin
      if (!commit_req_c) begin
        cut_request_fell = 1'b1;
      end else if (cut_request_fell && recommit_cycle == 0) begin
        recommit_cycle = cycle;
      end
      if (row0_built_cycle == 0 && u_scheduler.row0_done) begin
        row0_built_cycle = cycle;
      end
    end
  end

  task automatic test_apb_reset_cuts();
    logic [31:0] data;
    logic        error;

    // a commit cut early is discarded with the pending table
    stage(3);
    commit_and_wait(3);
    stage(9);
    apb_write(12'h008, 32'd1, 1'b0);
    apb_reset(4);
    apb_access(1'b0, 12'h000, 32'd0, data, error);
    check(data === 32'h524F_4901 && !error, "APB access in the first cycle after reset");
    model_pending_valid = 1'b0;
    apb_expect(12'h100, 32'd0);
    apb_expect(12'h108, 32'd0);
    repeat (400) @(negedge clk);
    frame(1);
    rows(2);
    wait_rows_done();
    wait_tasks_done();

    // a new commit right after the cut completes
    stage(9);
    commit_and_wait(9);
    frame(1);
    rows(3);
    wait_rows_done();

    // A cut right after the copy, and a new commit of the cleared staging table
    // before the row 0 list is built: the copy must be discarded all the same.
    stage(10);
    wait_rows_done();
    apb_write(12'h008, 32'd1, 1'b0);
    while (!u_scheduler.u_commit.copy_now) begin
      @(negedge clk);
    end
    cut_copy_cycle = cycle;
    schedule_start[cycle + 30] = 1'b1;
    next_start_allowed = cycle + 31;
    apb_reset(4);
    apb_write(12'h008, 32'd1, 1'b0);
    data = 32'd1;
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    $display("late cut: new request %0d cycles and row 0 list %0d cycles after the copy",
             recommit_cycle - cut_copy_cycle, row0_built_cycle - cut_copy_cycle);
    check(recommit_cycle > 0 && recommit_cycle < row0_built_cycle,
          $sformatf("new request (cycle %0d) before the row 0 list was built (cycle %0d)", recommit_cycle, row0_built_cycle));
    model_pending       = 15;
    model_pending_valid = 1'b1;
    frame(1);
    rows(2);
    wait_rows_done();
    wait_tasks_done();
    stage(9);
    commit_and_wait(9);
    frame(1);
    rows(2);
    wait_rows_done();

    // a commit cut after its acknowledge completes
    stage(4);
    apb_write(12'h008, 32'd1, 1'b0);
    while (!u_scheduler.commit_ack) begin
      @(negedge clk);
    end
    apb_reset(4);
    data = 32'd1;
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = 4;
    model_pending_valid = 1'b1;
    frame(1);
    rows(2);
    wait_rows_done();
    wait_tasks_done();
  endtask

  // 32 active ROIs per row, 16 on each of streams 1 and 2, with ready held high
  task automatic test_task_rate();
    stage(9);
    commit_and_wait(9);
    frame(1);
    set_ready(1);
    for (int s = 0; s < 4; s++) begin
      last_handover[s] = -1;
    end
    measuring = 1'b1;
    rows(6);
    wait_rows_done();
    wait_tasks_done();
    measuring = 1'b0;
    $display("FIGURE task_spacing_mean %0.2f cycles, worst %0d cycles, over %0d hand-overs",
             real'(spacing_total) / real'(spacing_count), spacing_worst, spacing_count);
    $display("FIGURE row_hold_after_row_start worst %0d cycles", hold_worst);
    check(spacing_count >= 100, "task spacing measured");
    check(hold_worst <= 64, $sformatf("row_hold low %0d cycles after a row start", hold_worst));
    set_ready(2);
  endtask

  task automatic test_core_reset_commit();
    logic [31:0] data;
    int          start;

    // rows in flight and a commit in its sort when the core reset comes
    stage(1);
    set_ready(2);
    row(255, start);
    wait_cycle(start + 200);
    apb_write(12'h008, 32'd1, 1'b0);
    repeat (30) @(negedge clk);
    core_reset(16);
    data = 32'd1;
    while (data[0]) begin
      apb_read(12'h008, data, 1'b0);
    end
    model_pending       = 1;
    model_pending_valid = 1'b1;
    check_counters_over_apb();
    frame(1);
    rows(4);
    wait_rows_done();
    wait_tasks_done();
    check_counters_over_apb();
  endtask

  // ==========================================================================
  // run
  // ==========================================================================

  task automatic progress(input string name);
    $display("%-34s cycle %6d  checks %7d  failed %0d  tasks %4d  claims %3d  errors %0d/%0d/%0d/%0d  frames %0d",
             name, cycle, passed, failed, handed_over, claim_count,
             model_errhold, model_errgap, model_errend, model_errstray, model_frame);
  endtask

  task automatic finish_run();
    $display("roi_scheduler_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "roi_scheduler_tb failed");
    end
    $finish;
  endtask

  initial begin
    for (int s = 0; s < 4; s++) begin
      ready_mode[s] = 1;
    end
    model_reset();
    reset_seen  = 0;
    handed_over = 0;
    claim_count = 0;
    build_tables();
    clear_table(0);
    clear_table(15);
    reset_until = 100;
    repeat (6) @(negedge pclk);
    apb_rst_n = 1'b1;

    test_reset_hold();
    progress("reset and row_hold");
    test_apb_registers();
    progress("APB registers");
    test_commit_and_rows();
    progress("commit and rows");
    test_protocol_errors();
    progress("protocol errors");
    test_banks();
    progress("banks");
    test_commit_waits();
    progress("commit waits for a retired table");
    test_frame_during_commit();
    progress("frame start during a commit");
    test_response_window();
    progress("response window");
    test_apb_reset_cuts();
    progress("APB reset cuts");
    test_task_rate();
    progress("task rate");
    test_core_reset_commit();
    progress("core reset during a commit");

    check(handed_over > 100, $sformatf("%0d tasks handed over", handed_over));
    finish_run();
  end

endmodule
