// ==========================================================================
// roi_quarter_tb.sv : unit testbench of the column-quarter partition
// ==========================================================================

`timescale 1ns / 1ps

module roi_quarter_tb;
  import roi_pkg::*;

  localparam int LATENCY      = 6;
  localparam int WRITE_DELAY  = 2;
  localparam int READ_DELAY   = 2;
  localparam int CYCLES_MAX   = 8192;
  localparam int RESET_CYCLES = 16;
  localparam int REPORT_LIMIT = 20;

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_SET   = 2'd2;
  localparam logic       NEXT     = 1'b0;
  localparam logic       FIRST    = 1'b1;

  // pixel patterns, B is the complement of A
  localparam int PATTERN_NONE = -1;
  localparam int PATTERN_A    = 0;
  localparam int PATTERN_B    = 1;
  localparam int PATTERN_C    = 2;

  typedef struct packed {
    logic             read;
    logic [2:0]       bank;
    logic [7:0]       beat;
    logic             emit;
    logic [2:0]       phase;
    logic [LANES-1:0] mask;
    logic [1:0]       tag;
    logic             check_pixels;
    logic [2:0]       line_bank;
    logic [11:0]      column;
  } command_t;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [127:0] pix_data;
  logic         pix_row_start;
  logic [2:0]   pix_bank;
  logic         pix_frame_start;
  logic [1:0]   win_op;
  logic         win_target;
  logic [7:0]   win_first;
  logic [7:0]   win_last;
  logic [1:0]   req_read;
  logic [5:0]   req_bank;
  logic [15:0]  req_beat;
  logic [1:0]   req_emit;
  logic [5:0]   req_phase;
  logic [15:0]  req_mask;
  logic [3:0]   req_tag;
  logic [1:0]   rd_valid;
  logic [255:0] rd_data;
  logic [15:0]  rd_mask;
  logic [3:0]   rd_tag;

  always #0.5 clk = ~clk;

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
  // Reference state
  // --------------------------------------------------------------------------

  int cycle;
  int passed;
  int failed;
  bit checking;

  int               stored_pattern [BANKS][BEATS];
  logic [BEATS-1:0] next_row_model;
  logic [BEATS-1:0] first_row_model;
  logic [BEATS-1:0] row_mask_model;

  logic [BEAT_BITS-1:0] held_model [EXTRACTORS];
  logic [LANES-1:0]     held_known [EXTRACTORS];

  // expected beats at the rd_ pins, by cycle
  bit                   expect_valid [EXTRACTORS][CYCLES_MAX];
  logic [BEAT_BITS-1:0] expect_data  [EXTRACTORS][CYCLES_MAX];
  logic [LANES-1:0]     expect_known [EXTRACTORS][CYCLES_MAX];
  logic [LANES-1:0]     expect_mask  [EXTRACTORS][CYCLES_MAX];
  logic [1:0]           expect_tag   [EXTRACTORS][CYCLES_MAX];

  // expected accesses at the macro pins, by cycle
  bit                   access_valid   [CYCLES_MAX][BANKS];
  bit                   access_write   [CYCLES_MAX][BANKS];
  logic [7:0]           access_address [CYCLES_MAX][BANKS];
  logic [BEAT_BITS-1:0] access_data    [CYCLES_MAX][BANKS];

  // row driver
  bit row_running;
  int row_beat;
  int row_bank;
  int row_pattern;
  int row_start_cycle;

  // Commands are queued as plain vectors, because Icarus has no queues of
  // structures.
  logic [$bits(command_t)-1:0] queue0 [$];
  logic [$bits(command_t)-1:0] queue1 [$];

  logic [31:0] random_state = 32'h1234_5678;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [PIXEL_BITS-1:0] pixel_value(int pattern, int column);
    logic [PIXEL_BITS-1:0] base;
    base = 16'(column * 40503 + 4660);
    case (pattern)
      PATTERN_A: return base;
      PATTERN_B: return ~base;
      PATTERN_C: return 16'(column * 15471) ^ 16'hA5A5;
      default:   return 'x;
    endcase
  endfunction

  function automatic logic [BEAT_BITS-1:0] beat_value(int pattern, int beat);
    logic [BEAT_BITS-1:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      value[PIXEL_BITS*lane +: PIXEL_BITS] = pixel_value(pattern, LANES*beat + lane);
    end
    return value;
  endfunction

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic fail(string what);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic testbench_error(string what);
    $display("TESTBENCH ERROR cycle %0d: %s", cycle, what);
    $fatal(1, "roi_quarter_tb: testbench error");
  endtask

  task automatic expect_access(int at, int bank, bit write, int address, logic [BEAT_BITS-1:0] data);
    if (access_valid[at][bank]) begin
      testbench_error($sformatf("two accesses to bank %0d in cycle %0d", bank, at));
    end
    access_valid[at][bank]   = 1'b1;
    access_write[at][bank]   = write;
    access_address[at][bank] = 8'(address);
    access_data[at][bank]    = data;
  endtask

  // --------------------------------------------------------------------------
  // Pin drivers
  // --------------------------------------------------------------------------

  task automatic drive_idle();
    pix_row_start   = 1'b0;
    pix_frame_start = 1'b0;
    pix_bank        = 'x;
    pix_data        = 'x;
    win_op          = OP_NONE;
    win_target      = 'x;
    win_first       = 'x;
    win_last        = 'x;
    req_read        = 2'b0;
    req_emit        = 2'b0;
    req_bank        = 'x;
    req_beat        = 'x;
    req_phase       = 'x;
    req_mask        = 'x;
    req_tag         = 'x;
  endtask

  task automatic window(logic [1:0] op, logic target, int first, int last);
    win_op     = op;
    win_target = target;
    win_first  = 8'(first);
    win_last   = 8'(last);
  endtask

  task automatic start_row(int bank, int pattern);
    if (row_running) begin
      testbench_error("row start inside a row");
    end
    row_running     = 1'b1;
    row_beat        = 0;
    row_bank        = bank;
    row_pattern     = pattern;
    row_start_cycle = cycle;
  endtask

  // window operation, frame start and row start of this cycle, in that order
  task automatic apply_models();
    if (win_op != OP_NONE) begin
      if (win_target == NEXT && row_running && row_beat == 0) begin
        testbench_error("next-row mask written in a row start cycle");
      end
      if (win_target == FIRST && pix_frame_start) begin
        testbench_error("row 0 mask written in a frame start cycle");
      end
    end

    if (win_op == OP_CLEAR && win_target == NEXT) begin
      next_row_model = '0;
    end
    if (win_op == OP_CLEAR && win_target == FIRST) begin
      first_row_model = '0;
    end
    if (win_op == OP_SET) begin
      for (int beat = int'(win_first); beat <= int'(win_last); beat++) begin
        if (win_target == NEXT) begin
          next_row_model[beat] = 1'b1;
        end else begin
          first_row_model[beat] = 1'b1;
        end
      end
    end

    if (pix_frame_start) begin
      next_row_model = first_row_model;
    end

    if (row_running) begin
      if (row_beat == 0) begin
        pix_row_start  = 1'b1;
        pix_bank       = 3'(row_bank);
        row_mask_model = next_row_model;
      end
      pix_data = beat_value(row_pattern, row_beat);
      if (row_mask_model[row_beat]) begin
        expect_access(cycle + WRITE_DELAY, row_bank, 1'b1, row_beat, pix_data);
        stored_pattern[row_bank][row_beat] = row_pattern;
      end
      row_beat++;
      if (row_beat == BEATS) begin
        row_running = 1'b0;
      end
    end
  endtask

  task automatic step();
    apply_models();
    @(negedge clk);
    cycle++;
    if (cycle >= CYCLES_MAX - 2*LATENCY) begin
      testbench_error("cycle budget exceeded");
    end
    check_outputs();
    drive_idle();
  endtask

  // --------------------------------------------------------------------------
  // Commands and the extractor model
  // --------------------------------------------------------------------------

  task automatic issue(int extractor, command_t command);
    logic [BEAT_BITS-1:0]  current;
    logic [LANES-1:0]      current_known;
    logic [BEAT_BITS-1:0]  data;
    logic [LANES-1:0]      known;
    logic [PIXEL_BITS-1:0] source;
    bit                    source_known;
    logic [LANES-1:0]      mask;
    int                    phase;
    int                    at;
    int                    column;

    req_read[extractor]               = command.read;
    req_emit[extractor]               = command.emit;
    if (command.read) begin
      req_bank[3*extractor +: 3]      = command.bank;
      req_beat[8*extractor +: 8]      = command.beat;
    end
    if (command.emit) begin
      req_phase[3*extractor +: 3]     = command.phase;
      req_mask[LANES*extractor +: LANES] = command.mask;
      req_tag[2*extractor +: 2]       = command.tag;
    end

    if (command.read) begin
      if (stored_pattern[command.bank][command.beat] == PATTERN_NONE) begin
        testbench_error("read of a beat that was never written");
      end
      current       = beat_value(stored_pattern[command.bank][command.beat], command.beat);
      current_known = '1;
      expect_access(cycle + READ_DELAY, command.bank, 1'b0, command.beat, 'x);
    end else begin
      current       = 'x;
      current_known = '0;
    end

    if (command.emit) begin
      phase = int'(command.phase);
      mask  = command.mask;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < LANES - phase) begin
          source       = held_model[extractor][PIXEL_BITS*(lane+phase) +: PIXEL_BITS];
          source_known = held_known[extractor][lane+phase];
        end else begin
          source       = current[PIXEL_BITS*(lane+phase-LANES) +: PIXEL_BITS];
          source_known = current_known[lane+phase-LANES];
        end
        data[PIXEL_BITS*lane +: PIXEL_BITS] = mask[lane] ? source : '0;
        known[lane] = !mask[lane] || source_known;

        // the lane must carry the pixel of its column
        if (command.check_pixels && mask[lane]) begin
          column = int'(command.column) + lane;
          if (!source_known) begin
            testbench_error("pixel check on a beat that was not read");
          end
          if (source !== pixel_value(stored_pattern[command.line_bank][column/LANES], column)) begin
            testbench_error($sformatf("extractor model gives the wrong pixel for column %0d", column));
          end
        end
      end

      at = cycle + LATENCY;
      if (expect_valid[extractor][at]) begin
        testbench_error("two beats expected in one cycle");
      end
      expect_valid[extractor][at] = 1'b1;
      expect_data[extractor][at]  = data;
      expect_known[extractor][at] = known;
      expect_mask[extractor][at]  = command.mask;
      expect_tag[extractor][at]   = command.tag;
    end

    if (command.read) begin
      held_model[extractor] = current;
      held_known[extractor] = current_known;
    end
  endtask

  // one command per extractor and cycle, extractor 1 waits on a bank conflict
  task automatic run_queues();
    command_t command0;
    command_t command1;
    bit       issue0;
    bit       issue1;

    while (queue0.size() > 0 || queue1.size() > 0) begin
      issue0 = queue0.size() > 0;
      issue1 = queue1.size() > 0;
      if (issue0) begin
        command0 = queue0[0];
      end
      if (issue1) begin
        command1 = queue1[0];
      end
      if (issue0 && issue1 && command0.read && command1.read && command0.bank == command1.bank) begin
        issue1 = 1'b0;
      end
      if (issue0) begin
        issue(0, command0);
        command0 = queue0.pop_front();
      end
      if (issue1) begin
        issue(1, command1);
        command1 = queue1.pop_front();
      end
      step();
    end
  endtask

  task automatic push(int extractor, command_t command);
    if (extractor == 0) begin
      queue0.push_back(command);
    end else begin
      queue1.push_back(command);
    end
  endtask

  // one ROI line as landing slots: a read of the first beat, then one emit
  // per data beat
  task automatic queue_line(int extractor, int bank, int first_column, int last_column, int tag);
    command_t         command;
    logic [LANES-1:0] mask;
    int       count;
    int       first_beat;
    int       last_beat;

    count      = (last_column - first_column) / LANES + 1;
    first_beat = first_column / LANES;
    last_beat  = last_column / LANES;

    command      = '0;
    command.read = 1'b1;
    command.bank = 3'(bank);
    command.beat = 8'(first_beat);
    push(extractor, command);

    for (int slot = 0; slot < count; slot++) begin
      command              = '0;
      command.read         = first_beat + slot + 1 <= last_beat;
      command.bank         = 3'(bank);
      command.beat         = 8'(first_beat + slot + 1);
      command.emit         = 1'b1;
      command.phase        = 3'(first_column % LANES);
      command.tag          = 2'(tag);
      command.check_pixels = 1'b1;
      command.line_bank    = 3'(bank);
      command.column       = 12'(first_column + LANES*slot);
      for (int lane = 0; lane < LANES; lane++) begin
        mask[lane] = LANES*slot + lane <= last_column - first_column;
      end
      command.mask         = mask;
      push(extractor, command);
    end
  endtask

  // A beat split over two extractors: extractor 0 emits its held beat only,
  // extractor 1 reads the next beat and emits the other lanes, both in the
  // same cycle.
  task automatic queue_split(int bank, int beat, int phase, int tag);
    command_t         hold;
    command_t         idle;
    command_t         held_half;
    command_t         read_half;
    logic [LANES-1:0] held_mask;
    logic [LANES-1:0] read_mask;

    hold      = '0;
    hold.read = 1'b1;
    hold.bank = 3'(bank);
    hold.beat = 8'(beat);
    idle      = '0;

    held_half              = '0;
    held_half.emit         = 1'b1;
    held_half.phase        = 3'(phase);
    held_half.tag          = 2'(tag);
    held_half.check_pixels = 1'b1;
    held_half.line_bank    = 3'(bank);
    held_half.column       = 12'(LANES*beat + phase);

    read_half      = held_half;
    read_half.read = 1'b1;
    read_half.bank = 3'(bank);
    read_half.beat = 8'(beat + 1);

    for (int lane = 0; lane < LANES; lane++) begin
      held_mask[lane] = lane < LANES - phase;
      read_mask[lane] = lane >= LANES - phase;
    end
    held_half.mask = held_mask;
    read_half.mask = read_mask;

    push(0, hold);
    push(1, idle);
    push(0, held_half);
    push(1, read_half);
  endtask

  // held beat rules: an emit uses the beat read before its command, only a
  // read changes the held beat
  task automatic queue_held_rules(int extractor, int bank);
    command_t command;

    command      = '0;
    command.read = 1'b1;
    command.bank = 3'(bank);
    command.beat = 8'd10;
    push(extractor, command);

    command.beat         = 8'd20;
    command.emit         = 1'b1;
    command.phase        = 3'd0;
    command.mask         = 8'hFF;
    command.tag          = 2'd1;
    command.check_pixels = 1'b1;
    command.line_bank    = 3'(bank);
    command.column       = 12'(LANES*10);
    push(extractor, command);

    command.read   = 1'b0;
    command.tag    = 2'd2;
    command.column = 12'(LANES*20);
    push(extractor, command);

    command.tag = 2'd3;
    push(extractor, command);

    command      = '0;
    command.read = 1'b1;
    command.bank = 3'(bank);
    command.beat = 8'd30;
    push(extractor, command);

    command = '0;
    push(extractor, command);

    command.emit         = 1'b1;
    command.mask         = 8'hFF;
    command.tag          = 2'd0;
    command.check_pixels = 1'b1;
    command.line_bank    = 3'(bank);
    command.column       = 12'(LANES*30);
    push(extractor, command);

    command.read   = 1'b1;
    command.bank   = 3'(bank);
    command.beat   = 8'd31;
    command.phase  = 3'd5;
    command.mask   = 8'b1011_0111;
    command.tag    = 2'd1;
    command.column = 12'(LANES*30 + 5);
    push(extractor, command);
  endtask

  // random commands, each extractor on its own list of banks
  task automatic queue_random(int count, int bank0_first, int bank0_second, int bank1_first, int bank1_second);
    command_t command;
    for (int index = 0; index < count; index++) begin
      for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
        command       = '0;
        command.read  = random_below(4) != 0;
        command.emit  = random_below(3) != 0;
        command.beat  = 8'(random_below(BEATS));
        command.phase = 3'(random_below(LANES));
        command.mask  = 8'(random_below(256));
        command.tag   = 2'(random_below(4));
        if (extractor == 0) begin
          command.bank = 3'(random_below(2) == 0 ? bank0_first : bank0_second);
        end else begin
          command.bank = 3'(random_below(2) == 0 ? bank1_first : bank1_second);
        end
        push(extractor, command);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Output and macro checks
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    logic [PIXEL_BITS-1:0] lane_data;
    logic [PIXEL_BITS-1:0] lane_expected;
    bit                    beat_ok;

    if (!checking) begin
      return;
    end

    if (scan_out !== 4'b0) begin
      fail("scan_out is not zero");
    end

    // read streams
    for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
      if (rd_valid[extractor] !== expect_valid[extractor][cycle]) begin
        fail($sformatf("extractor %0d rd_valid %b, expected %b", extractor, rd_valid[extractor],
                       expect_valid[extractor][cycle]));
      end else if (expect_valid[extractor][cycle]) begin
        beat_ok = 1'b1;
        if (rd_mask[LANES*extractor +: LANES] !== expect_mask[extractor][cycle]) begin
          fail($sformatf("extractor %0d rd_mask %b, expected %b", extractor,
                         rd_mask[LANES*extractor +: LANES], expect_mask[extractor][cycle]));
          beat_ok = 1'b0;
        end
        if (rd_tag[2*extractor +: 2] !== expect_tag[extractor][cycle]) begin
          fail($sformatf("extractor %0d rd_tag %0d, expected %0d", extractor,
                         rd_tag[2*extractor +: 2], expect_tag[extractor][cycle]));
          beat_ok = 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          lane_data     = rd_data[BEAT_BITS*extractor + PIXEL_BITS*lane +: PIXEL_BITS];
          lane_expected = expect_data[extractor][cycle][PIXEL_BITS*lane +: PIXEL_BITS];
          if (expect_known[extractor][cycle][lane] && lane_data !== lane_expected) begin
            fail($sformatf("extractor %0d lane %0d data %h, expected %h", extractor, lane,
                           lane_data, lane_expected));
            beat_ok = 1'b0;
          end
        end
        if (beat_ok) begin
          passed++;
        end
      end else begin
        if (rd_mask[LANES*extractor +: LANES] !== '0 || rd_tag[2*extractor +: 2] !== '0 ||
            rd_data[BEAT_BITS*extractor +: BEAT_BITS] !== '0) begin
          fail($sformatf("extractor %0d outputs not zero without rd_valid", extractor));
        end
      end
    end

    // macro pins
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dut.u_bank_array.bank_enable[bank] !== access_valid[cycle][bank]) begin
        fail($sformatf("bank %0d enable %b, expected %b", bank, dut.u_bank_array.bank_enable[bank],
                       access_valid[cycle][bank]));
      end else if (access_valid[cycle][bank]) begin
        beat_ok = 1'b1;
        if (dut.u_bank_array.bank_write[bank] !== access_write[cycle][bank] ||
            dut.u_bank_array.bank_address[bank] !== access_address[cycle][bank]) begin
          fail($sformatf("bank %0d access we %b address %0d, expected we %b address %0d", bank,
                         dut.u_bank_array.bank_write[bank], dut.u_bank_array.bank_address[bank],
                         access_write[cycle][bank], access_address[cycle][bank]));
          beat_ok = 1'b0;
        end else if (access_write[cycle][bank] &&
                     dut.u_bank_array.bank_write_data !== access_data[cycle][bank]) begin
          fail($sformatf("bank %0d write data at address %0d", bank, access_address[cycle][bank]));
          beat_ok = 1'b0;
        end
        if (beat_ok) begin
          passed++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  int row_a;
  int row_b;
  int row_c;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        stored_pattern[bank][beat] = PATTERN_NONE;
      end
    end
    for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
      held_known[extractor] = '0;
      held_model[extractor] = 'x;
    end
    next_row_model  = '0;
    first_row_model = '0;
    row_running     = 1'b0;
    passed          = 0;
    failed          = 0;
    checking        = 1'b0;
    cycle           = 0;
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 4'b0;
    drive_idle();

    // reset
    for (int index = 0; index < RESET_CYCLES; index++) begin
      if (index == 4) begin
        checking = 1'b1;
      end
      step();
    end
    rst_n = 1'b1;
    step();
    step();

    // next-row mask of row A, the last range one cycle before its start
    window(OP_CLEAR, NEXT, 0, 0);
    step();
    window(OP_SET, NEXT, 0, 99);
    step();
    window(OP_CLEAR, FIRST, 0, 0);
    step();
    step();
    window(OP_SET, NEXT, 100, 255);
    step();

    // row A into bank 3, with a row 0 range in its start cycle
    row_a = cycle;
    start_row(3, PATTERN_A);
    window(OP_SET, FIRST, 30, 40);
    step();

    // next-row mask of row C, right after the load
    window(OP_CLEAR, NEXT, 0, 0);
    step();
    window(OP_SET, NEXT, 0, 255);
    step();
    while (cycle < row_a + BEATS) begin
      step();
    end

    // row C into bank 5, back to back
    row_c = cycle;
    start_row(5, PATTERN_C);
    window(OP_SET, FIRST, 0, 3);
    step();
    window(OP_SET, FIRST, 250, 255);
    step();

    // row A read back while row C is written
    queue_held_rules(0, 3);
    queue_line(1, 3, 16, 79, 2);
    run_queues();
    queue_line(0, 3, 83, 300, 1);
    queue_line(1, 3, 1503, 1600, 3);
    run_queues();
    queue_line(0, 3, 2045, 2047, 0);
    queue_line(0, 3, 1000, 1000, 2);
    queue_line(1, 3, 517, 530, 1);
    run_queues();
    queue_split(3, 40, 3, 2);
    run_queues();
    queue_split(3, 254, 7, 1);
    run_queues();
    queue_split(3, 0, 1, 3);
    run_queues();
    if (cycle > row_c + BEATS + 3) begin
      testbench_error("reads of bank 3 run into row B");
    end
    while (cycle < row_c + BEATS + 3) begin
      step();
    end

    // row 0 range, frame start and row B into bank 3 on consecutive cycles
    window(OP_SET, FIRST, 100, 120);
    step();
    pix_frame_start = 1'b1;
    step();
    row_b = cycle;
    start_row(3, PATTERN_B);
    step();

    // row C read back while row B is written
    queue_line(0, 5, 0, 2047, 0);
    queue_line(1, 5, 6, 1000, 3);
    run_queues();
    queue_split(5, 100, 5, 2);
    queue_split(5, 200, 2, 0);
    run_queues();
    queue_random(100, 5, 5, 5, 5);
    run_queues();
    while (cycle < row_b + BEATS) begin
      step();
    end

    // bank 3 holds row B where its mask was set and row A elsewhere
    queue_line(0, 3, 0, 2047, 1);
    queue_line(1, 5, 4, 2047, 2);
    run_queues();
    queue_line(0, 5, 1, 2040, 3);
    queue_line(1, 3, 7, 2047, 0);
    run_queues();
    queue_held_rules(1, 3);
    run_queues();
    queue_random(400, 3, 5, 5, 3);
    run_queues();

    // drain
    for (int index = 0; index < 2*LATENCY; index++) begin
      step();
    end

    $display("roi_quarter_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "roi_quarter_tb: FAIL");
    end
    $finish;
  end

endmodule
