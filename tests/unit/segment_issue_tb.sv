// ==========================================================================
// segment_issue_tb.sv : self-checking unit bench of segment_issue
// ==========================================================================

`timescale 1ns / 1ps

module segment_issue_tb;

  import roi_pkg::*;

  localparam int MAX_TASKS = 256;
  localparam int RING      = 32;
  localparam int HISTORY   = 1 << 16;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ------------------------------------------------------------------------
  // device under test
  // ------------------------------------------------------------------------

  logic [3:0]               task_valid;
  logic [3:0]               task_ready;
  logic [11:0]              task_bank;
  logic [63:0]              task_frame;
  logic [47:0]              task_row;
  logic [23:0]              task_roi;
  logic [47:0]              task_line;
  logic [51:0]              task_c0;
  logic [51:0]              task_c1;
  logic [3:0]               done_valid;
  logic [11:0]              done_bank;
  logic [7:0]               cmd_read;
  logic [23:0]              cmd_bank;
  logic [63:0]              cmd_beat;
  logic [7:0]               cmd_emit;
  logic [23:0]              cmd_phase;
  logic [63:0]              cmd_mask;
  logic [15:0]              cmd_tag;
  logic [3:0]               land_valid_ahead;
  logic [3:0]               land_header_ahead;
  logic [3:0]               land_valid;
  logic [3:0]               land_header;
  logic [3:0]               header_push;
  logic [4*HEADER_BITS-1:0] header_fields;
  logic [3:0]               pause;
  logic [3:0]               sent;

  segment_issue dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .task_valid        (task_valid),
    .task_ready        (task_ready),
    .task_bank         (task_bank),
    .task_frame        (task_frame),
    .task_row          (task_row),
    .task_roi          (task_roi),
    .task_line         (task_line),
    .task_c0           (task_c0),
    .task_c1           (task_c1),
    .done_valid        (done_valid),
    .done_bank         (done_bank),
    .cmd_read          (cmd_read),
    .cmd_bank          (cmd_bank),
    .cmd_beat          (cmd_beat),
    .cmd_emit          (cmd_emit),
    .cmd_phase         (cmd_phase),
    .cmd_mask          (cmd_mask),
    .cmd_tag           (cmd_tag),
    .land_valid_ahead  (land_valid_ahead),
    .land_header_ahead (land_header_ahead),
    .header_push       (header_push),
    .header_fields     (header_fields),
    .pause             (pause),
    .sent              (sent)
  );

  // the packetizer holds the last register of the landing delay line
  always @(posedge clk) begin
    land_valid  <= land_valid_ahead;
    land_header <= land_header_ahead;
  end

  // ------------------------------------------------------------------------
  // task lists
  // ------------------------------------------------------------------------

  int          task_count   [4];
  logic [12:0] list_c0      [4][MAX_TASKS];
  logic [12:0] list_c1      [4][MAX_TASKS];
  logic [2:0]  list_bank    [4][MAX_TASKS];
  logic [15:0] list_frame   [4][MAX_TASKS];
  logic [11:0] list_row     [4][MAX_TASKS];
  logic [5:0]  list_roi     [4][MAX_TASKS];
  logic [11:0] list_line    [4][MAX_TASKS];

  int          offered      [4];
  int          pushed       [4];
  int          landed_task  [4];
  int          landed_slot  [4];

  int          errors;
  int          cycle;

  // bench controls per phase
  int          pause_percent;
  int          sent_percent;
  int          sent_delay;
  int          offer_percent;

  task automatic add_task(input int s, input int c0, input int c1, input int bank);
    int n;
    n = task_count[s];
    list_c0[s][n]    = 13'(c0);
    list_c1[s][n]    = 13'(c1);
    list_bank[s][n]  = 3'(bank);
    list_frame[s][n] = 16'($urandom);
    list_row[s][n]   = 12'($urandom);
    list_roi[s][n]   = 6'($urandom);
    list_line[s][n]  = 12'($urandom);
    task_count[s]    = n + 1;
  endtask

  function automatic int slots_of(input int s, input int n);
    return ((int'(list_c1[s][n]) - int'(list_c0[s][n])) >> 3) + 2;
  endfunction

  // pixel of a bank and column in the partition model
  function automatic logic [15:0] pixel(input logic [2:0] bank, input int column);
    return {bank, 13'(column)};
  endfunction

  // ------------------------------------------------------------------------
  // drivers, changed on the falling edge
  // ------------------------------------------------------------------------

  int landed_total   [4];
  int sent_total     [4];
  int landed_history [4][HISTORY];
  int sent_history   [4][HISTORY];
  int pause_history  [4][HISTORY];

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      // a task stays offered until it is taken
      if (!task_valid[s] || task_ready[s]) begin
        if (task_valid[s] && task_ready[s]) begin
          offered[s] = offered[s] + 1;
        end
        task_valid[s] = offered[s] < task_count[s] && ($urandom % 100) < offer_percent;
      end
      if (offered[s] < task_count[s]) begin
        task_bank[3*s +: 3]    = list_bank[s][offered[s]];
        task_frame[16*s +: 16] = list_frame[s][offered[s]];
        task_row[12*s +: 12]   = list_row[s][offered[s]];
        task_roi[6*s +: 6]     = list_roi[s][offered[s]];
        task_line[12*s +: 12]  = list_line[s][offered[s]];
        task_c0[13*s +: 13]    = list_c0[s][offered[s]];
        task_c1[13*s +: 13]    = list_c1[s][offered[s]];
      end

      pause[s] = ($urandom % 100) < pause_percent;
      sent[s]  = landed_history[s][(cycle - sent_delay) % HISTORY] > sent_total[s] && ($urandom % 100) < sent_percent;
      pause_history[s][cycle % HISTORY] = pause[s];
      if (sent[s]) begin
        sent_total[s] = sent_total[s] + 1;
      end
      sent_history[s][cycle % HISTORY] = sent_total[s];
    end
  end

  // ------------------------------------------------------------------------
  // partition model and checks, sampled on the rising edge
  // ------------------------------------------------------------------------

  // held beat of each extractor: bank, global beat, stream that read it
  logic [2:0]   held_bank   [8];
  int           held_beat   [8];
  int           held_stream [8];
  logic [127:0] landing      [RING][4];
  logic         landing_hit  [RING][4];
  int           done_cycle   [4][MAX_TASKS];
  logic [2:0]   done_banks   [4][MAX_TASKS];
  int           done_count   [4];
  int           done_checked [4];
  int           reserved     [4];
  int           slots_landed [4];
  int           first_land   [4];
  int           last_land    [4];
  int           gap_cycles   [4];

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      // bank conflicts and pause
      for (int q = 0; q < 4; q++) begin
        if (cmd_read[2*q] && cmd_read[2*q+1]) begin
          check(cmd_bank[6*q +: 3] != cmd_bank[6*q+3 +: 3], $sformatf("bank conflict in partition %0d", q));
        end
      end
      for (int x = 0; x < 8; x++) begin
        if (cmd_read[x] || cmd_emit[x]) begin
          check(pause_history[cmd_tag[2*x +: 2]][(cycle - 4) % HISTORY] == 0,
                $sformatf("stream %0d issued while paused", cmd_tag[2*x +: 2]));
        end
      end

      // extractor model
      for (int x = 0; x < 8; x++) begin
        logic [2:0]   phase;
        logic [7:0]   mask;
        logic [1:0]   stream;
        logic [127:0] beat;
        int           read_beat;
        int           ring;
        phase     = cmd_phase[3*x +: 3];
        mask      = cmd_mask[8*x +: 8];
        stream    = cmd_tag[2*x +: 2];
        read_beat = (x / 2) * 256 + int'(cmd_beat[8*x +: 8]);
        if (cmd_emit[x]) begin
          beat = '0;
          for (int l = 0; l < 8; l++) begin
            if (mask[l]) begin
              if (l < 8 - int'(phase)) begin
                check(held_stream[x] == int'(stream), $sformatf("extractor %0d emits a held beat of stream %0d for stream %0d",
                                                                x, held_stream[x], stream));
                beat[16*l +: 16] = pixel(held_bank[x], 8 * held_beat[x] + l + int'(phase));
              end else if (cmd_read[x]) begin
                beat[16*l +: 16] = pixel(cmd_bank[3*x +: 3], 8 * read_beat + l + int'(phase) - 8);
              end else begin
                beat[16*l +: 16] = 16'hDEAD;
              end
            end
          end
          ring = (cycle + LAND_LATENCY) % RING;
          landing[ring][stream]     = landing[ring][stream] | beat;
          landing_hit[ring][stream] = 1'b1;
        end
        if (cmd_read[x]) begin
          held_bank[x]   = cmd_bank[3*x +: 3];
          held_beat[x]   = read_beat;
          held_stream[x] = stream;
        end
      end

      // header FIFO writes and admission
      for (int s = 0; s < 4; s++) begin
        if (header_push[s]) begin
          int n;
          n = pushed[s];
          check(n < task_count[s], "header push without a task");
          check(header_fields[HEADER_BITS*s +: HEADER_BITS]
                == {list_frame[s][n], list_row[s][n], list_roi[s][n], list_line[s][n], list_c0[s][n],
                    12'(int'(list_c1[s][n]) - int'(list_c0[s][n]) + 1)},
                $sformatf("header fields of stream %0d task %0d", s, n));
          reserved[s] = reserved[s] + slots_of(s, n);
          pushed[s]   = n + 1;
        end
        check(reserved[s] - sent_history[s][(cycle - 3) % HISTORY] <= STREAM_PLACES,
              $sformatf("stream %0d reserved more than %0d places", s, STREAM_PLACES));
        if (done_valid[s]) begin
          done_cycle[s][done_count[s]] = cycle;
          done_banks[s][done_count[s]] = done_bank[3*s +: 3];
          done_count[s]                = done_count[s] + 1;
        end
      end

      // landing slots
      for (int s = 0; s < 4; s++) begin
        int ring;
        ring = cycle % RING;
        if (land_valid[s]) begin
          int           n;
          int           k;
          int           slots;
          logic [127:0] expected;
          n     = landed_task[s];
          k     = landed_slot[s];
          slots = slots_of(s, n);
          check(n < pushed[s], $sformatf("stream %0d lands before its header push", s));
          check(land_header[s] == (k == 0), $sformatf("stream %0d header flag, task %0d slot %0d", s, n, k - 1));
          expected = '0;
          if (k > 0) begin
            for (int l = 0; l < 8; l++) begin
              int column;
              column = int'(list_c0[s][n]) + 8 * (k - 1) + l;
              if (column <= int'(list_c1[s][n])) begin
                expected[16*l +: 16] = pixel(list_bank[s][n], column);
              end
            end
          end
          check(landing_hit[ring][s] == (k > 0), $sformatf("stream %0d emit presence, task %0d slot %0d", s, n, k - 1));
          check(landing[ring][s] == expected,
                $sformatf("stream %0d data, task %0d slot %0d: %h expected %h", s, n, k - 1, landing[ring][s], expected));
          if (slots_landed[s] == 0) begin
            first_land[s] = cycle;
          end else if (cycle != last_land[s] + 1) begin
            gap_cycles[s] = gap_cycles[s] + cycle - last_land[s] - 1;
          end
          last_land[s]    = cycle;
          slots_landed[s] = slots_landed[s] + 1;
          landed_total[s] = landed_total[s] + 1;
          if (k == slots - 1) begin
            check(done_checked[s] < done_count[s] && done_cycle[s][done_checked[s]] == cycle - 2
                  && done_banks[s][done_checked[s]] == list_bank[s][n],
                  $sformatf("stream %0d done report of task %0d", s, n));
            done_checked[s] = done_checked[s] + 1;
            landed_task[s]  = n + 1;
            landed_slot[s]  = 0;
          end else begin
            landed_slot[s] = k + 1;
          end
        end else begin
          check(!landing_hit[ring][s], $sformatf("stream %0d beat without a landing slot", s));
        end
        landing[ring][s]     = '0;
        landing_hit[ring][s] = 1'b0;
        landed_history[s][cycle % HISTORY] = landed_total[s];
      end
    end
  end

  // ------------------------------------------------------------------------
  // phases
  // ------------------------------------------------------------------------

  task automatic clear_lists();
    for (int s = 0; s < 4; s++) begin
      task_count[s]   = 0;
      offered[s]      = 0;
      pushed[s]       = 0;
      landed_task[s]  = 0;
      landed_slot[s]  = 0;
      landed_total[s] = 0;
      sent_total[s]   = 0;
      reserved[s]     = 0;
      done_count[s]   = 0;
      done_checked[s] = 0;
      slots_landed[s] = 0;
      gap_cycles[s]   = 0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      for (int s = 0; s < 4; s++) begin
        landed_history[s][h] = 0;
        sent_history[s][h]   = 0;
        pause_history[s][h]  = 0;
      end
    end
    for (int x = 0; x < 8; x++) begin
      held_stream[x] = -1;
    end
    for (int r = 0; r < RING; r++) begin
      for (int s = 0; s < 4; s++) begin
        landing[r][s]     = '0;
        landing_hit[r][s] = 1'b0;
      end
    end
  endtask

  task automatic reset_dut();
    rst_n      = 1'b0;
    task_valid = '0;
    pause      = '0;
    sent       = '0;
    repeat (4) @(posedge clk);
    clear_lists();
    @(negedge clk);
    rst_n = 1'b1;
    // the unit registers its reset once more
    @(negedge clk);
  endtask

  task automatic clear_statistics();
    for (int s = 0; s < 4; s++) begin
      slots_landed[s] = 0;
      gap_cycles[s]   = 0;
    end
  endtask

  task automatic run_until_done(input int limit, input string name);
    int start;
    logic finished;
    clear_statistics();
    start = cycle;
    finished = 1'b0;
    while (!finished && cycle - start < limit) begin
      @(posedge clk);
      finished = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (landed_task[s] < task_count[s] || landed_total[s] != sent_total[s]) begin
          finished = 1'b0;
        end
      end
    end
    check(finished, $sformatf("phase %s did not finish in %0d cycles", name, limit));
    for (int s = 0; s < 4; s++) begin
      check(done_checked[s] == done_count[s], $sformatf("stream %0d has extra done reports", s));
    end
    $display("phase %-10s %0d cycles, %0d %0d %0d %0d tasks, errors %0d", name, cycle - start,
             task_count[0], task_count[1], task_count[2], task_count[3], errors);
  endtask

  initial begin
    int c0;
    int width;

    errors = 0;
    cycle  = 0;
    task_valid = '0;
    task_bank  = '0;
    task_frame = '0;
    task_row   = '0;
    task_roi   = '0;
    task_line  = '0;
    task_c0    = '0;
    task_c1    = '0;

    // every phase at every partition boundary, widths around a beat
    pause_percent = 0;
    sent_percent  = 100;
    sent_delay    = 0;
    offer_percent = 100;
    reset_dut();
    for (int q = 1; q < 4; q++) begin
      for (int p = 0; p < 8; p++) begin
        for (int w = 0; w < 4; w++) begin
          width = (w == 0) ? 1 : (w == 1) ? 8 : (w == 2) ? 9 : 17;
          for (int shift = -2; shift <= 1; shift++) begin
            c0 = 2048 * q + 8 * shift + p;
            add_task((q + p + w) % 4, c0, c0 + width - 1, (q + shift + 2) % 8);
          end
        end
      end
    end
    run_until_done(20000, "boundary");

    // random tasks with pauses, slow links and gaps in the task supply
    pause_percent = 10;
    sent_percent  = 60;
    offer_percent = 70;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 40; n++) begin
        c0    = $urandom % 8192;
        width = ($urandom % 4 == 0) ? 1 + $urandom % 2048 : 1 + $urandom % 200;
        add_task(s, c0, (c0 + width - 1 > 8191) ? 8191 : c0 + width - 1, $urandom % 8);
      end
    end
    run_until_done(100000, "random");

    // a link that stops: admission holds the stream
    pause_percent = 0;
    sent_percent  = 5;
    offer_percent = 100;
    for (int n = 0; n < 3; n++) begin
      add_task(1, 100, 2147, n);
      add_task(2, 4000, 4100, n);
    end
    run_until_done(100000, "stall");

    // back-to-back short tasks of one stream leave no gap, one in three of
    // them a single pixel of two slots
    pause_percent = 0;
    sent_percent  = 100;
    offer_percent = 100;
    for (int n = 0; n < 60; n++) begin
      c0 = $urandom % 8000;
      add_task(3, c0, c0 + (n % 3 == 0 ? 0 : $urandom % 150), n % 8);
    end
    run_until_done(20000, "no-gap");
    check(gap_cycles[3] == 0, $sformatf("stream 3 left %0d idle cycles between tasks", gap_cycles[3]));

    // sustained workload of the plan, one 2,048-pixel ROI per stream, with
    // places returned as late as the packetizer returns them
    sent_delay = 2;
    for (int r = 0; r < 16; r++) begin
      add_task(0, 3,    2050, r % 8);
      add_task(1, 2051, 4098, r % 8);
      add_task(2, 4099, 6146, r % 8);
      add_task(3, 6143, 8190, r % 8);
    end
    run_until_done(40000, "workload");
    for (int s = 0; s < 4; s++) begin
      $display("stream %0d: %0d slots in %0d cycles, %0d idle", s, slots_landed[s],
               last_land[s] - first_land[s] + 1, gap_cycles[s]);
    end

    if (errors == 0) begin
      $display("PASS segment_issue_tb");
    end else begin
      $display("FAIL segment_issue_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
