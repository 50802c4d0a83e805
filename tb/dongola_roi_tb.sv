// ==========================================================================
// dongola_roi_tb.sv : self-checking top-level testbench of dongola_roi
// ==========================================================================

`timescale 1ns/1ps

module dongola_roi_tb;

  import roi_model::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // pclk is offset by PCLK_PHASE so that its edges never meet those of clk

  localparam real    PCLK_PERIOD       = 10.0;
  localparam real    PCLK_PHASE        = 0.35;
  localparam real    APB_RESET_DELAY   = 0.5;
  localparam real    APB_DRIVE_DELAY   = 1.0;
  localparam int     CORE_RESET_CYCLES = 16;
  localparam int     APB_RESET_CYCLES  = 4;
  localparam longint RUN_LIMIT         = 400000;
  localparam int     STALL_LIMIT       = 20000;
  localparam int     ERROR_LIMIT       = 20;
  localparam int     QUIET_CYCLES      = 100;
  localparam int     WAIT_LIMIT        = 60000;
  localparam int     EDGE_ROUNDS       = 8;
  localparam int     EDGE_SWEEPS       = 4;

  typedef enum int {
    ROW_OBEY,
    ROW_HOLD_ERROR,
    ROW_AFTER_START,
    ROW_AFTER_ACCEPTED,
    ROW_END_ONLY
  } row_kind_t;

  typedef enum int {
    INTENT_NONE,
    INTENT_ACCEPT,
    INTENT_HOLD,
    INTENT_GAP,
    INTENT_DROP
  } intent_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_DROPS,
    READY_STALLS
  } ready_mode_t;

  typedef struct packed {
    row_kind_t   kind;
    int          offset;
    int          end_beat;
    bit          frame_before;
    int          frame_lead;
    bit          frame_with;
    int          idle_before;
    bit          key_given;
    int unsigned key;
    bit          invert;
  } row_request_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk             = 1'b0;
  logic         rst_n           = 1'b0;
  logic [511:0] pix_data        = '0;
  logic         pix_frame_start = 1'b0;
  logic         pix_row_start   = 1'b0;
  logic         pix_row_end     = 1'b0;
  logic         row_hold;
  logic [511:0] out_data;
  logic [3:0]   out_valid;
  logic [3:0]   out_last;
  logic [3:0]   out_ready       = '0;
  logic         pclk            = 1'b0;
  logic         presetn         = 1'b0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = '0;
  logic [31:0]  apb_pwdata      = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [7:0]   scan_in         = '0;
  logic [7:0]   scan_out;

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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run
  string        test_name             = "workload";
  int unsigned  seed                  = 1;
  real          period_ns             = 1.0;
  real          reset_delay           = 0.1;
  real          drive_delay           = 0.2;
  real          test_delay            = 0.3;
  longint       cycle                 = 0;
  int           error_count           = 0;
  string        first_error           = "";
  bit           run_ended             = 1'b0;
  bit [63:0]    random_state          = 64'h9E37_79B9_7F4A_7C15;
  bit [63:0]    ready_state           = 64'h2545_F491_4F6C_DD1D;
  roi_model     model;

  // Core reset tracking
  bit           core_started          = 1'b0;
  bit           reset_seen_low        = 1'b0;
  int           reset_low_cycles      = 0;
  longint       core_release_cycle    = 0;
  bit           release_hold_check    = 1'b0;
  bit           hold_seen_low         = 1'b0;
  bit           hold_before           = 1'b1;
  int           hold_high_run         = 0;
  int           hold_high_longest     = 0;

  // Timing generator
  row_request_t row_queue [$];
  longint       end_pulses [$];
  bit           rows_forever          = 1'b0;
  bit           owner_active          = 1'b0;
  longint       owner_start           = -1000;
  int unsigned  owner_key             = 0;
  bit           owner_invert          = 1'b0;
  longint       last_row_start        = -1000;
  bit           head_frame_done       = 1'b0;
  longint       head_frame_cycle      = -1000;
  int unsigned  frames_issued         = 0;
  longint       lead_row_start        = -1000;
  bit           frame_request         = 1'b0;
  int unsigned  next_key              = 1;
  bit           next_frame_start      = 1'b0;
  bit           next_row_start        = 1'b0;
  bit           next_row_end          = 1'b0;
  logic [511:0] next_pix_data         = '0;
  intent_t      next_intent           = INTENT_NONE;
  int unsigned  next_row_key          = 0;
  bit           next_row_invert       = 1'b0;
  intent_t      current_intent        = INTENT_NONE;
  int unsigned  current_row_key       = 0;
  bit           current_row_invert    = 1'b0;

  // Link layer
  ready_mode_t  ready_mode [4]        = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
  int           ready_low_percent [4] = '{0, 0, 0, 0};
  int           ready_modulo [4]      = '{1, 1, 1, 1};
  int           stall_low [4]         = '{0, 0, 0, 0};
  int           stall_high [4]        = '{1, 1, 1, 1};
  int           stall_phase [4]       = '{0, 0, 0, 0};
  int           drop_packet [4]       = '{-1, -1, -1, -1};
  int           drop_position [4]     = '{-1, -1, -1, -1};
  int           drops_done [4]        = '{0, 0, 0, 0};
  bit [256:0]   drops_seen [4]        = '{'0, '0, '0, '0};
  logic [3:0]   next_ready            = '0;

  // Scoreboard
  int           beat_index [4]        = '{0, 0, 0, 0};
  int unsigned  packets_done [4]      = '{0, 0, 0, 0};
  int unsigned  beats_done [4]        = '{0, 0, 0, 0};
  int           stall_cycles [4]      = '{0, 0, 0, 0};
  longint       pixels_done           = 0;
  longint       line_start [4]        = '{0, 0, 0, 0};
  bit           line_throttled [4]    = '{1'b0, 1'b0, 1'b0, 1'b0};
  int unsigned  full_lines            = 0;
  int unsigned  gapped_lines          = 0;
  bit           spacing_armed [4]     = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit           packet_end_valid [4]  = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint       packet_end [4]        = '{0, 0, 0, 0};
  int unsigned  packet_end_frame [4]  = '{0, 0, 0, 0};
  int unsigned  packet_end_row [4]    = '{0, 0, 0, 0};
  int unsigned  spacing_checks        = 0;
  logic [3:0]   valid_before          = '0;
  logic [3:0]   ready_before          = '0;
  logic [511:0] data_before           = '0;
  logic [3:0]   last_before           = '0;
  bit           handshake_armed       = 1'b0;

  // APB
  roi_table_t   staging;
  bit           apb_started           = 1'b0;
  bit           busy_unknown          = 1'b0;
  longint       access_cycle          = 0;
  int unsigned  apb_accesses          = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (first_error == "") begin
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // $error stops Verilator at once, so it comes after the verdict line
  function automatic void end_run();
    if (run_ended) begin
      return;
    end
    run_ended = 1'b1;
    if (model.stimulus_error != "") begin
      fail({"testbench stimulus without a single outcome: ", model.stimulus_error});
    end
    $display("SUMMARY test %s cycles %0d rows accepted %0d stored %0d dropped %0d packets %0d %s %0d %0d %0d %0d %s %0d",
             test_name, cycle, model.rows_accepted, model.rows_stored, model.rows_dropped,
             model.packets_expected, "beats", beats_done[0], beats_done[1], beats_done[2], beats_done[3],
             "APB accesses", apb_accesses);
    $display("INFO %0d of %0d lines of 2,048 pixels with out_ready high took more than 257 cycles",
             gapped_lines, full_lines);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
      $error("dongola_roi_tb: %s", first_error);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic int unsigned ready_random32();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 7);
    ready_state = ready_state ^ (ready_state << 17);
    return ready_state[31:0] ^ ready_state[63:32];
  endfunction

  // ==========================================================================
  // Pixel beats
  // ==========================================================================

  function automatic logic [511:0] row_beat(int unsigned key, bit invert, int beat);
    logic [511:0] value;
    for (int slice = 0; slice < 4; slice++) begin
      for (int lane = 0; lane < 8; lane++) begin
        value[128 * slice + 16 * lane +: 16] = pixel_value(key, invert, 2048 * slice + 8 * beat + lane);
      end
    end
    return value;
  endfunction

  // Pixel bus contents between stored rows
  function automatic logic [511:0] noise_beat(longint upcoming);
    logic [511:0] value;
    for (int lane = 0; lane < 32; lane++) begin
      value[16 * lane +: 16] = pixel_value(32'hC0DE_0000 ^ 32'(upcoming), 1'b0, lane);
    end
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic clock_process();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic pclk_process();
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  endtask

  // ==========================================================================
  // Core cycle: drive after the rising edge, check at the falling edge
  // ==========================================================================

  task automatic core_process();
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_delay);
      pix_frame_start    = next_frame_start;
      pix_row_start      = next_row_start;
      pix_row_end        = next_row_end;
      pix_data           = next_pix_data;
      out_ready          = next_ready;
      current_intent     = next_intent;
      current_row_key    = next_row_key;
      current_row_invert = next_row_invert;
      @(negedge clk);
      sample_cycle();
    end
  endtask

  function automatic void sample_cycle();
    verdict_t verdict;
    bit       in_reset;
    bit       transfer;
    in_reset = (rst_n !== 1'b1);

    // Core reset entry, length and release
    if (in_reset && !reset_seen_low) begin
      model.reset_assert(cycle);
      row_queue.delete();
      end_pulses.delete();
      owner_active       = 1'b0;
      rows_forever       = 1'b0;
      head_frame_done    = 1'b0;
      frame_request      = 1'b0;
      reset_low_cycles   = 0;
      release_hold_check = 1'b0;
    end
    // The reset reaches the output registers through a synchroniser, so
    // out_valid is judged from the fourth cycle of a reset on
    if (in_reset) begin
      reset_low_cycles++;
      if (core_started && reset_low_cycles >= 4 && out_valid !== 4'b0) begin
        fail($sformatf("out_valid %b during core reset, %0d cycles after assertion", out_valid, reset_low_cycles - 1));
      end
      if (reset_low_cycles == CORE_RESET_CYCLES) begin
        if (row_hold !== 1'b1) begin
          fail($sformatf("row_hold %b at the end of a %0d-cycle core reset", row_hold, CORE_RESET_CYCLES));
        end
        if (out_valid !== 4'b0) begin
          fail($sformatf("out_valid %b at the end of a %0d-cycle core reset", out_valid, CORE_RESET_CYCLES));
        end
      end
    end
    if (!in_reset && reset_seen_low) begin
      model.reset_release(cycle);
      for (int stream = 0; stream < 4; stream++) begin
        beat_index[stream]       = 0;
        stall_cycles[stream]     = 0;
        packet_end_valid[stream] = 1'b0;
      end
      core_started       = 1'b1;
      core_release_cycle = cycle;
      hold_seen_low      = 1'b0;
      release_hold_check = !model.commit_running && !model.pending_unknown && !busy_unknown;
    end
    reset_seen_low = in_reset;

    // Unknown values once the core has left its first reset
    if (core_started) begin
      if ($isunknown(out_valid) || $isunknown(out_last) || $isunknown(row_hold)) begin
        fail($sformatf("unknown value: out_valid %b out_last %b row_hold %b", out_valid, out_last, row_hold));
      end
    end

    // row_hold falls at most 16 cycles after a core reset
    if (!in_reset && release_hold_check) begin
      if (row_hold === 1'b0) begin
        release_hold_check = 1'b0;
      end else if (cycle - core_release_cycle > CORE_RESET_CYCLES) begin
        fail($sformatf("row_hold still high %0d cycles after a core reset", cycle - core_release_cycle));
        release_hold_check = 1'b0;
      end
    end

    // Handshake rules
    for (int stream = 0; stream < 4; stream++) begin
      if (handshake_armed && !in_reset && valid_before[stream] && !ready_before[stream]) begin
        if (out_valid[stream] !== 1'b1) begin
          fail($sformatf("stream %0d: out_valid fell before its beat was taken", stream));
        end else if (out_data[128 * stream +: 128] !== data_before[128 * stream +: 128] ||
                     out_last[stream] !== last_before[stream]) begin
          fail($sformatf("stream %0d: beat changed while out_ready was low: %h last %b, then %h last %b",
                         stream, data_before[128 * stream +: 128], last_before[stream],
                         out_data[128 * stream +: 128], out_last[stream]));
        end
      end
    end
    handshake_armed = core_started && !in_reset;
    valid_before    = out_valid;
    ready_before    = out_ready;
    data_before     = out_data;
    last_before     = out_last;

    // Beats taken at the coming edge
    for (int stream = 0; stream < 4; stream++) begin
      if (!out_ready[stream]) begin
        line_throttled[stream] = 1'b1;
      end
      transfer = core_started && (out_valid[stream] === 1'b1) && out_ready[stream];
      if (transfer) begin
        check_beat(stream, out_data[128 * stream +: 128], out_last[stream]);
        stall_cycles[stream] = 0;
      end else if (!in_reset && out_ready[stream] && model.expected[stream].size() > 0) begin
        stall_cycles[stream]++;
        if (stall_cycles[stream] == STALL_LIMIT) begin
          fail($sformatf("stream %0d: no beat for %0d cycles with out_ready high, waiting for %s",
                         stream, STALL_LIMIT, model.expected[stream][0].describe()));
        end
      end
    end

    // Framing pins through the model
    verdict = model.step(cycle, pix_frame_start, pix_row_start, pix_row_end, hold_before,
                         current_row_key, current_row_invert);
    if (!in_reset && pix_row_start) begin
      check_intent(verdict);
    end

    // row_hold as the timing generator samples it
    if (core_started && !in_reset && row_hold === 1'b0) begin
      hold_seen_low = 1'b1;
    end
    hold_before = (row_hold !== 1'b0);
    if (core_started && !in_reset && hold_before) begin
      hold_high_run++;
      if (hold_high_run > hold_high_longest) begin
        hold_high_longest = hold_high_run;
      end
    end else begin
      hold_high_run = 0;
    end

    // Next cycle
    generator_decide(in_reset);
    ready_decide();

    if (cycle >= RUN_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", RUN_LIMIT));
    end
    if (error_count >= ERROR_LIMIT || cycle >= RUN_LIMIT) begin
      end_run();
    end
  endfunction

  function automatic void check_intent(verdict_t verdict);
    bit agrees;
    case (current_intent)
      INTENT_ACCEPT: agrees = (verdict == VERDICT_ACCEPTED);
      INTENT_HOLD:   agrees = (verdict == VERDICT_HOLD);
      INTENT_GAP:    agrees = (verdict == VERDICT_GAP);
      INTENT_DROP:   agrees = (verdict != VERDICT_ACCEPTED);
      default:       agrees = 1'b1;
    endcase
    if (!agrees) begin
      fail($sformatf("testbench: row start judged %s against intent %s", verdict.name(), current_intent.name()));
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void check_beat(int stream, logic [127:0] data, logic last);
    packet      line_packet;
    bit [127:0] expected_data;
    bit         expected_last;
    int         index;
    if (model.expected[stream].size() == 0) begin
      fail($sformatf("stream %0d: unexpected beat %h last %b", stream, data, last));
      return;
    end
    line_packet   = model.expected[stream][0];
    index         = beat_index[stream];
    expected_data = line_packet.beat(index);
    expected_last = line_packet.last(index);
    if (data !== expected_data || last !== expected_last) begin
      fail($sformatf("stream %0d, %s, %s %0d: expected %h last %b, got %h last %b",
                     stream, line_packet.describe(), (index == 0) ? "header" : "data beat",
                     (index == 0) ? 0 : index - 1, expected_data, expected_last, data, last));
    end
    pixels_done += line_packet.pixels(index);
    beats_done[stream]++;
    if (index == 0) begin
      check_spacing(stream, line_packet);
      line_start[stream]     = cycle;
      line_throttled[stream] = !out_ready[stream];
    end

    // A 2,048-pixel line with out_ready high takes 257 consecutive cycles
    if (index == line_packet.data_beats && line_packet.data_beats == 256 && !line_throttled[stream]) begin
      full_lines++;
      if (cycle - line_start[stream] != 256) begin
        gapped_lines++;
        if (gapped_lines <= 5) begin
          $display("INFO stream %0d: %s took %0d cycles with out_ready high", stream,
                   line_packet.describe(), cycle - line_start[stream] + 1);
        end
      end
    end
    if (index == line_packet.data_beats) begin
      packet_end_valid[stream] = 1'b1;
      packet_end[stream]       = cycle;
      packet_end_frame[stream] = line_packet.frame;
      packet_end_row[stream]   = line_packet.row;
      void'(model.expected[stream].pop_front());
      beat_index[stream] = 0;
      packets_done[stream]++;
    end else begin
      beat_index[stream] = index + 1;
    end
  endfunction

  // Armed only where the lines of a row on the stream lie in one partition
  // and the table keeps every other stream off that row: with out_ready
  // high, the next line then starts in the cycle after the last beat of the
  // previous one.
  function automatic void check_spacing(int stream, packet line_packet);
    if (!spacing_armed[stream] || !packet_end_valid[stream] || line_throttled[stream]) begin
      return;
    end
    if (packet_end_frame[stream] != line_packet.frame || packet_end_row[stream] != line_packet.row) begin
      return;
    end
    spacing_checks++;
    if (cycle != packet_end[stream] + 1) begin
      fail($sformatf("stream %0d, %s: header %0d cycles after the last beat of the previous line of its row, expected 1",
                     stream, line_packet.describe(), cycle - packet_end[stream]));
    end
  endfunction

  // ==========================================================================
  // Timing generator
  // ==========================================================================

  function automatic bit pulses_clear(longint start);
    foreach (end_pulses[i]) begin
      if (end_pulses[i] <= start + ROW_BEATS - 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A legal row start: row_hold low before it, 256 cycles after the last
  // accepted start, three cycles after any start, and clear of row ends
  // that belong to dropped rows.
  function automatic bit row_legal(longint start, row_request_t request);
    return !hold_before &&
           (start - model.last_accepted_start >= ROW_BEATS) &&
           (start - last_row_start >= 3) &&
           pulses_clear(start) &&
           (start >= owner_start + ROW_BEATS + request.idle_before);
  endfunction

  function automatic void launch_row(row_request_t request, longint start);
    next_row_start = 1'b1;
    last_row_start = start;
    if (request.kind == ROW_OBEY && !request.frame_with) begin
      next_intent     = INTENT_ACCEPT;
      owner_active    = 1'b1;
      owner_start     = start;
      owner_key       = request.key_given ? request.key : next_key;
      owner_invert    = request.invert;
      next_row_key    = owner_key;
      next_row_invert = owner_invert;
      if (!request.key_given) begin
        next_key++;
      end
    end else if (request.kind == ROW_OBEY) begin
      next_intent = INTENT_GAP;
    end else if (request.kind == ROW_HOLD_ERROR) begin
      next_intent = INTENT_HOLD;
    end else begin
      next_intent = INTENT_DROP;
    end
    if (request.end_beat == 0) begin
      next_row_end = 1'b1;
    end else if (request.end_beat > 0) begin
      end_pulses.push_back(start + request.end_beat);
    end
  endfunction

  function automatic row_request_t obey_row(int end_beat, bit frame_before, int idle_before);
    row_request_t request;
    request              = '0;
    request.kind         = ROW_OBEY;
    request.end_beat     = end_beat;
    request.frame_before = frame_before;
    request.frame_lead   = 1;
    request.idle_before  = idle_before;
    return request;
  endfunction

  function automatic void generator_decide(bit in_reset);
    longint       upcoming;
    row_request_t request;
    bit           start_row;
    upcoming         = cycle + 1;
    next_frame_start = 1'b0;
    next_row_start   = 1'b0;
    next_row_end     = 1'b0;
    next_intent      = INTENT_NONE;
    next_row_key     = 0;
    next_row_invert  = 1'b0;
    next_pix_data    = noise_beat(upcoming);
    if (in_reset || !core_started) begin
      return;
    end

    // Row ends of rows already started
    for (int i = end_pulses.size() - 1; i >= 0; i--) begin
      if (end_pulses[i] == upcoming) begin
        next_row_end = 1'b1;
        end_pulses.delete(i);
      end
    end

    if (rows_forever && row_queue.size() == 0) begin
      row_queue.push_back(obey_row(255, 1'b0, 0));
    end

    // Next requested row
    if (row_queue.size() > 0 && hold_seen_low && upcoming - core_release_cycle > 2) begin
      request   = row_queue[0];
      start_row = 1'b0;
      case (request.kind)
        ROW_OBEY: begin
          if (request.frame_before && !head_frame_done) begin
            if (row_legal(upcoming + request.frame_lead, request) && model.frame_start_allowed(upcoming)) begin
              next_frame_start = 1'b1;
              head_frame_done  = 1'b1;
              head_frame_cycle = upcoming;
              frames_issued++;
            end
          end else if (row_legal(upcoming, request) && !next_row_end &&
                       (!request.frame_before || upcoming >= head_frame_cycle + request.frame_lead) &&
                       (!request.frame_with || model.frame_start_allowed(upcoming))) begin
            start_row        = 1'b1;
            next_frame_start = request.frame_with;
            if (request.frame_with) begin
              frames_issued++;
            end
            if (request.frame_before) begin
              lead_row_start = upcoming;
            end
          end
        end
        ROW_HOLD_ERROR: begin
          start_row = hold_before && (upcoming - last_row_start >= 3);
        end
        ROW_AFTER_START: begin
          start_row = (upcoming >= last_row_start + request.offset);
        end
        ROW_AFTER_ACCEPTED: begin
          start_row = (upcoming >= model.last_accepted_start + request.offset);
        end
        default: begin
          if (upcoming >= owner_start + ROW_BEATS + request.idle_before && !model.row_open &&
              !next_row_end) begin
            next_row_end = 1'b1;
            void'(row_queue.pop_front());
          end
        end
      endcase
      if (start_row) begin
        launch_row(request, upcoming);
        void'(row_queue.pop_front());
        head_frame_done = 1'b0;
      end
    end

    // Frame start asked for by the test
    if (frame_request && !next_frame_start && !next_row_start && hold_seen_low &&
        model.frame_start_allowed(upcoming)) begin
      next_frame_start = 1'b1;
      frame_request    = 1'b0;
      frames_issued++;
    end

    // Beats of the row that owns the pixel bus
    if (owner_active && upcoming - owner_start < ROW_BEATS) begin
      next_pix_data = row_beat(owner_key, owner_invert, int'(upcoming - owner_start));
    end
  endfunction

  // ==========================================================================
  // Link layer
  // ==========================================================================

  function automatic void ready_decide();
    int position;
    for (int stream = 0; stream < 4; stream++) begin
      case (ready_mode[stream])
        READY_HIGH: begin
          next_ready[stream] = 1'b1;
        end
        READY_LOW: begin
          next_ready[stream] = 1'b0;
        end
        READY_RANDOM: begin
          next_ready[stream] = (ready_random32() % 100) >= 32'(ready_low_percent[stream]);
        end
        READY_DROPS: begin
          // One low cycle when the next beat is at position p of packet n, with p = n modulo m
          position = beat_index[stream];
          if (out_valid[stream] === 1'b1 && out_ready[stream] && next_ready[stream] &&
              (position % ready_modulo[stream]) == (packets_done[stream] % ready_modulo[stream]) &&
              !(drop_packet[stream] == int'(packets_done[stream]) && drop_position[stream] == position)) begin
            next_ready[stream]    = 1'b0;
            drop_packet[stream]   = packets_done[stream];
            drop_position[stream] = position;
            drops_done[stream]++;
            drops_seen[stream][position] = 1'b1;
          end else begin
            next_ready[stream] = 1'b1;
          end
        end
        default: begin
          stall_phase[stream]++;
          next_ready[stream] = (stall_phase[stream] % (stall_low[stream] + stall_high[stream])) >= stall_low[stream];
        end
      endcase
      if (!core_started) begin
        next_ready[stream] = 1'b0;
      end
    end
  endfunction

  function automatic void set_ready(int stream, ready_mode_t mode, int first, int second);
    ready_mode[stream] = mode;
    if (mode == READY_RANDOM) begin
      ready_low_percent[stream] = first;
    end else if (mode == READY_DROPS) begin
      ready_modulo[stream] = first;
    end else if (mode == READY_STALLS) begin
      stall_low[stream]   = first;
      stall_high[stream]  = second;
      stall_phase[stream] = 0;
    end
  endfunction

  function automatic void all_ready_high();
    for (int stream = 0; stream < 4; stream++) begin
      ready_mode[stream] = READY_HIGH;
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  int released_edges = 0;
  always @(posedge pclk) begin
    released_edges <= (presetn === 1'b1) ? released_edges + 1 : 0;
  end

  task automatic apb_monitor();
    forever begin
      @(negedge pclk);
      if (apb_started && presetn === 1'b1 && released_edges >= 3) begin
        if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
          fail($sformatf("unknown value: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
        end else if (apb_pready !== 1'b1) begin
          fail("apb_pready low");
        end
      end
    end
  endtask

  // Call 1 ns after a pclk rising edge; returns at the same point, so
  // accesses can follow back to back. The effect of a completed access is
  // booked at the edge that completes it.
  task automatic apb_access_now(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                input bit refused, output bit [31:0] read_data, output bit error,
                                output bit completed);
    read_data   = '0;
    error       = 1'b0;
    completed   = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    if (presetn !== 1'b1) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && presetn === 1'b1) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge pclk);
    completed    = (presetn === 1'b1);
    access_cycle = cycle;
    if (completed) begin
      access_effect(write, address, write_data, refused, read_data);
    end
    #(APB_DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
  endtask

  function automatic void access_effect(bit write, bit [11:0] address, bit [31:0] data, bit refused,
                                        bit [31:0] read_data);
    bit [11:0] word;
    int        index;
    word = {address[11:2], 2'b00};
    if (!write) begin
      if (word == ADDRESS_COMMIT && (model.commit_running || busy_unknown)) begin
        model.busy_read(access_cycle, read_data[0]);
        if (read_data[0] === 1'b0) begin
          busy_unknown = 1'b0;
        end
      end
      return;
    end
    if (refused) begin
      return;
    end
    if (word == ADDRESS_COMMIT) begin
      if (data[0]) begin
        model.commit_write(access_cycle, staging);
      end
      return;
    end
    index = (word - ADDRESS_TABLE) >> 4;
    case (word[3:2])
      2'd0: begin
        staging[index].row_first = data[11:0];
        staging[index].row_last  = data[27:16];
      end
      2'd1: begin
        staging[index].col_first = data[12:0];
        staging[index].width_m1  = data[26:16];
      end
      default: begin
        staging[index].enable = data[0];
        staging[index].stream = data[5:4];
      end
    endcase
  endfunction

  task automatic apb_align();
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
  endtask

  function automatic bit staging_address(bit [11:0] word);
    return word >= ADDRESS_TABLE && word < ADDRESS_TABLE + 16 * ROI_COUNT && word[3:2] != 2'd3;
  endfunction

  function automatic bit write_refused(bit [11:0] word);
    if (staging_address(word) || word == ADDRESS_COMMIT) begin
      return model.commit_running;
    end
    return 1'b1;
  endfunction

  task automatic apb_write_now(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit        error;
    bit        completed;
    bit [11:0] word;
    bit        refused;
    word    = {address[11:2], 2'b00};
    refused = write_refused(word);
    if ((staging_address(word) || word == ADDRESS_COMMIT) && busy_unknown) begin
      fail("testbench: write while COMMIT.busy is not known");
    end
    apb_access_now(1'b1, address, data, refused, read_data, error, completed);
    if (completed && error !== refused) begin
      fail($sformatf("APB write %h to %h: apb_pslverr %b, expected %b", data, address, error, refused));
    end
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    apb_align();
    apb_write_now(address, data);
  endtask

  // Checks every read against the register map; counters only by their width
  task automatic apb_read_now(input bit [11:0] address, output bit [31:0] data, output bit completed);
    bit        error;
    bit [11:0] word;
    bit [31:0] expected;
    bit        expected_error;
    bit        busy_allowed;
    int        index;
    word           = {address[11:2], 2'b00};
    expected       = '0;
    expected_error = 1'b0;
    busy_allowed   = model.commit_running || busy_unknown;
    apb_access_now(1'b0, address, '0, 1'b0, data, error, completed);
    if (!completed) begin
      return;
    end
    if (word == ADDRESS_ID) begin
      expected = ID_VALUE;
    end else if (word == ADDRESS_CONFIG) begin
      expected = ROI_COUNT;
    end else if (word == ADDRESS_COMMIT) begin
      expected = {31'b0, busy_allowed & data[0]};
    end else if (word >= ADDRESS_ERRHOLD && word <= ADDRESS_FRAMES) begin
      expected = {16'b0, data[15:0]};
    end else if (word >= ADDRESS_TABLE && word < ADDRESS_TABLE + 16 * ROI_COUNT) begin
      index = (word - ADDRESS_TABLE) >> 4;
      case (word[3:2])
        2'd0:    expected = rows_word(staging[index]);
        2'd1:    expected = cols_word(staging[index]);
        2'd2:    expected = ctrl_word(staging[index]);
        default: expected = '0;
      endcase
    end else begin
      expected_error = 1'b1;
    end
    if (data !== expected || error !== expected_error) begin
      fail($sformatf("APB read %h: got %h pslverr %b, expected %h pslverr %b",
                     address, data, error, expected, expected_error));

      // Follow the device from here on, so one lost write is reported once
      if (staging_address(word)) begin
        access_effect(1'b1, address, data, 1'b0, '0);
      end
    end
  endtask

  // A counter read in the first cycle after an APB reset shows whether
  // the read path is out of reset, because counters survive it
  task automatic apb_read_counter_now(bit [11:0] address);
    bit [31:0] data;
    bit        completed;
    bit        quiet;
    quiet = (cycle - model.counter_cycle >= QUIET_CYCLES) && !model.in_reset;
    apb_read_now(address, data, completed);
    if (completed && quiet && data[15:0] !== 16'(model.counter_value(address))) begin
      fail($sformatf("counter at %h reads %0d, expected %0d", address, data[15:0],
                     model.counter_value(address)));
    end
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit completed;
    apb_align();
    apb_read_now(address, data, completed);
  endtask

  // ==========================================================================
  // Tables and commits
  // ==========================================================================

  task automatic stage_table(roi_table_t table_value);
    apb_align();
    for (int roi = 0; roi < ROI_COUNT; roi++) begin
      if (rows_word(staging[roi]) != rows_word(table_value[roi])) begin
        apb_write_now(ADDRESS_TABLE + 12'(16 * roi), rows_word(table_value[roi]));
      end
      if (cols_word(staging[roi]) != cols_word(table_value[roi])) begin
        apb_write_now(ADDRESS_TABLE + 12'(16 * roi + 4), cols_word(table_value[roi]));
      end
      if (ctrl_word(staging[roi]) != ctrl_word(table_value[roi])) begin
        apb_write_now(ADDRESS_TABLE + 12'(16 * roi + 8), ctrl_word(table_value[roi]));
      end
    end
  endtask

  task automatic commit_start();
    apb_write(ADDRESS_COMMIT, 32'h1);
  endtask

  task automatic wait_commit_done();
    bit [31:0] data;
    bit        completed;
    int        polls;
    polls = 0;
    apb_align();
    do begin
      apb_read_now(ADDRESS_COMMIT, data, completed);
      polls++;
      if (polls > 4000) begin
        fail("COMMIT.busy still 1 after 4000 reads");
        end_run();
      end
    end while (data[0] !== 1'b0);
  endtask

  task automatic load_table(roi_table_t table_value);
    stage_table(table_value);
    commit_start();
    wait_commit_done();
  endtask

  // Counters are compared once no counting event came for QUIET_CYCLES
  task automatic check_counters();
    bit [11:0] addresses [5];
    bit [31:0] values [5];
    bit        completed;
    longint    snapshot;
    int        attempts;
    addresses = '{ADDRESS_ERRHOLD, ADDRESS_ERRGAP, ADDRESS_ERREND, ADDRESS_ERRSTRAY, ADDRESS_FRAMES};
    attempts  = 0;
    forever begin
      while (cycle - model.counter_cycle < QUIET_CYCLES || model.in_reset) begin
        wait_cycles(10);
      end
      snapshot = model.counter_cycle;
      apb_align();
      foreach (addresses[i]) begin
        apb_read_now(addresses[i], values[i], completed);
      end
      if (snapshot == model.counter_cycle && !model.in_reset) begin
        break;
      end
      attempts++;
      if (attempts > 50) begin
        fail("testbench: counters never quiet");
        return;
      end
    end
    foreach (addresses[i]) begin
      if (values[i][15:0] !== 16'(model.counter_value(addresses[i]))) begin
        fail($sformatf("counter at %h reads %0d, expected %0d", addresses[i], values[i][15:0],
                       model.counter_value(addresses[i])));
      end
    end
    $display("COUNTERS cycle %0d ERRHOLD %0d ERRGAP %0d ERREND %0d ERRSTRAY %0d FRAMES %0d",
             cycle, values[0][15:0], values[1][15:0], values[2][15:0], values[3][15:0], values[4][15:0]);
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(test_delay);
  endtask

  function automatic void check_wait(longint started, string what);
    if (cycle - started > WAIT_LIMIT) begin
      fail($sformatf("timeout after %0d cycles waiting for %s", WAIT_LIMIT, what));
      end_run();
    end
  endfunction

  function automatic void push_row(int end_beat, bit frame_before);
    row_queue.push_back(obey_row(end_beat, frame_before, 0));
  endfunction

  function automatic void push_rows(int count);
    repeat (count) begin
      row_queue.push_back(obey_row(255, 1'b0, 0));
    end
  endfunction

  function automatic void push_keyed_row(int unsigned key, bit invert, int idle_before);
    row_request_t request;
    request           = obey_row(255, 1'b0, idle_before);
    request.key_given = 1'b1;
    request.key       = key;
    request.invert    = invert;
    row_queue.push_back(request);
  endfunction

  function automatic void push_error(row_kind_t kind, int offset, int end_beat);
    row_request_t request;
    request          = '0;
    request.kind     = kind;
    request.offset   = offset;
    request.end_beat = end_beat;
    row_queue.push_back(request);
  endfunction

  function automatic void push_frame_with_row();
    row_request_t request;
    request            = obey_row(-1, 1'b0, 0);
    request.frame_with = 1'b1;
    row_queue.push_back(request);
  endfunction

  function automatic bit generator_idle();
    return row_queue.size() == 0 && !rows_forever && end_pulses.size() == 0 &&
           cycle > owner_start + ROW_BEATS && !model.row_open;
  endfunction

  task automatic wait_rows_done();
    longint started;
    started = cycle;
    while (!generator_idle()) begin
      wait_cycles(1);
      check_wait(started, "the requested rows");
    end
  endtask

  task automatic wait_queue_below(int count);
    longint started;
    started = cycle;
    while (row_queue.size() > count) begin
      wait_cycles(1);
      check_wait(started, "row starts");
    end
  endtask

  task automatic wait_drained();
    longint started;
    started = cycle;
    while (model.packets_waiting() != 0) begin
      wait_cycles(1);
      check_wait(started, $sformatf("%0d packets", model.packets_waiting()));
    end
  endtask

  task automatic wait_packets(int stream, int count);
    longint started;
    started = cycle;
    while (packets_done[stream] < count) begin
      wait_cycles(1);
      check_wait(started, $sformatf("packet %0d on stream %0d", count, stream));
    end
  endtask

  task automatic wait_hold_run(int length);
    longint started;
    started = cycle;
    while (hold_high_run < length) begin
      wait_cycles(1);
      check_wait(started, $sformatf("row_hold high for %0d cycles", length));
    end
  endtask

  task automatic request_frame();
    longint started;
    started       = cycle;
    frame_request = 1'b1;
    while (frame_request) begin
      wait_cycles(1);
      check_wait(started, "a frame start");
    end
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(reset_delay);
    rst_n = 1'b0;
    repeat (length) begin
      @(posedge clk);
    end
    #(reset_delay);
    rst_n = 1'b1;
    #(test_delay - reset_delay);
  endtask

  // Asserts presetn 0.5 ns after a pclk edge, releases it four edges later,
  // and returns aligned for an access in the first cycle after release
  task automatic apb_reset_pulse(int length);
    @(posedge pclk);
    #(APB_RESET_DELAY);
    apb_reset_now(length);
  endtask

  task automatic apb_reset_now(int length);
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (model.commit_running) begin
      busy_unknown = 1'b1;
    end
    model.apb_reset(cycle);
    staging = disabled_table();
    repeat (length) begin
      @(posedge pclk);
    end
    #(APB_RESET_DELAY);
    presetn = 1'b1;
    #(APB_DRIVE_DELAY - APB_RESET_DELAY);
  endtask

  task automatic wait_stream_empty(int stream, int limit, string when);
    longint started;
    started = cycle;
    while (model.expected[stream].size() != 0 && cycle - started < limit) begin
      wait_cycles(1);
    end
    check_stream_empty(stream, when);
  endtask

  function automatic void check_stream_empty(int stream, string when);
    if (model.expected[stream].size() != 0) begin
      fail($sformatf("stream %0d still owes %0d packets %s, first %s", stream,
                     model.expected[stream].size(), when, model.expected[stream][0].describe()));
    end
  endfunction

  task automatic finish_run();
    rows_forever = 1'b0;
    wait_rows_done();
    all_ready_high();
    wait_drained();
    wait_cycles(200);
    check_counters();
    end_run();
  endtask

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================

  task automatic test_workload();
    roi_table_t table_value;
    longint     start_cycle;
    longint     start_pixels;
    real        figure;
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 3, 2048);
    table_value[1] = roi_entry(1, 1, 0, 4095, 2051, 2048);
    table_value[2] = roi_entry(1, 2, 0, 4095, 4099, 2048);
    table_value[3] = roi_entry(1, 3, 0, 4095, 6143, 2048);
    load_table(table_value);
    push_row(255, 1'b1);
    push_rows(25);

    // Steady window between two line ends of stream 0
    wait_packets(0, 6);
    start_cycle  = cycle;
    start_pixels = pixels_done;
    wait_packets(0, 22);
    figure = real'(pixels_done - start_pixels) / real'(cycle - start_cycle);
    $display("FIGURE pixels_per_cycle %.2f", figure);
    $display("FIGURE steady_start_ns %0d", longint'(real'(start_cycle) * period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(real'(cycle) * period_ns));
    $display("INFO workload window %0d cycles, %0d pixels, longest row_hold %0d cycles",
             cycle - start_cycle, pixels_done - start_pixels, hold_high_longest);
    wait_rows_done();
    wait_drained();
    test_spacing();
    test_window_edges();
  endtask

  // Each row has four lines of one stream in one partition, so the stream
  // works alone and keeps its extractor from one line to the next.
  task automatic test_spacing();
    roi_table_t  table_value;
    int unsigned checks;
    int          partition;
    int          roi;
    table_value = disabled_table();
    for (int row = 0; row < 4; row++) begin
      partition = (row + 1) % 4;
      for (int line = 0; line < 4; line++) begin
        roi              = 4 * row + line;
        table_value[roi] = roi_entry(1, row, row, row, 2048 * partition + 480 * line + 8 * row + (roi % 8),
                                     250 + 40 * line + 7 * row);
      end
    end
    load_table(table_value);
    checks = spacing_checks;
    for (int stream = 0; stream < 4; stream++) begin
      spacing_armed[stream] = 1'b1;
    end
    push_row(255, 1'b1);
    push_rows(4);
    wait_rows_done();
    wait_drained();
    for (int stream = 0; stream < 4; stream++) begin
      spacing_armed[stream] = 1'b0;
    end
    $display("INFO spacing: %0d pairs of lines checked", spacing_checks - checks);
    if (spacing_checks - checks != 12) begin
      fail($sformatf("testbench: %0d of 12 pairs of back-to-back lines checked", spacing_checks - checks));
    end

    // The same with the three other streams waiting for the partition's
    // extractors on later rows, which are in other banks
    checks = spacing_checks;
    for (int runner = 0; runner < 4; runner++) begin
      partition   = (runner + 2) % 4;
      table_value = disabled_table();
      for (int line = 0; line < 6; line++) begin
        table_value[line] = roi_entry(1, runner, 0, 0, 2048 * partition + 300 * line + (runner + line) % 8,
                                      560 + 24 * line);
      end
      table_value[6] = roi_entry(1, (runner + 1) % 4, 1, 2, 2048 * partition, 2048);
      table_value[7] = roi_entry(1, (runner + 2) % 4, 1, 2, 2048 * partition + 805, 400);
      table_value[8] = roi_entry(1, (runner + 3) % 4, 1, 2, 2048 * partition + 1210, 300);
      load_table(table_value);
      spacing_armed[runner] = 1'b1;
      repeat (2) begin
        push_row(255, 1'b1);
        push_rows(2);
        wait_rows_done();
        wait_drained();
      end
      spacing_armed[runner] = 1'b0;
    end
    $display("INFO spacing: %0d pairs of lines checked beside waiting streams", spacing_checks - checks);
    if (spacing_checks - checks != 40) begin
      fail($sformatf("testbench: %0d of 40 pairs of back-to-back lines checked beside waiting streams",
                     spacing_checks - checks));
    end
  endtask

  // Every beat of every bank first holds a row of another key, so a beat
  // that a window misses returns a wrong pixel. Each sweep frame starts
  // its row 0 later than the cycle after the frame start, where the row 0
  // list reaches the writer only through the next-row mask, and the frame
  // before it ends on an empty list.
  task automatic test_window_edges();
    roi_table_t   table_value;
    row_request_t request;
    int           rows;
    fill_banks();
    for (int round = 0; round < EDGE_SWEEPS; round++) begin
      load_table(sweep_table(round));
      rows               = (round < EDGE_SWEEPS - 1) ? 16 : 4;
      request            = obey_row(255, 1'b1, 0);
      request.frame_lead = 2 + 45 * round;
      row_queue.push_back(request);
      push_rows(rows - 1);
      wait_rows_done();
    end
    wait_drained();

    // Core reset in the middle of a row. The row 0 list that follows has
    // four ranges in partition 0, which reach it in consecutive cycles.
    table_value = disabled_table();
    for (int roi = 0; roi < 4; roi++) begin
      table_value[roi] = roi_entry(1, roi, 0, 4095, 128 * (4 * roi + 1) + roi, 100 + 9 * roi);
    end
    load_table(table_value);
    push_row(255, 1'b1);
    push_rows(3);
    wait_packets(1, packets_done[1] + 2);
    wait_cycles(5);
    core_reset_pulse(CORE_RESET_CYCLES);
    commit_start();
    wait_commit_done();
    push_row(255, 1'b1);
    push_rows(2);
    wait_rows_done();
  endtask

  // Rounds 0 to 2: ROI i alone on row i, from group i of partition p to
  // group i - 1 of partition p + 1, so each row has a first edge in p and
  // a last edge in p + 1 (ROI 0 ends in group 15 of p). Round 0 starts and
  // ends every window on a group edge, rounds 1 and 2 at every beat offset
  // and pixel lane. Round 3: sixteen windows inside single groups, all on
  // rows 0 to 3.
  function automatic roi_table_t sweep_table(int round);
    roi_table_t table_value;
    int         first_low;
    int         last_low;
    int         first_beat;
    int         last_beat;
    int         first_column;
    int         final_column;
    table_value = disabled_table();
    for (int roi = 0; roi < ROI_COUNT; roi++) begin
      if (round < EDGE_SWEEPS - 1) begin
        first_low  = (round == 0) ? 0 : (7 * roi + 5 * round) % 16;
        last_low   = (round == 0) ? 15 : (3 * roi + 11 * round) % 16;
        first_beat = 256 * round + 16 * roi + first_low;
        if (roi == 0) begin
          last_beat = 256 * round + 240 + last_low;
        end else begin
          last_beat = 256 * (round + 1) + 16 * (roi - 1) + last_low;
        end
      end else begin
        first_low  = (5 * roi + 1) % 16;
        last_low   = first_low + (3 * roi) % (16 - first_low);
        first_beat = 256 * (roi % 4) + 16 * roi + first_low;
        last_beat  = 256 * (roi % 4) + 16 * roi + last_low;
      end
      first_column     = 8 * first_beat + (roi + round) % 8;
      final_column     = 8 * last_beat + (5 * roi + 3 * round) % 8;
      if (final_column < first_column) begin
        final_column = 8 * last_beat + 7;
      end
      table_value[roi] = roi_entry(1, roi % 4, (round < EDGE_SWEEPS - 1) ? roi : 0,
                                   (round < EDGE_SWEEPS - 1) ? roi : 3,
                                   first_column, final_column - first_column + 1);
    end
    return table_value;
  endfunction

  // ==========================================================================
  // Run 2: overlapping ROIs
  // ==========================================================================

  task automatic test_overlap();
    roi_table_t table_value;
    table_value     = disabled_table();
    table_value[0]  = roi_entry(1, 0, 0, 9, 0, 2048);
    table_value[1]  = roi_entry(1, 0, 1, 4, 100, 256);
    table_value[2]  = roi_entry(1, 1, 0, 9, 2043, 28);
    table_value[3]  = roi_entry(1, 1, 2, 5, 8191, 1);
    table_value[4]  = roi_entry(1, 2, 0, 3, 5, 1);
    table_value[5]  = roi_entry(1, 2, 0, 9, 6000, 2048);
    table_value[6]  = roi_entry(1, 3, 0, 9, 4095, 2);
    table_value[7]  = roi_entry(1, 3, 3, 8, 8180, 2048);
    table_value[8]  = roi_entry(1, 0, 5, 9, 7, 2048);
    table_value[9]  = roi_entry(1, 1, 0, 9, 2049, 2048);
    table_value[10] = roi_entry(1, 2, 6, 6, 4094, 4);
    table_value[11] = roi_entry(1, 3, 0, 9, 1, 7);
    table_value[12] = roi_entry(1, 3, 0, 9, 3, 9);
    table_value[13] = roi_entry(0, 0, 0, 9, 0, 16);
    table_value[14] = roi_entry(1, 1, 7, 3, 0, 16);
    table_value[ROI_COUNT - 1] = roi_entry(1, 2, 0, 9, 4100, 100);
    load_table(table_value);
    push_row(255, 1'b1);
    push_rows(9);
    wait_rows_done();

    // Every pixel phase, one ROI clipped at the last column
    table_value = disabled_table();
    for (int phase = 0; phase < 8; phase++) begin
      table_value[phase] = roi_entry(1, phase % 4, 0, 5, 8 * (30 + 120 * phase) + phase,
                                    (phase == 7) ? 2048 : 1000 - 100 * phase);
    end
    table_value[8] = roi_entry(1, 0, 2, 3, 2047, 2);
    table_value[9] = roi_entry(1, 1, 0, 5, 6143, 1);
    load_table(table_value);
    push_row(255, 1'b1);
    push_rows(5);
    wait_rows_done();

    // Four streams on each partition, more lines than the extractors can
    // read in a row period, so that the streams fall behind by different
    // amounts and take either extractor of every partition
    table_value = disabled_table();
    for (int roi = 0; roi < ROI_COUNT; roi++) begin
      table_value[roi] = roi_entry(1, (roi + roi / 4) % 4, 0, 4095, 2048 * (roi / 4) + 97 * (roi % 4) + roi % 8,
                                  600 + 131 * ((5 * roi) % 7));
    end
    load_table(table_value);
    set_ready(3, READY_RANDOM, 20, 0);
    push_row(255, 1'b1);
    push_rows(9);
    wait_rows_done();
    wait_drained();

    // Four streams from the first beats of partition 0, so that two of
    // them wait while one extractor is held and the other becomes free
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 0, 2048);
    table_value[1] = roi_entry(1, 1, 0, 4095, 8, 1200);
    table_value[2] = roi_entry(1, 2, 0, 4095, 16, 320);
    table_value[3] = roi_entry(1, 3, 0, 4095, 24, 320);
    load_table(table_value);
    all_ready_high();
    push_row(255, 1'b1);
    push_rows(5);
  endtask

  // ==========================================================================
  // Run 3: bank exhaustion, row_hold and blocked streams
  // ==========================================================================

  task automatic test_stall();
    roi_table_t table_value;

    // One stream stalls until every bank is held
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 3, 2048);
    table_value[1] = roi_entry(1, 1, 0, 4095, 2100, 512);
    table_value[2] = roi_entry(1, 2, 0, 4095, 4200, 1024);
    table_value[3] = roi_entry(1, 3, 0, 4095, 8000, 192);
    load_table(table_value);
    set_ready(0, READY_LOW, 0, 0);
    push_row(255, 1'b1);
    push_rows(15);
    wait_hold_run(800);
    for (int stream = 1; stream < 4; stream++) begin
      wait_stream_empty(stream, 3000, "while stream 0 is stalled");
    end
    if (hold_high_run < 800) begin
      fail("row_hold fell while stream 0 still held every bank");
    end
    $display("INFO banks: %0d rows accepted while stream 0 stalled, row_hold high %0d cycles",
             model.rows_accepted, hold_high_run);
    set_ready(0, READY_HIGH, 0, 0);
    wait_rows_done();
    wait_drained();

    // Counterexamples of the protocol model: streams 0 and 1 stopped from
    // the start while rows arrive back to back, stream 2 on columns 1,000
    // to 2,599
    stopped_pair(1000, 1600);
    stopped_pair(1000, 800);

    // Each stream in turn stopped with lines of several ROIs pending
    table_value = disabled_table();
    for (int roi = 0; roi < 12; roi++) begin
      table_value[roi] = roi_entry(1, roi % 4, 0, 4095, 683 * roi + 5 * (roi % 3), 1000 + 24 * roi);
    end
    load_table(table_value);
    push_row(255, 1'b1);
    wait_rows_done();
    wait_drained();
    for (int stream = 0; stream < 4; stream++) begin
      set_ready(stream, READY_LOW, 0, 0);
      push_rows(3);
      wait_rows_done();
      wait_cycles(600);
      if (model.expected[stream].size() < 9) begin
        fail($sformatf("testbench: stream %0d stopped with only %0d lines pending",
                       stream, model.expected[stream].size()));
      end
      set_ready(stream, READY_HIGH, 0, 0);
      wait_drained();
    end
  endtask

  // One ROI each on streams 0 and 1 and one of columns 1,000 to 2,599 on
  // stream 2, with streams 0 and 1 stopped until every bank is held
  task automatic stopped_pair(int col_first, int width);
    roi_table_t table_value;
    int         delivered;
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, col_first, width);
    table_value[1] = roi_entry(1, 1, 0, 4095, col_first, width);
    table_value[2] = roi_entry(1, 2, 0, 4095, 1000, 1600);
    load_table(table_value);
    set_ready(0, READY_LOW, 0, 0);
    set_ready(1, READY_LOW, 0, 0);
    delivered = packets_done[2];
    push_row(255, 1'b1);
    push_rows(11);
    wait_hold_run(800);
    wait_stream_empty(2, 3000, "while streams 0 and 1 are stopped");
    $display("INFO stopped: stream 2 delivered %0d lines while streams 0 and 1 with %0d-pixel lines were stopped",
             packets_done[2] - delivered, width);
    if (packets_done[2] - delivered < 8) begin
      fail($sformatf("stream 2 delivered only %0d lines while streams 0 and 1 were stopped",
                     packets_done[2] - delivered));
    end
    set_ready(0, READY_HIGH, 0, 0);
    set_ready(1, READY_HIGH, 0, 0);
    wait_rows_done();
    wait_drained();
  endtask

  // ==========================================================================
  // Run 4: rows without ROIs, frame start one cycle before row 0
  // ==========================================================================

  task automatic test_frames();
    roi_table_t  table_value;
    int unsigned hits;

    // ROIs that start late and end early, more empty rows than banks
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 5, 9, 100, 800);
    table_value[1] = roi_entry(1, 2, 7, 8, 5000, 101);
    table_value[2] = roi_entry(1, 1, 3, 3, 8191, 1);
    table_value[3] = roi_entry(1, 3, 12, 13, 0, 1024);
    load_table(table_value);
    hits = model.frame_then_row;
    push_row(255, 1'b1);
    push_rows(23);

    // Commit in the frame, row 0 of the new table in other columns
    wait_queue_below(8);
    table_value    = disabled_table();
    table_value[4] = roi_entry(1, 3, 0, 0, 6000, 1001);
    table_value[5] = roi_entry(1, 1, 0, 1, 2040, 61);
    load_table(table_value);
    wait_rows_done();
    push_row(255, 1'b1);
    push_rows(2);
    wait_rows_done();
    if (model.frame_then_row - hits < 2) begin
      fail("frame start one cycle before row 0 not reached after a commit");
    end

    // Same table, no commit in the previous frame
    hits = model.frame_then_row;
    push_row(255, 1'b1);
    push_rows(2);
    wait_rows_done();
    push_row(255, 1'b1);
    push_rows(9);
    wait_rows_done();
    if (model.frame_then_row - hits < 2) begin
      fail("frame start one cycle before row 0 not reached without a commit");
    end

    // Frame start long before row 0, and one in the middle of a row
    request_frame();
    wait_cycles(100);
    push_rows(3);
    wait_queue_below(1);
    wait_cycles(100);
    request_frame();
    push_rows(2);

    // Row 0 long after its frame start, with a commit in between
    test_row_zero();
  endtask

  // ==========================================================================
  // Row 0 away from its frame start, part of run 4 or alone
  // ==========================================================================

  // Table A is activated by the frame start and table B is committed after
  // it. Their row 0 window lists overlap in part: beats of A alone lie in
  // partitions 0 and 3, of B alone in partitions 0 and 1, and of both in
  // partitions 0 to 2. B also has a line on row 0 that A has not.
  function automatic roi_table_t row_zero_table(bit second);
    roi_table_t table_value;
    table_value = disabled_table();
    if (!second) begin
      table_value[0] = roi_entry(1, 0, 0, 2, 101, 511);
      table_value[1] = roi_entry(1, 1, 0, 2, 4000, 500);
      table_value[2] = roi_entry(1, 2, 0, 0, 6502, 400);
      table_value[4] = roi_entry(1, 3, 1, 2, 2300, 300);
    end else begin
      table_value[0] = roi_entry(1, 0, 0, 2, 503, 500);
      table_value[1] = roi_entry(1, 1, 0, 2, 4000, 500);
      table_value[2] = roi_entry(1, 2, 1, 2, 6502, 400);
      table_value[3] = roi_entry(1, 3, 0, 2, 2101, 900);
    end
    return table_value;
  endfunction

  // Every beat of every bank is written by rows of full-width ROIs until
  // the pool runs out. Each row has its own key, so a beat that a later row
  // fails to write returns pixels of another row.
  task automatic fill_banks();
    roi_table_t table_value;
    wait_rows_done();
    all_ready_high();
    wait_drained();
    table_value = disabled_table();
    for (int stream = 0; stream < 4; stream++) begin
      table_value[stream] = roi_entry(1, stream, 0, 4095, 2048 * stream, 2048);
    end
    load_table(table_value);
    set_ready(0, READY_LOW, 0, 0);
    push_row(255, 1'b1);
    push_rows(9);
    wait_hold_run(300);
    set_ready(0, READY_HIGH, 0, 0);
    wait_rows_done();
    wait_drained();
  endtask

  // Frame start in cycle F activates A, and row 0 starts in cycle F + lead.
  // The COMMIT write of B comes after F, so the frame start cannot pick B.
  task automatic row_zero_case(int lead);
    row_request_t request;
    int unsigned  frames;
    longint       started;
    longint       frame_cycle;
    longint       write_cycle;
    longint       done_cycle;
    load_table(row_zero_table(1'b0));
    stage_table(row_zero_table(1'b1));
    request            = obey_row(255, 1'b1, 0);
    request.frame_lead = lead;
    frames             = frames_issued;
    row_queue.push_back(request);
    push_rows(2);
    started = cycle;
    while (frames_issued == frames) begin
      wait_cycles(1);
      check_wait(started, "the frame start before a late row 0");
    end
    frame_cycle = head_frame_cycle;
    commit_start();
    write_cycle = model.commit_cycle;
    wait_commit_done();
    done_cycle = model.pending_cycle;
    wait_rows_done();
    $display("INFO row_zero: frame start at %0d, COMMIT write at +%0d, COMMIT.busy read 0 at +%0d, row 0 at +%0d",
             frame_cycle, write_cycle - frame_cycle, done_cycle - frame_cycle, lead_row_start - frame_cycle);
    if (lead_row_start - frame_cycle != lead) begin
      fail($sformatf("testbench: row 0 started %0d cycles after its frame start, expected %0d",
                     lead_row_start - frame_cycle, lead));
    end
    if (write_cycle <= frame_cycle) begin
      fail("testbench: COMMIT write not after the frame start");
    end
    if (lead > ROW_BEATS && done_cycle >= lead_row_start) begin
      fail("testbench: commit not finished before the late row 0");
    end

    // B from the next frame start on
    push_row(255, 1'b1);
    push_rows(2);
    wait_rows_done();
    wait_drained();
  endtask

  task automatic test_row_zero();
    int leads [3];
    leads = '{500, 1, 2};
    fill_banks();
    foreach (leads[i]) begin
      row_zero_case(leads[i]);
    end
  endtask

  // ==========================================================================
  // Run 5: throttled streams
  // ==========================================================================

  task automatic test_throttle();
    roi_table_t table_value;
    longint     start_cycle;
    int unsigned start_beats;
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 3, 2048);
    table_value[1] = roi_entry(1, 1, 0, 4095, 2500, 60);
    table_value[2] = roi_entry(1, 1, 0, 4095, 3001, 60);
    table_value[3] = roi_entry(1, 2, 0, 4095, 4100, 800);
    table_value[4] = roi_entry(1, 3, 0, 4095, 6200, 600);
    load_table(table_value);

    // Single-cycle drops at every beat position, random ready, long stalls
    set_ready(0, READY_DROPS, 16, 0);
    set_ready(1, READY_DROPS, 9, 0);
    set_ready(2, READY_RANDOM, 50, 0);
    set_ready(3, READY_STALLS, 700, 300);
    push_row(255, 1'b1);
    push_rows(17);
    wait_packets(0, 2);
    start_cycle = cycle;
    start_beats = beats_done[0];
    wait_packets(0, 16);
    $display("INFO throttle: stream 0 with one drop per 16 beats took %0d beats in %0d cycles, %0d drops",
             beats_done[0] - start_beats, cycle - start_cycle, drops_done[0]);
    wait_rows_done();
    wait_drained();
    if (drops_seen[0] != {257{1'b1}} || drops_seen[1][8:0] != 9'h1FF) begin
      fail($sformatf("testbench: out_ready drops missed beat positions, %0d of 257 and %0d of 9 taken",
                     $countones(drops_seen[0]), $countones(drops_seen[1][8:0])));
    end

    // Other patterns on the same streams
    set_ready(0, READY_RANDOM, 30, 0);
    set_ready(1, READY_STALLS, 1, 1);
    set_ready(2, READY_DROPS, 7, 0);
    set_ready(3, READY_STALLS, 3, 5);
    push_rows(6);
    wait_rows_done();
    set_ready(0, READY_STALLS, 600, 400);
    set_ready(1, READY_RANDOM, 90, 0);
    push_rows(4);
    wait_rows_done();
    wait_drained();

    // Stalls of 30 cycles every 47 on full-width lines. A full skid then
    // stops one entry further on at each stall.
    table_value = disabled_table();
    for (int stream = 0; stream < 4; stream++) begin
      table_value[stream] = roi_entry(1, stream, 0, 4095, 2048 * stream + stream, 2048);
      set_ready(stream, READY_STALLS, 30, 17);
    end
    load_table(table_value);
    push_row(255, 1'b1);
    push_rows(3);
  endtask

  // ==========================================================================
  // Run 6: protocol errors
  // ==========================================================================

  task automatic test_errors();
    roi_table_t table_value;
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 1000, 300);
    table_value[1] = roi_entry(1, 2, 0, 4095, 5000, 64);
    table_value[2] = roi_entry(1, 1, 0, 4095, 8190, 2);
    load_table(table_value);
    push_row(255, 1'b1);
    push_rows(1);
    wait_rows_done();

    // Row starts while row_hold is high; a commit raises it
    push_error(ROW_HOLD_ERROR, 0, 255);
    commit_start();
    wait_queue_below(0);
    wait_commit_done();
    push_error(ROW_HOLD_ERROR, 0, -1);
    commit_start();
    wait_queue_below(0);
    wait_commit_done();
    push_rows(1);
    wait_rows_done();
    check_counters();

    // Row start 100 cycles after an accepted one, with its row end
    push_rows(1);
    push_error(ROW_AFTER_ACCEPTED, 100, 255);
    push_rows(2);
    wait_rows_done();

    // Frame start with a row start, then a row start one cycle later
    push_frame_with_row();
    push_error(ROW_AFTER_START, 1, -1);
    push_rows(2);

    // Two row starts in consecutive cycles
    push_rows(1);
    push_error(ROW_AFTER_START, 1, 255);
    push_rows(1);
    wait_rows_done();
    check_counters();

    // Early end, missing end, stray end
    push_row(100, 1'b0);
    push_row(-1, 1'b0);
    push_error(ROW_END_ONLY, 0, 0);
    push_rows(1);

    // Start and end in one cycle, another start one cycle later
    push_row(0, 1'b0);
    push_error(ROW_AFTER_START, 1, -1);
    push_rows(1);
    wait_rows_done();
    check_counters();

    // Eight dropped rows in a row, then eight row starts too close
    repeat (8) begin
      push_row(128, 1'b0);
    end
    push_rows(1);
    for (int i = 0; i < 8; i++) begin
      push_error(ROW_AFTER_ACCEPTED, 20 + 25 * i, -1);
    end
    push_rows(3);
    wait_rows_done();
  endtask

  // ==========================================================================
  // Run 7: commits in each phase
  // ==========================================================================

  task automatic test_commits();
    roi_table_t tables [7];
    bit [31:0]  data;
    bit         completed;
    for (int i = 0; i < 7; i++) begin
      tables[i] = disabled_table();
    end
    tables[0][0] = roi_entry(1, 0, 0, 4095, 10, 100);
    tables[0][1] = roi_entry(1, 1, 0, 4095, 3000, 50);
    tables[1][0] = roi_entry(1, 0, 0, 4095, 2000, 200);
    tables[1][2] = roi_entry(1, 2, 0, 4095, 4000, 33);
    tables[2][3] = roi_entry(1, 3, 0, 4095, 7000, 10);
    tables[3][0] = roi_entry(1, 1, 0, 4095, 500, 600);
    tables[3][3] = roi_entry(1, 3, 0, 4095, 100, 8);
    tables[4][0] = tables[3][0];
    tables[4][3] = tables[3][3];
    tables[4][5] = roi_entry(1, 2, 3, 4095, 6000, 700);
    tables[4][6] = roi_entry(1, 0, 3, 4095, 1, 1);
    tables[5][7] = roi_entry(1, 3, 0, 4095, 5000, 17);
    tables[5][8] = roi_entry(1, 2, 0, 4095, 2047, 3);
    tables[6][9] = roi_entry(1, 1, 0, 4095, 8000, 192);

    load_table(tables[0]);
    push_row(255, 1'b1);
    push_rows(2);

    // Commit during a frame, frame start right after the COMMIT.busy read of 0
    stage_table(tables[1]);
    push_rows(3);
    commit_start();
    wait_commit_done();
    request_frame();
    push_rows(2);
    wait_rows_done();

    // A second commit before the frame start replaces the first
    load_table(tables[2]);
    push_rows(1);
    load_table(tables[3]);
    wait_rows_done();
    push_row(255, 1'b1);
    push_rows(1);
    wait_rows_done();

    // Frame start during a commit. Which table it activates is free, so the
    // two tables differ only from row 3 on, and its frame ends at row 2.
    stage_table(tables[4]);
    commit_start();
    frame_request = 1'b1;
    wait_cycles(20);
    if (frame_request) begin
      fail("testbench: frame start during the commit was not issued");
    end
    push_rows(2);
    wait_commit_done();
    wait_rows_done();
    push_rows(1);
    wait_rows_done();
    push_row(255, 1'b1);
    push_rows(1);
    wait_rows_done();

    // A commit waits while stored rows use the table it replaces, which
    // holds ROI 5 from row 3 on
    set_ready(2, READY_LOW, 0, 0);
    push_rows(5);
    wait_rows_done();
    load_table(tables[5]);
    push_row(255, 1'b1);
    wait_rows_done();
    stage_table(tables[6]);
    commit_start();
    wait_cycles(2000);
    apb_read(ADDRESS_COMMIT, data);
    if (data[0] !== 1'b1) begin
      fail("COMMIT.busy reads 0 while stored rows still use the table that the commit replaces");
    end

    // Writes refused while busy; the busy read after them proves that they met the commit
    apb_write_now(ADDRESS_TABLE + 12'h044, 32'h0005_0007);
    apb_write_now(ADDRESS_COMMIT, 32'h1);
    apb_read_now(ADDRESS_COMMIT, data, completed);
    if (data[0] !== 1'b1) begin
      fail("COMMIT.busy reads 0 while stored rows still use the table that the commit replaces");
    end
    apb_read_now(ADDRESS_TABLE + 12'h044, data, completed);

    // Unmapped and reserved words while busy; busy read 1 after them
    read_unmapped();
    apb_read_now(ADDRESS_COMMIT, data, completed);
    if (data[0] !== 1'b1) begin
      fail("testbench: COMMIT.busy fell during the reads of unmapped words");
    end
    set_ready(2, READY_HIGH, 0, 0);
    wait_commit_done();
    push_row(255, 1'b1);
    push_rows(1);
    wait_rows_done();

    // Register map
    read_unmapped();
    apb_read_now(ADDRESS_ID, data, completed);
    apb_read_now(ADDRESS_CONFIG, data, completed);
    apb_read_now(12'h00C, data, completed);
    apb_read_now(12'h024, data, completed);
    apb_read_now(12'h0FC, data, completed);
    apb_read_now(12'h300, data, completed);
    apb_read_now(12'hFFC, data, completed);
    apb_read_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT), data, completed);
    apb_read_now(12'h10C, data, completed);
    apb_read_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 4), data, completed);
    apb_read_now(12'h103, data, completed);
    apb_write_now(ADDRESS_ID, 32'hFFFF_FFFF);
    apb_write_now(ADDRESS_CONFIG, 32'h0);
    apb_write_now(ADDRESS_ERRGAP, 32'h1);
    apb_write_now(ADDRESS_FRAMES, 32'h0);
    apb_write_now(12'h00C, 32'h1);
    apb_write_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT), 32'h1);
    apb_write_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 16), 32'hFFFF_FFFF);
    apb_write_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 12), 32'hFFFF_FFFF);
    apb_write_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 8), 32'hFFFF_FFFE);
    apb_write_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 26), 32'h0003_0002);
    apb_read_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 16), data, completed);
    apb_read_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 12), data, completed);
    apb_read_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 8), data, completed);
    apb_read_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT - 28), data, completed);
    apb_write_now(ADDRESS_COMMIT, 32'h0);
    apb_read_now(ADDRESS_COMMIT, data, completed);
    apb_read_now(ADDRESS_ID, data, completed);
  endtask

  // Every unmapped word below the table, the reserved word of every entry
  // and words above the table
  task automatic read_unmapped();
    bit [31:0] data;
    bit        completed;
    apb_align();
    apb_read_now(12'h00C, data, completed);
    apb_read_now(12'h00E, data, completed);
    for (int word = 12'h024; word < ADDRESS_TABLE; word += 4) begin
      apb_read_now(12'(word), data, completed);
    end
    for (int roi = 0; roi < ROI_COUNT; roi++) begin
      apb_read_now(ADDRESS_TABLE + 12'(16 * roi + 12), data, completed);
    end
    for (int word = 0; word < 16; word++) begin
      apb_read_now(ADDRESS_TABLE + 12'(16 * ROI_COUNT + 4 * word), data, completed);
    end
    apb_read_now(12'h3FC, data, completed);
    apb_read_now(12'h400, data, completed);
    apb_read_now(12'h808, data, completed);
    apb_read_now(12'hFFC, data, completed);
  endtask

  // ==========================================================================
  // Run 8: core reset alone
  // ==========================================================================

  task automatic test_core_reset();
    roi_table_t table_value;
    bit [31:0]  data;
    bit         completed;
    int         offsets [5];
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 3, 2048);
    table_value[1] = roi_entry(1, 1, 0, 4095, 2500, 400);
    table_value[2] = roi_entry(1, 2, 0, 4095, 4100, 64);
    table_value[3] = roi_entry(1, 3, 1, 4095, 8191, 1);
    load_table(table_value);
    set_ready(0, READY_RANDOM, 30, 0);
    push_row(255, 1'b1);
    push_rows(5);

    // Minimum-length reset in the middle of a row and of a packet
    wait_packets(1, 2);
    wait_cycles(random_range(20, 120));
    core_reset_pulse(CORE_RESET_CYCLES);
    push_rows(1);
    wait_rows_done();
    check_counters();
    for (int roi = 0; roi < 4; roi++) begin
      apb_read(ADDRESS_TABLE + 12'(16 * roi), data);
      apb_read(ADDRESS_TABLE + 12'(16 * roi + 4), data);
      apb_read(ADDRESS_TABLE + 12'(16 * roi + 8), data);
    end
    push_row(255, 1'b1);
    push_rows(1);
    wait_rows_done();
    commit_start();
    wait_commit_done();
    push_row(255, 1'b1);
    push_rows(2);
    wait_rows_done();
    all_ready_high();

    // Commit in progress across a core reset
    offsets = '{1, 15, 40, 60, 80};
    foreach (offsets[i]) begin
      rows_forever = 1'b1;
      wait_cycles(300);
      commit_start();
      wait_cycles(offsets[i]);
      core_reset_pulse(CORE_RESET_CYCLES);
      apb_read(ADDRESS_COMMIT, data);
      wait_commit_done();
      if (model.pending_unknown) begin
        $display("INFO core_reset: the commit finished before the reset at offset %0d, committing again", offsets[i]);
        commit_start();
        wait_commit_done();
      end
      rows_forever = 1'b1;
      frame_request = 1'b1;
      wait_cycles(600);
      rows_forever = 1'b0;
      wait_rows_done();
    end

    // Core reset while every bank is held
    set_ready(0, READY_LOW, 0, 0);
    push_rows(12);
    wait_hold_run(300);
    core_reset_pulse(CORE_RESET_CYCLES);
    set_ready(0, READY_HIGH, 0, 0);
    commit_start();
    wait_commit_done();
    push_row(255, 1'b1);
    push_rows(2);
  endtask

  // ==========================================================================
  // Run 9: APB reset alone
  // ==========================================================================

  task automatic test_apb_reset();
    roi_table_t table_value;
    bit [31:0]  data;
    bit         completed;
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 40, 500);
    table_value[1] = roi_entry(1, 2, 0, 4095, 6100, 100);
    load_table(table_value);
    push_row(255, 1'b1);
    rows_forever = 1'b1;
    wait_cycles(600);

    // Assertion point swept over the commit, from its write phase on
    for (int point = -1; point <= 18; point++) begin
      table_value    = disabled_table();
      table_value[1] = roi_entry(1, point & 3, 0, 4095, 100 * (point + 2) + point, 40 + 3 * (point + 1));
      stage_table(table_value);

      // Point -1 lands in the access phase of the COMMIT write, point 0
      // just after the edge that completes it
      apb_align();
      fork
        apb_write_now(ADDRESS_COMMIT, 32'h1);
        begin
          repeat (point + 2) begin
            @(posedge pclk);
          end
          #(APB_RESET_DELAY);
          apb_reset_now(APB_RESET_CYCLES);
        end
      join

      // First pclk cycle after the release
      if (point == -1) begin
        apb_write_now(ADDRESS_TABLE + 12'h010, rows_word(table_value[1]));
        apb_read_now(ADDRESS_TABLE + 12'h010, data, completed);
      end else if (point % 2 == 0) begin
        apb_read_counter_now(ADDRESS_FRAMES);
      end else begin
        apb_read_now(ADDRESS_ID, data, completed);
      end
      wait_commit_done();
      load_table(table_value);
      frame_request = 1'b1;
      wait_cycles(300);
    end
    check_counters();

    // APB reset with no commit, and an access in its first cycle
    apb_reset_pulse(APB_RESET_CYCLES);
    apb_read_counter_now(ADDRESS_FRAMES);
    apb_read_now(ADDRESS_TABLE + 12'h018, data, completed);
    apb_reset_pulse(APB_RESET_CYCLES);
    apb_write_now(ADDRESS_TABLE + 12'h018, 32'h21);
    apb_read_now(ADDRESS_TABLE + 12'h018, data, completed);
    wait_cycles(600);
  endtask

  // ==========================================================================
  // Run 10: both resets together
  // ==========================================================================

  function automatic roi_table_t random_table(int count);
    roi_table_t table_value;
    int         roi;
    int         width;
    int         row_first;
    int         kind;
    table_value = disabled_table();
    repeat (count) begin
      roi       = random_range(0, ROI_COUNT - 1);
      row_first = random_range(0, 4);
      kind      = random_range(0, 9);
      if (kind == 0) begin
        width = 1;
      end else if (kind <= 3) begin
        width = random_range(1, 64);
      end else if (kind <= 7) begin
        width = random_range(1, 2048);
      end else begin
        width = 2048;
      end
      table_value[roi] = roi_entry(random_range(0, 9) != 0, random_range(0, 3), row_first,
                                   (random_range(0, 3) == 0) ? 4095 : row_first + random_range(0, 12),
                                   random_range(0, LAST_COLUMN), width);
    end
    return table_value;
  endfunction

  function automatic void random_ready();
    int choice;
    for (int stream = 0; stream < 4; stream++) begin
      choice = random_range(0, 9);
      if (choice < 4) begin
        set_ready(stream, READY_HIGH, 0, 0);
      end else if (choice < 7) begin
        set_ready(stream, READY_RANDOM, random_range(10, 60), 0);
      end else if (choice < 9) begin
        set_ready(stream, READY_DROPS, random_range(3, 17), 0);
      end else begin
        set_ready(stream, READY_STALLS, random_range(50, 400), random_range(50, 400));
      end
    end
  endfunction

  task automatic test_both_resets();
    bit [31:0] data;
    bit        completed;
    for (int round = 0; round < 3; round++) begin
      load_table(random_table(random_range(2, 6)));
      random_ready();
      push_row(255, 1'b1);
      rows_forever = 1'b1;
      wait_cycles(random_range(500, 1500));
      if (round == 1) begin
        stage_table(random_table(3));
        commit_start();
        wait_cycles(random_range(1, 60));
      end
      if (round == 2) begin
        set_ready(random_range(0, 3), READY_LOW, 0, 0);
        wait_cycles(random_range(500, 1500));
      end

      // Both resets asserted together, each at its minimum length
      @(posedge pclk);
      #(APB_RESET_DELAY);
      fork
        apb_reset_now(APB_RESET_CYCLES);
        begin
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) begin
            @(posedge clk);
          end
          #(reset_delay);
          rst_n = 1'b1;
        end
      join
      apb_read_now(ADDRESS_TABLE + 12'h008, data, completed);
      apb_read_now(ADDRESS_ID, data, completed);
      wait_commit_done();
      check_counters();
    end
    load_table(random_table(4));
    all_ready_high();
    push_row(255, 1'b1);
    push_rows(3);
  endtask

  // ==========================================================================
  // Run 11: bank reuse with complementary data
  // ==========================================================================

  task automatic test_reuse();
    roi_table_t table_value;
    table_value    = disabled_table();
    table_value[0] = roi_entry(1, 0, 0, 4095, 0, 2048);
    table_value[1] = roi_entry(1, 1, 0, 4095, 2048, 2048);
    table_value[2] = roi_entry(1, 2, 0, 4095, 4096, 2048);
    table_value[3] = roi_entry(1, 3, 0, 4095, 6144, 2048);
    load_table(table_value);

    // Spaced rows reuse the same banks, back-to-back rows rotate them
    push_row(255, 1'b1);
    for (int row = 0; row < 6; row++) begin
      push_keyed_row(32'h5000 + row / 2, 1'(row % 2), 400);
    end
    for (int row = 0; row < 10; row++) begin
      push_keyed_row(32'h6000 + row / 2, 1'(row % 2), 0);
    end
    wait_rows_done();

    // One pixel at column 8191 on an idle stream
    table_value    = disabled_table();
    table_value[9] = roi_entry(1, 3, 0, 4095, 8191, 1);
    load_table(table_value);
    push_row(255, 1'b1);
    for (int row = 0; row < 6; row++) begin
      push_keyed_row(32'h7000 + row / 2, 1'(row % 2), 100);
    end
    for (int row = 0; row < 8; row++) begin
      push_keyed_row(32'h8000 + row / 2, 1'(row % 2), 0);
    end
    wait_rows_done();

    // Window edges in reused banks. The next table is committed during the
    // frame, so that rows of the old table follow the build of the new row 0
    // window list.
    load_table(edge_table(0));
    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      push_row(255, 1'b1);
      push_rows((round < 4) ? 17 : 9);
      if (round < EDGE_ROUNDS - 1) begin
        stage_table(edge_table(round + 1));
        wait_queue_below(4);
        commit_start();
        wait_commit_done();
        if (row_queue.size() < 2) begin
          fail("testbench: fewer than two rows of the old table after a commit in the frame");
        end
      end
      wait_rows_done();
    end
  endtask

  // Sixteen ROIs, four per partition, each from the first beat of one
  // 16-beat group. Rounds 0 to 3 start every group at its beat 0 and end it
  // at beat 15; rounds 4 to 7 start group g at every offset within it and
  // end in group g + 1. Start rows are a permutation of the ROI numbers, so
  // every rank of the start-row order holds an odd and an even ROI number
  // in each table copy.
  function automatic roi_table_t edge_table(int round);
    roi_table_t table_value;
    int         multipliers [EDGE_ROUNDS];
    int         partition;
    int         group;
    int         first_beat;
    int         last_beat;
    int         first_column;
    int         final_column;
    int         first_row;
    multipliers = '{5, 11, 3, 13, 7, 9, 15, 5};
    table_value = disabled_table();
    for (int roi = 0; roi < ROI_COUNT; roi++) begin
      partition  = roi % 4;
      group      = 4 * (roi / 4) + round % 4;
      first_beat = 16 * group;
      last_beat  = 16 * group + 15;
      first_row  = (multipliers[round] * roi + round / 2) % 16;
      if (round >= 4) begin
        first_beat = first_beat + (7 * group + 3 * partition) % 16;
        first_row  = first_row / 2;
        if (group < 15) begin
          last_beat = 16 * (group + 1) + (5 * group + partition) % 16;
        end
      end
      first_column    = 2048 * partition + 8 * first_beat + (roi + round) % 8;
      final_column    = 2048 * partition + 8 * last_beat + 7;
      table_value[roi] = roi_entry(1, (roi + roi / 4 + round) % 4, first_row, first_row + (roi + round) % 3,
                                   first_column, final_column - first_column + 1);
    end
    return table_value;
  endfunction

  // ==========================================================================
  // Run 12: seeded random mix
  // ==========================================================================

  task automatic random_rows(int count, bit frame_first);
    int choice;
    if (random_range(0, 9) < 7 || frame_first) begin
      push_row(255, 1'b1);
    end
    repeat (count) begin
      choice = random_range(0, 99);
      if (choice < 80) begin
        row_queue.push_back(obey_row(255, 1'b0, (random_range(0, 3) == 0) ? random_range(0, 300) : 0));
      end else if (choice < 84) begin
        push_row(random_range(0, 254), 1'b0);
      end else if (choice < 88) begin
        push_row(-1, 1'b0);
      end else if (choice < 94) begin
        push_rows(1);
        push_error(ROW_AFTER_ACCEPTED, random_range(1, 255), (random_range(0, 1) == 0) ? -1 : 255);
      end else if (choice < 97) begin
        push_error(ROW_END_ONLY, 0, 0);
      end else begin
        push_frame_with_row();
      end
    end
  endtask

  task automatic test_random();
    roi_table_t table_value;
    bit [31:0]  data;
    bit         completed;
    int         reset_round;
    int         apb_reset_round;
    bit         frame_in_commit;
    reset_round     = random_range(1, 4);
    apb_reset_round = random_range(1, 4);
    for (int round = 0; round < 6; round++) begin
      table_value = random_table(random_range(1, 8));
      stage_table(table_value);
      commit_start();
      frame_in_commit = 1'b0;
      if (round == apb_reset_round) begin
        repeat (random_range(0, 15)) begin
          @(posedge pclk);
        end
        apb_reset_pulse(APB_RESET_CYCLES);
        apb_read_now(ADDRESS_ID, data, completed);
        wait_commit_done();
        stage_table(table_value);
        commit_start();
      end else if (random_range(0, 3) == 0) begin
        frame_request   = 1'b1;
        frame_in_commit = 1'b1;
      end
      wait_commit_done();
      random_ready();

      // A frame that started during the commit may use either table
      random_rows(random_range(3, 7), frame_in_commit);
      if (round == reset_round) begin
        wait_queue_below(2);
        wait_cycles(random_range(0, 255));
        core_reset_pulse(CORE_RESET_CYCLES);
        commit_start();
        wait_commit_done();
        random_rows(2, 1'b0);
      end
      wait_rows_done();
      if (random_range(0, 1) == 0) begin
        check_counters();
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    reset_delay  = 0.1 * period_ns;
    drive_delay  = 0.2 * period_ns;
    test_delay   = 0.3 * period_ns;
    random_state = random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    ready_state  = ready_state ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    model        = new();
    staging      = disabled_table();
    $display("INFO test %s seed %0d clk period %.3f ns", test_name, seed, period_ns);

    fork
      clock_process();
      pclk_process();
      core_process();
      apb_monitor();
    join_none

    // Both resets from the first clock edges
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) begin
      @(posedge pclk);
    end
    #(APB_RESET_DELAY);
    presetn     = 1'b1;
    apb_started = 1'b1;
    @(posedge clk);
    #(reset_delay);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload":    test_workload();
      "overlap":     test_overlap();
      "stall":       test_stall();
      "frames":      test_frames();
      "throttle":    test_throttle();
      "errors":      test_errors();
      "commits":     test_commits();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "reuse":       test_reuse();
      "random":      test_random();
      "row_zero":    test_row_zero();
      default: begin
        fail({"unknown test ", test_name});
        end_run();
      end
    endcase
    finish_run();
  end

endmodule
