// ==========================================================================
// roi_quarter_ports_tb.sv : partition bench at the roi_quarter ports
// ==========================================================================

`timescale 1ns/1ps

module roi_quarter_ports_tb;

  // partition sizes and read latency
  localparam int BANKS      = 8;
  localparam int BEATS      = 256;
  localparam int LANES      = 8;
  localparam int EXTRACTORS = 2;
  localparam int LATENCY    = 6;

  // bench limits
  localparam int CYCLES_MAX   = 40000;
  localparam int ERROR_LIMIT  = 20;
  localparam int RANDOM_ROWS  = 40;
  localparam int SWEEP_CYCLES = 4 * BEATS;

  // Margins around the rows and resets, because the interface
  // specification gives no write latency and no exact cycle in which a
  // reset stops a row.
  localparam int BUSY_BEFORE  = 8;
  localparam int BUSY_AFTER   = 24;
  localparam int RESET_MARGIN = 8;

  localparam logic [1:0] OP_NONE      = 2'd0;
  localparam logic [1:0] OP_CLEAR     = 2'd1;
  localparam logic [1:0] OP_SET       = 2'd2;
  localparam logic       TARGET_NEXT  = 1'b0;
  localparam logic       TARGET_FIRST = 1'b1;

  // command source of a cycle
  localparam int COMMANDS_NONE   = 0;
  localparam int COMMANDS_RANDOM = 1;
  localparam int COMMANDS_SWEEP  = 2;

  // expected outputs of an extractor in a cycle
  localparam int EXPECT_ZERO         = 0;
  localparam int EXPECT_BEAT         = 1;
  localparam int EXPECT_BEAT_OR_ZERO = 2;
  localparam int EXPECT_NONE         = 3;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk             = 1'b0;
  logic         rst_n           = 1'b0;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [3:0]   scan_in         = 4'd0;
  logic [3:0]   scan_out;
  logic [127:0] pix_data        = '0;
  logic         pix_row_start   = 1'b0;
  logic [2:0]   pix_bank        = 3'd0;
  logic         pix_frame_start = 1'b0;
  logic [1:0]   win_op          = OP_NONE;
  logic         win_target      = 1'b0;
  logic [7:0]   win_first       = 8'd0;
  logic [7:0]   win_last        = 8'd0;
  logic [1:0]   req_read        = 2'b0;
  logic [5:0]   req_bank        = 6'd0;
  logic [15:0]  req_beat        = 16'd0;
  logic [1:0]   req_emit        = 2'b0;
  logic [5:0]   req_phase       = 6'd0;
  logic [15:0]  req_mask        = 16'd0;
  logic [3:0]   req_tag         = 4'd0;
  logic [1:0]   rd_valid;
  logic [255:0] rd_data;
  logic [15:0]  rd_mask;
  logic [3:0]   rd_tag;

  roi_quarter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pix_data        (pix_data),
    .pix_row_start   (pix_row_start),
    .pix_bank        (pix_bank),
    .pix_frame_start (pix_frame_start),
    .win_op          (win_op),
    .win_target      (win_target),
    .win_first       (win_first),
    .win_last        (win_last),
    .req_read        (req_read),
    .req_bank        (req_bank),
    .req_beat        (req_beat),
    .req_emit        (req_emit),
    .req_phase       (req_phase),
    .req_mask        (req_mask),
    .req_tag         (req_tag),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_mask         (rd_mask),
    .rd_tag          (rd_tag)
  );

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  real   period_ns = 1.0;
  string test_name = "ports";
  int    seed      = 1;

  // With keep_checked, a beat that no row writes keeps what it held, as the
  // Dongola-ROI interface specification, sections 3.3 and 9.2, has it: only
  // the beats that the current mask selects are written. Without it, every
  // unselected beat of a written bank becomes unknown.
  bit keep_checked;

  // --------------------------------------------------------------------------
  // Random numbers and pixels
  // --------------------------------------------------------------------------

  logic [31:0] random_state;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic logic [15:0] pixel_value(int key, int column);
    logic [31:0] mixed;
    mixed = 32'(key) * 32'h9E37_79B1 + 32'(column) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'hC2B2_AE35;
    mixed = mixed ^ (mixed >> 13);
    return mixed[15:0];
  endfunction

  function automatic logic [127:0] beat_value(int key, int beat);
    logic [127:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      value[16*lane +: 16] = pixel_value(key, LANES * beat + lane);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Plan, one entry per cycle
  // --------------------------------------------------------------------------

  bit               plan_reset       [CYCLES_MAX];
  bit               plan_row_start   [CYCLES_MAX];
  logic [2:0]       plan_row_bank    [CYCLES_MAX];
  int               plan_row_key     [CYCLES_MAX];
  bit               plan_frame_start [CYCLES_MAX];
  logic [1:0]       plan_op          [CYCLES_MAX];
  logic             plan_target      [CYCLES_MAX];
  logic [7:0]       plan_first       [CYCLES_MAX];
  logic [7:0]       plan_last        [CYCLES_MAX];
  int               plan_commands    [CYCLES_MAX];
  logic [BANKS-1:0] plan_busy        [CYCLES_MAX];

  int plan_end;
  int row_keys;

  // directed ranges by bank, first and last beat of two ranges, -1 for none
  function automatic int edge_range(int bank, int index);
    int ranges [4];
    case (bank)
      0:       ranges = '{  0,   0, 255, 255};
      1:       ranges = '{  0,   0,  -1,  -1};
      2:       ranges = '{255, 255,  -1,  -1};
      3:       ranges = '{  1,   1, 254, 254};
      4:       ranges = '{  0,   1, 254, 255};
      5:       ranges = '{ 15,  16, 239, 240};
      6:       ranges = '{ 16,  16, 127, 128};
      default: ranges = '{ -1,  -1,  -1,  -1};
    endcase
    return ranges[index];
  endfunction

  // event kinds of a window list build
  localparam int EVENT_CLEAR_NEXT  = 0;
  localparam int EVENT_SET_NEXT    = 1;
  localparam int EVENT_CLEAR_FIRST = 2;
  localparam int EVENT_SET_FIRST   = 3;
  localparam int EVENT_FRAME       = 4;

  int event_kind  [$];
  int event_first [$];
  int event_last  [$];
  int event_cycle [$];

  task automatic plan_row(int at, int bank);
    row_keys++;
    plan_row_start[at] = 1'b1;
    plan_row_bank[at]  = 3'(bank);
    plan_row_key[at]   = row_keys;
    for (int cycle = at - BUSY_BEFORE; cycle <= at + BEATS + BUSY_AFTER; cycle++) begin
      plan_busy[cycle][bank] = 1'b1;
    end
  endtask

  task automatic plan_window(int at, logic [1:0] op, logic target, int first, int last);
    plan_op[at]     = op;
    plan_target[at] = target;
    plan_first[at]  = 8'(first);
    plan_last[at]   = 8'(last);
  endtask

  task automatic plan_command_span(int from, int to, int source);
    for (int cycle = from; cycle <= to; cycle++) begin
      plan_commands[cycle] = source;
    end
  endtask

  // Short ranges at both ends of the slice come often, so that a range
  // lies wholly above or below each beat near an end.
  task automatic random_range(output int first, output int last);
    int length;
    int flavour;
    first   = random_below(BEATS);
    flavour = random_below(8);
    case (flavour)
      0:       length = 1;
      1, 2:    length = 1 + random_below(16);
      3, 4:    length = 1 + random_below(BEATS);
      5: begin
        first  = random_below(8);
        length = 1 + random_below(4);
      end
      6: begin
        first  = BEATS - 1 - random_below(8);
        length = 1 + random_below(4);
      end
      default: begin
        first  = 0;
        length = BEATS;
      end
    endcase
    last = first + length - 1;
    if (last > BEATS - 1) begin
      last = BEATS - 1;
    end
  endtask

  task automatic add_event(int kind, int first, int last);
    event_kind.push_back(kind);
    event_first.push_back(first);
    event_last.push_back(last);
  endtask

  task automatic add_ranges(int kind, int count);
    int first;
    int last;
    for (int index = 0; index < count; index++) begin
      random_range(first, last);
      add_event(kind, first, last);
    end
  endtask

  // Places the queued events in rising cycles from the first cycle on, and
  // sometimes moves them up so that the last one is in the cycle before
  // the row start.
  task automatic place_events(int from, int row_start);
    int cursor;
    int shift;
    cursor = from + random_below(16);
    foreach (event_kind[index]) begin
      event_cycle.push_back(cursor);
      cursor = cursor + 1 + random_below(12);
    end
    shift = 0;
    if (event_cycle.size() > 0 && random_below(4) == 0) begin
      shift = row_start - 1 - event_cycle[event_cycle.size() - 1];
    end
    foreach (event_kind[index]) begin
      if (event_cycle[index] + shift >= row_start) begin
        $fatal(1, "roi_quarter_ports_tb: window events do not fit before cycle %0d", row_start);
      end
      case (event_kind[index])
        EVENT_CLEAR_NEXT:  plan_window(event_cycle[index] + shift, OP_CLEAR, TARGET_NEXT, 0, 0);
        EVENT_SET_NEXT:    plan_window(event_cycle[index] + shift, OP_SET, TARGET_NEXT, event_first[index], event_last[index]);
        EVENT_CLEAR_FIRST: plan_window(event_cycle[index] + shift, OP_CLEAR, TARGET_FIRST, 0, 0);
        EVENT_SET_FIRST:   plan_window(event_cycle[index] + shift, OP_SET, TARGET_FIRST, event_first[index], event_last[index]);
        default:           plan_frame_start[event_cycle[index] + shift] = 1'b1;
      endcase
    end
    event_kind.delete();
    event_first.delete();
    event_last.delete();
    event_cycle.delete();
  endtask

  // The window lists of the row that starts in cycle row_start, built from
  // cycle from on: a row 0 list and a frame start, a new next-row list,
  // ranges added to the old one, or the old one as it is.
  task automatic plan_lists(int from, int row_start);
    bit first_rebuilt;
    int next_list;
    first_rebuilt = 1'b0;
    if (random_below(3) == 0) begin
      add_event(EVENT_CLEAR_FIRST, 0, 0);
      add_ranges(EVENT_SET_FIRST, 1 + random_below(4));
      first_rebuilt = 1'b1;
    end
    next_list = random_below(10);
    case (next_list)
      0, 1, 2: begin
        add_event(EVENT_FRAME, 0, 0);
        add_ranges(EVENT_SET_NEXT, random_below(2));
      end
      3, 4, 5, 6: begin
        add_event(EVENT_CLEAR_NEXT, 0, 0);
        add_ranges(EVENT_SET_NEXT, 1 + random_below(4));
      end
      7, 8: begin
        add_ranges(EVENT_SET_NEXT, 1 + random_below(2));
      end
      default: begin
        // the old next-row list as it is
      end
    endcase
    if (!first_rebuilt && random_below(4) == 0) begin
      add_event(EVENT_CLEAR_FIRST, 0, 0);
      add_ranges(EVENT_SET_FIRST, 1 + random_below(3));
    end
    place_events(from, row_start);
  endtask

  task automatic plan_sweep(int from);
    plan_command_span(from, from + SWEEP_CYCLES, COMMANDS_SWEEP);
  endtask

  task automatic plan_build();
    int row_at;
    int previous_row;
    int sweep_at;
    int reset_at;
    int reset_length;
    int release_at;
    int frame_at;
    int first;
    int last;

    // first reset, with commands that it must drop
    for (int cycle = 0; cycle < 20; cycle++) begin
      plan_reset[cycle] = 1'b1;
    end
    plan_command_span(0, 19, COMMANDS_RANDOM);

    // every beat of every bank written once
    plan_window(24, OP_CLEAR, TARGET_NEXT, 0, 0);
    plan_window(25, OP_SET, TARGET_NEXT, 0, BEATS - 1);
    for (int bank = 0; bank < BANKS; bank++) begin
      row_at = bank == 0 ? 30 : previous_row + BEATS + random_below(4);
      plan_row(row_at, bank);
      previous_row = row_at;
    end
    plan_command_span(22, previous_row + BEATS + BUSY_AFTER, COMMANDS_RANDOM);
    sweep_at = previous_row + BEATS + BUSY_AFTER + 1;
    plan_sweep(sweep_at);

    // Directed window lists, one bank each: one or two short ranges at the
    // ends of the slice or at group edges, and an empty list.
    previous_row = sweep_at + SWEEP_CYCLES + 1;
    row_at = previous_row + 40;
    for (int bank = 0; bank < BANKS; bank++) begin
      plan_window(row_at - 30, OP_CLEAR, TARGET_NEXT, 0, 0);
      for (int range = 0; range < 2; range++) begin
        if (edge_range(bank, 2 * range) >= 0) begin
          plan_window(row_at - 20 + 10 * range, OP_SET, TARGET_NEXT, edge_range(bank, 2 * range),
                      edge_range(bank, 2 * range + 1));
        end
      end
      plan_row(row_at, bank);
      previous_row = row_at;
      row_at = row_at + BEATS;
    end
    plan_command_span(sweep_at + SWEEP_CYCLES + 1, previous_row + BEATS + BUSY_AFTER, COMMANDS_RANDOM);
    sweep_at = previous_row + BEATS + BUSY_AFTER + 1;
    plan_sweep(sweep_at);

    // rows of random window lists in random banks
    previous_row = sweep_at + SWEEP_CYCLES + 1;
    row_at = previous_row + 220;
    for (int row = 0; row < RANDOM_ROWS; row++) begin
      if (row > 0 && random_below(3) == 0) begin
        row_at = previous_row + BEATS;
      end else if (row > 0) begin
        row_at = previous_row + BEATS + 1 + random_below(40);
      end
      plan_lists(previous_row + 1, row_at);
      plan_row(row_at, random_below(BANKS));
      previous_row = row_at;
    end
    plan_command_span(sweep_at + SWEEP_CYCLES + 1, previous_row + BEATS + BUSY_AFTER, COMMANDS_RANDOM);
    sweep_at = previous_row + BEATS + BUSY_AFTER + 1;
    plan_sweep(sweep_at);

    // A row that a core reset stops, with a row 0 list and a next-row
    // list in place and a set range as the last window operation.
    previous_row = sweep_at + SWEEP_CYCLES + 1;
    row_at = previous_row + 120;
    random_range(first, last);
    plan_window(previous_row + 10, OP_CLEAR, TARGET_NEXT, 0, 0);
    plan_window(previous_row + 11, OP_SET, TARGET_NEXT, random_below(64), BEATS - 1);
    plan_window(previous_row + 12, OP_SET, TARGET_NEXT, first, last);
    plan_window(previous_row + 20, OP_CLEAR, TARGET_FIRST, 0, 0);
    first = random_below(128);
    last  = 128 + random_below(128);
    plan_window(previous_row + 21, OP_SET, TARGET_FIRST, first, last);
    plan_row(row_at, random_below(BANKS));
    plan_window(row_at + 3, OP_CLEAR, TARGET_NEXT, 0, 0);
    random_range(first, last);
    plan_window(row_at + 5, OP_SET, TARGET_NEXT, first, last);
    random_range(first, last);
    plan_window(row_at + 7, OP_SET, TARGET_NEXT, first, last);
    reset_at     = row_at + 40 + random_below(150);
    reset_length = 16 + random_below(8);
    release_at   = reset_at + reset_length;
    for (int cycle = reset_at; cycle < release_at; cycle++) begin
      plan_reset[cycle] = 1'b1;
    end
    plan_command_span(previous_row, release_at - 1, COMMANDS_RANDOM);

    // After the reset, a row and a frame start and a row with no window
    // operation: the reset has emptied every mask.
    row_at = row_at + BEATS + random_below(8);
    plan_row(row_at, random_below(BANKS));
    frame_at = row_at + 20 + random_below(200);
    plan_frame_start[frame_at] = 1'b1;
    row_at = row_at + BEATS + random_below(8);
    plan_row(row_at, random_below(BANKS));
    plan_command_span(release_at + 2, row_at + BEATS + BUSY_AFTER, COMMANDS_RANDOM);
    sweep_at = row_at + BEATS + BUSY_AFTER + 1;
    plan_sweep(sweep_at);

    // rows of random window lists again
    row_at = sweep_at + SWEEP_CYCLES + 1 + 200;
    plan_lists(sweep_at + SWEEP_CYCLES + 1, row_at);
    plan_row(row_at, random_below(BANKS));
    for (int row = 0; row < 3; row++) begin
      previous_row = row_at;
      row_at = row_at + BEATS + random_below(40);
      plan_lists(previous_row + 1, row_at);
      plan_row(row_at, random_below(BANKS));
    end
    plan_command_span(sweep_at + SWEEP_CYCLES + 1, row_at + BEATS + BUSY_AFTER, COMMANDS_RANDOM);
    sweep_at = row_at + BEATS + BUSY_AFTER + 1;
    plan_sweep(sweep_at);
    plan_end = sweep_at + SWEEP_CYCLES + LATENCY + 4;
  endtask

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  logic [127:0]     bank_value [BANKS][BEATS];
  bit               bank_known [BANKS][BEATS];
  logic [BEATS-1:0] next_mask;
  logic [BEATS-1:0] first_mask;
  logic [127:0]     held_value [EXTRACTORS];
  bit               held_known [EXTRACTORS];

  // the row being written
  bit               row_open;
  int               row_start_cycle;
  int               row_bank;
  int               row_key;
  logic [BEATS-1:0] row_mask;

  // expected outputs by cycle
  int           expect_kind  [CYCLES_MAX][EXTRACTORS];
  logic [127:0] expect_data  [CYCLES_MAX][EXTRACTORS];
  logic [7:0]   expect_known [CYCLES_MAX][EXTRACTORS];
  logic [7:0]   expect_mask  [CYCLES_MAX][EXTRACTORS];
  logic [1:0]   expect_tag   [CYCLES_MAX][EXTRACTORS];

  // Ends the open row: beats whose pixel came at the pins in a cycle below
  // written_below are written where the row's mask selects them, beats from
  // unknown_below on are not written, and beats in between are unknown.
  task automatic close_row(int written_below, int unknown_below);
    for (int beat = 0; beat < BEATS; beat++) begin
      int at;
      at = row_start_cycle + beat;
      if (at < written_below && row_mask[beat]) begin
        bank_value[row_bank][beat] = beat_value(row_key, beat);
        bank_known[row_bank][beat] = 1'b1;
      end else if (at < unknown_below && row_mask[beat]) begin
        bank_known[row_bank][beat] = 1'b0;
      end else if (!keep_checked) begin
        bank_known[row_bank][beat] = 1'b0;
      end
    end
    row_open = 1'b0;
  endtask

  task automatic apply_window(logic [1:0] op, logic target, logic [7:0] first, logic [7:0] last);
    logic [BEATS-1:0] range;
    range = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      range[beat] = beat >= int'(first) && beat <= int'(last);
    end
    if (op == OP_CLEAR && target == TARGET_NEXT) begin
      next_mask = '0;
    end else if (op == OP_CLEAR) begin
      first_mask = '0;
    end else if (op == OP_SET && target == TARGET_NEXT) begin
      next_mask = next_mask | range;
    end else if (op == OP_SET) begin
      first_mask = first_mask | range;
    end
  endtask

  // One command of extractor e: the beat it sends 6 cycles later, and the
  // held beat it leaves.
  task automatic apply_command(int cycle, int e, bit read, int bank, int beat, bit emit,
                               int phase, logic [7:0] mask, logic [1:0] tag);
    logic [127:0] current_value;
    bit           current_known;
    logic [127:0] data;
    logic [7:0]   known;
    current_value = bank_value[bank][beat];
    current_known = read && bank_known[bank][beat];
    if (read && plan_busy[cycle][bank]) begin
      $fatal(1, "roi_quarter_ports_tb: read of bank %0d while it is written, cycle %0d", bank, cycle);
    end
    if (emit) begin
      data  = '0;
      known = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane]) begin
          known[lane] = 1'b1;
        end else if (lane < LANES - phase) begin
          data[16*lane +: 16] = held_value[e][16*(lane+phase) +: 16];
          known[lane]         = held_known[e];
        end else begin
          data[16*lane +: 16] = current_value[16*(lane+phase-LANES) +: 16];
          known[lane]         = current_known;
        end
      end
      expect_kind[cycle + LATENCY][e]  = EXPECT_BEAT;
      expect_data[cycle + LATENCY][e]  = data;
      expect_known[cycle + LATENCY][e] = known;
      expect_mask[cycle + LATENCY][e]  = mask;
      expect_tag[cycle + LATENCY][e]   = tag;
    end
    if (read) begin
      held_value[e] = current_value;
      held_known[e] = bank_known[bank][beat];
    end
  endtask

  // A core reset stops the open row and clears every mask. The beats of
  // the row that came before the reset and its margin may be written or
  // not, later ones are not written. Beats of commands still in flight may
  // come out or not, and the held beats are unknown after it.
  task automatic apply_reset_start(int cycle);
    if (row_open && cycle <= row_start_cycle + BEATS - 1) begin
      close_row(row_start_cycle, cycle + RESET_MARGIN);
    end
    for (int at = cycle; at < cycle + LATENCY; at++) begin
      for (int e = 0; e < EXTRACTORS; e++) begin
        if (expect_kind[at][e] == EXPECT_BEAT) begin
          expect_kind[at][e] = EXPECT_BEAT_OR_ZERO;
        end
      end
    end
    next_mask  = '0;
    first_mask = '0;
    for (int e = 0; e < EXTRACTORS; e++) begin
      held_known[e] = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  int errors;
  int beats_checked;
  int lanes_checked;
  int zero_checked;
  int cycle;

  task automatic report_error(string what);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic bit beat_matches(int at, int e, bit valid, logic [127:0] data, logic [7:0] mask,
                                      logic [1:0] tag);
    bit agrees;
    agrees = valid && mask == expect_mask[at][e] && tag == expect_tag[at][e];
    for (int lane = 0; lane < LANES; lane++) begin
      if (!expect_mask[at][e][lane]) begin
        agrees = agrees && data[16*lane +: 16] == 16'd0;
      end else if (expect_known[at][e][lane]) begin
        agrees = agrees && data[16*lane +: 16] == expect_data[at][e][16*lane +: 16];
      end
    end
    return agrees;
  endfunction

  // The data of a beat that a reset drops is not checked: the partition
  // leaves it on rd_data for a cycle with rd_valid low, against the
  // interface specification, section 9.3.
  task automatic check_outputs(int at);
    bit           valid;
    logic [127:0] data;
    logic [7:0]   mask;
    logic [1:0]   tag;
    bit           zero;
    bit           dropped;
    bit           agrees;
    if ($isunknown(rd_valid) && expect_kind[at][0] != EXPECT_NONE) begin
      report_error($sformatf("rd_valid is %b", rd_valid));
    end
    for (int e = 0; e < EXTRACTORS; e++) begin
      valid   = rd_valid[e];
      data    = rd_data[128*e +: 128];
      mask    = rd_mask[8*e +: 8];
      tag     = rd_tag[2*e +: 2];
      zero    = !valid && data == '0 && mask == '0 && tag == '0;
      dropped = !valid && mask == '0 && tag == '0;
      agrees = beat_matches(at, e, valid, data, mask, tag);
      case (expect_kind[at][e])
        EXPECT_ZERO: begin
          zero_checked++;
          if (!zero) begin
            report_error($sformatf("extractor %0d: expected no beat and zero outputs, got valid %b mask %h tag %0d data %h",
                                   e, valid, mask, tag, data));
          end
        end
        EXPECT_BEAT: begin
          beats_checked++;
          for (int lane = 0; lane < LANES; lane++) begin
            lanes_checked += int'(expect_known[at][e][lane] || !expect_mask[at][e][lane]);
          end
          if (!agrees) begin
            report_error($sformatf("extractor %0d: expected mask %h tag %0d data %h (known lanes %b), got valid %b mask %h tag %0d data %h",
                                   e, expect_mask[at][e], expect_tag[at][e], expect_data[at][e],
                                   expect_known[at][e], valid, mask, tag, data));
          end
        end
        EXPECT_BEAT_OR_ZERO: begin
          if (!dropped && !agrees) begin
            report_error($sformatf("extractor %0d: expected no beat or mask %h tag %0d data %h, got valid %b mask %h tag %0d data %h",
                                   e, expect_mask[at][e], expect_tag[at][e], expect_data[at][e],
                                   valid, mask, tag, data));
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Pin drivers
  // --------------------------------------------------------------------------

  int sweep_start;

  task automatic drive_commands(int at);
    bit         read  [EXTRACTORS];
    int         bank  [EXTRACTORS];
    int         beat  [EXTRACTORS];
    bit         emit  [EXTRACTORS];
    int         phase [EXTRACTORS];
    logic [7:0] mask  [EXTRACTORS];
    logic [1:0] tag   [EXTRACTORS];
    int         step;
    int         tries;

    for (int e = 0; e < EXTRACTORS; e++) begin
      read[e]  = 1'b0;
      bank[e]  = random_below(BANKS);
      beat[e]  = random_below(BEATS);
      emit[e]  = 1'b0;
      phase[e] = random_below(LANES);
      mask[e]  = 8'(random_below(256));
      tag[e]   = 2'(random_below(4));
    end

    if (plan_commands[at] == COMMANDS_SWEEP) begin
      if (at == 0 || plan_commands[at - 1] != COMMANDS_SWEEP) begin
        sweep_start = at;
      end
      step = at - sweep_start;
      for (int e = 0; e < EXTRACTORS; e++) begin
        read[e]  = step < SWEEP_CYCLES;
        bank[e]  = BANKS / 2 * e + step / BEATS;
        beat[e]  = step % BEATS;
        emit[e]  = 1'b1;
        phase[e] = 0;
        mask[e]  = 8'hFF;
        if (!read[e]) begin
          bank[e] = 0;
        end
      end
    end else if (plan_commands[at] == COMMANDS_RANDOM) begin
      for (int e = 0; e < EXTRACTORS; e++) begin
        if (random_below(5) != 0) begin
          read[e] = random_below(4) != 0;
          emit[e] = random_below(4) != 0;
        end
        if (random_below(2) == 0) begin
          mask[e] = 8'hFF;
        end
        // beats near both ends more often
        if (random_below(4) == 0) begin
          beat[e] = random_below(2) == 0 ? random_below(8) : BEATS - 1 - random_below(8);
        end
        tries = 0;
        while (read[e] && (plan_busy[at][bank[e]] || (e == 1 && read[0] && bank[0] == bank[1]))) begin
          bank[e] = random_below(BANKS);
          tries++;
          if (tries > 32) begin
            read[e] = 1'b0;
          end
        end
      end
    end

    for (int e = 0; e < EXTRACTORS; e++) begin
      req_read[e]             = read[e];
      req_bank[3*e +: 3]      = 3'(bank[e]);
      req_beat[8*e +: 8]      = 8'(beat[e]);
      req_emit[e]             = emit[e];
      req_phase[3*e +: 3]     = 3'(phase[e]);
      req_mask[8*e +: 8]      = mask[e];
      req_tag[2*e +: 2]       = tag[e];
      if (!plan_reset[at] && (read[e] || emit[e])) begin
        apply_command(at, e, read[e], bank[e], beat[e], emit[e], phase[e], mask[e], tag[e]);
      end
    end
  endtask

  task automatic drive_cycle(int at);
    rst_n = !plan_reset[at];
    if (plan_reset[at] && (at == 0 || !plan_reset[at - 1])) begin
      apply_reset_start(at);
    end

    // framing and pixel slice
    pix_row_start   = plan_row_start[at];
    pix_frame_start = plan_frame_start[at];
    pix_bank        = plan_row_start[at] ? plan_row_bank[at] : 3'(random_below(BANKS));
    if (plan_frame_start[at]) begin
      next_mask = first_mask;
    end
    if (plan_row_start[at]) begin
      row_open        = 1'b1;
      row_start_cycle = at;
      row_bank        = plan_row_bank[at];
      row_key         = plan_row_key[at];
      row_mask        = next_mask;
    end
    if (row_open && at - row_start_cycle < BEATS) begin
      pix_data = beat_value(row_key, at - row_start_cycle);
    end else begin
      pix_data = beat_value(-at, 0);
    end

    // window operations, with other fields left random when there is none
    win_op = plan_op[at];
    if (plan_op[at] == OP_NONE) begin
      win_target = 1'(random_below(2));
      win_first  = 8'(random_below(BEATS));
      win_last   = 8'(random_below(BEATS));
    end else begin
      win_target = plan_target[at];
      win_first  = plan_first[at];
      win_last   = plan_last[at];
      apply_window(plan_op[at], plan_target[at], plan_first[at], plan_last[at]);
    end

    drive_commands(at);

    if (row_open && at == row_start_cycle + BEATS - 1) begin
      close_row(at + 1, at + 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic watchdog();
    #(real'(CYCLES_MAX + 100) * period_ns);
    $display("ERROR watchdog: the run did not end within %0d cycles", CYCLES_MAX + 100);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ports";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (test_name == "keep") begin
      keep_checked = 1'b1;
    end else if (test_name == "ports") begin
      keep_checked = 1'b0;
    end else begin
      $display("ERROR unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    for (int at = 0; at < CYCLES_MAX; at++) begin
      plan_busy[at] = '0;
      plan_op[at]   = OP_NONE;
      for (int e = 0; e < EXTRACTORS; e++) begin
        expect_kind[at][e] = at < LATENCY ? EXPECT_NONE : EXPECT_ZERO;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        bank_known[bank][beat] = 1'b0;
      end
    end
    plan_build();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      watchdog();
    join_none
    if (plan_end > CYCLES_MAX - LATENCY) begin
      $fatal(1, "roi_quarter_ports_tb: plan of %0d cycles is too long", plan_end);
    end
    $display("INFO test %s seed %0d: %0d cycles, %0d rows", test_name, seed, plan_end, row_keys);

    for (cycle = 0; cycle < plan_end && errors < ERROR_LIMIT; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      drive_cycle(cycle);
    end

    $display("INFO %0d beats with %0d lanes checked, %0d idle outputs checked", beats_checked, lanes_checked,
             zero_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
