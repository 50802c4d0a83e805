// ==========================================================================
// roi_model.sv : reference model of rows, tables, counters and packets
// ==========================================================================

package roi_model;

  // Sizes, ROI_COUNT as the interface specification gives it for this
  // implementation
  localparam int ROI_COUNT   = 16;
  localparam int STREAMS     = 4;
  localparam int LAST_COLUMN = 8191;
  localparam int ROW_BEATS   = 256;
  localparam int ROW_NUMBERS = 4096;

  // The testbench issues a frame start during a commit only in the first
  // COMMIT_EARLY_CYCLES cycles after the COMMIT write, and otherwise waits
  // for the COMMIT.busy read of 0. Which table a frame start during a
  // commit activates is free, so every row stored in its frame must have
  // the same lines under the old and the new table.
  localparam int COMMIT_EARLY_CYCLES = 10;

  // Register map
  localparam bit [11:0] ADDRESS_ID       = 12'h000;
  localparam bit [11:0] ADDRESS_CONFIG   = 12'h004;
  localparam bit [11:0] ADDRESS_COMMIT   = 12'h008;
  localparam bit [11:0] ADDRESS_ERRHOLD  = 12'h010;
  localparam bit [11:0] ADDRESS_ERRGAP   = 12'h014;
  localparam bit [11:0] ADDRESS_ERREND   = 12'h018;
  localparam bit [11:0] ADDRESS_ERRSTRAY = 12'h01C;
  localparam bit [11:0] ADDRESS_FRAMES   = 12'h020;
  localparam bit [11:0] ADDRESS_TABLE    = 12'h100;
  localparam bit [31:0] ID_VALUE         = 32'h524F_4901;

  typedef struct packed {
    bit        enable;
    bit [1:0]  stream;
    bit [11:0] row_first;
    bit [11:0] row_last;
    bit [12:0] col_first;
    bit [10:0] width_m1;
  } roi_t;

  typedef roi_t roi_table_t [ROI_COUNT];

  typedef enum int {
    VERDICT_NONE,
    VERDICT_ACCEPTED,
    VERDICT_HOLD,
    VERDICT_GAP
  } verdict_t;

  // ==========================================================================
  // ROI fields
  // ==========================================================================

  function automatic roi_t roi_entry(bit enable, int stream, int row_first, int row_last,
                                     int col_first, int width);
    roi_t roi;
    roi.enable    = enable;
    roi.stream    = 2'(stream);
    roi.row_first = 12'(row_first);
    roi.row_last  = 12'(row_last);
    roi.col_first = 13'(col_first);
    roi.width_m1  = 11'(width - 1);
    return roi;
  endfunction

  function automatic roi_table_t disabled_table();
    roi_table_t table_value;
    foreach (table_value[i]) begin
      table_value[i] = '0;
    end
    return table_value;
  endfunction

  function automatic int last_column(roi_t roi);
    int column;
    column = int'(roi.col_first) + int'(roi.width_m1);
    if (column > LAST_COLUMN) begin
      column = LAST_COLUMN;
    end
    return column;
  endfunction

  function automatic bit roi_active(roi_t roi, int row);
    return roi.enable && (row >= int'(roi.row_first)) && (row <= int'(roi.row_last));
  endfunction

  function automatic bit [31:0] rows_word(roi_t roi);
    return {4'b0, roi.row_last, 4'b0, roi.row_first};
  endfunction

  function automatic bit [31:0] cols_word(roi_t roi);
    return {5'b0, roi.width_m1, 3'b0, roi.col_first};
  endfunction

  function automatic bit [31:0] ctrl_word(roi_t roi);
    return {26'b0, roi.stream, 3'b0, roi.enable};
  endfunction

  // ==========================================================================
  // Pixel data
  // ==========================================================================

  // Every row carries a key, and its pixels are a hash of key and column.
  // Two rows with one key and opposite invert flags carry complementary data.
  function automatic bit [15:0] pixel_value(int unsigned key, bit invert, int column);
    bit [31:0] mix;
    mix = key * 32'h9E37_79B1 + 32'(column) * 32'h85EB_CA77 + 32'h1656_67B1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297A_2D39;
    mix = mix ^ (mix >> 15);
    return invert ? ~mix[15:0] : mix[15:0];
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  class packet;
    int unsigned stream;
    int unsigned roi;
    int unsigned frame;
    int unsigned row;
    int unsigned line;
    int          first_column;
    int          final_column;
    int unsigned key;
    bit          invert;
    int          data_beats;

    function new(int unsigned stream, int unsigned roi, int unsigned frame, int unsigned row,
                 int unsigned line, int first_column, int final_column, int unsigned key,
                 bit invert);
      this.stream       = stream;
      this.roi          = roi;
      this.frame        = frame;
      this.row          = row;
      this.line         = line;
      this.first_column = first_column;
      this.final_column = final_column;
      this.key          = key;
      this.invert       = invert;
      this.data_beats   = (final_column - first_column) / 8 + 1;
    endfunction

    // Beat 0 is the header, beats 1 to data_beats carry pixels
    function bit [127:0] beat(int index);
      bit [127:0] value;
      int         column;
      value = '0;
      if (index == 0) begin
        value[15:0]  = 16'(frame);
        value[31:16] = {4'b0, 12'(row)};
        value[47:32] = {10'b0, 6'(roi)};
        value[63:48] = {4'b0, 12'(line)};
        value[79:64] = {3'b0, 13'(first_column)};
        value[95:80] = {4'b0, 12'(final_column - first_column + 1)};
      end else begin
        for (int lane = 0; lane < 8; lane++) begin
          column = first_column + 8 * (index - 1) + lane;
          if (column <= final_column) begin
            value[16 * lane +: 16] = pixel_value(key, invert, column);
          end
        end
      end
      return value;
    endfunction

    function bit last(int index);
      return index == data_beats;
    endfunction

    function int pixels(int index);
      int remaining;
      if (index == 0) begin
        return 0;
      end
      remaining = final_column - (first_column + 8 * (index - 1)) + 1;
      return (remaining > 8) ? 8 : remaining;
    endfunction

    function string describe();
      return $sformatf("frame %0d row %0d roi %0d line %0d columns %0d..%0d",
                       frame, row, roi, line, first_column, final_column);
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class roi_model;

    // Tables
    roi_table_t active_table;
    roi_table_t pending_table;
    roi_table_t commit_table;
    bit         pending_valid;
    bit         pending_unknown;
    bit         commit_running;
    bit         commit_crossed_reset;
    bit         commit_busy_after_reset;
    longint     commit_cycle;
    longint     pending_cycle;

    // Framing state, and the other table of a frame that started during a commit
    bit          in_reset;
    bit          frame_free;
    roi_table_t  frame_other_table;
    longint      release_cycle;
    int unsigned frame_number;
    int unsigned next_row;
    longint      last_accepted_start;
    longint      last_start;
    longint      frame_cycle;

    // Accepted row in its beats
    bit          row_open;
    bit          row_dropped_early;
    longint      row_start_cycle;
    int unsigned row_number;
    int unsigned row_frame;
    int unsigned row_key;
    bit          row_invert;
    roi_table_t  row_table;
    bit          row_free;
    roi_table_t  row_other_table;

    // Counters
    int unsigned count_hold;
    int unsigned count_gap;
    int unsigned count_end;
    int unsigned count_stray;
    int unsigned count_frames;
    longint      counter_cycle;

    // Statistics
    int unsigned rows_accepted;
    int unsigned rows_stored;
    int unsigned rows_dropped;
    int unsigned packets_expected;
    int unsigned frame_then_row;

    // Expected packets per stream, in order
    packet expected [STREAMS][$];

    // First stimulus that has no single outcome in the specification
    string stimulus_error;

    function new();
      active_table            = disabled_table();
      pending_table           = disabled_table();
      commit_table            = disabled_table();
      row_table               = disabled_table();
      row_other_table         = disabled_table();
      frame_other_table       = disabled_table();
      frame_free              = 0;
      row_free                = 0;
      pending_valid           = 0;
      pending_unknown         = 0;
      commit_running          = 0;
      commit_crossed_reset    = 0;
      commit_busy_after_reset = 0;
      commit_cycle            = 0;
      pending_cycle           = 0;
      in_reset                = 1;
      release_cycle           = 0;
      frame_number            = 0;
      next_row                = 0;
      last_accepted_start     = -1000;
      last_start              = -1000;
      frame_cycle             = -1000;
      row_open                = 0;
      row_dropped_early       = 0;
      row_start_cycle         = 0;
      row_number              = 0;
      row_frame               = 0;
      row_key                 = 0;
      row_invert              = 0;
      count_hold              = 0;
      count_gap               = 0;
      count_end               = 0;
      count_stray             = 0;
      count_frames            = 0;
      counter_cycle           = 0;
      rows_accepted           = 0;
      rows_stored             = 0;
      rows_dropped            = 0;
      packets_expected        = 0;
      frame_then_row          = 0;
      stimulus_error          = "";
    endfunction

    function void flag_stimulus(string message);
      if (stimulus_error == "") begin
        stimulus_error = message;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Commit handshake as seen from APB
    // ------------------------------------------------------------------------

    function void commit_write(longint cycle, roi_table_t staged);
      commit_running          = 1;
      commit_cycle            = cycle;
      commit_table            = staged;
      commit_crossed_reset    = in_reset;
      commit_busy_after_reset = 0;
    endfunction

    // A commit cut by a core reset completes. The testbench only relies on
    // that when COMMIT.busy read 1 after the reset ended, which proves that
    // the commit was still running during the whole reset.
    function void busy_read(longint cycle, bit busy);
      if (!commit_running) begin
        return;
      end
      if (busy) begin
        if (commit_crossed_reset && !in_reset && cycle > release_cycle) begin
          commit_busy_after_reset = 1;
        end
        return;
      end
      commit_running = 0;
      pending_cycle  = cycle;
      if (commit_crossed_reset && !commit_busy_after_reset) begin
        pending_valid   = 0;
        pending_unknown = 1;
      end else begin
        pending_valid   = 1;
        pending_unknown = 0;
        pending_table   = commit_table;
      end
      commit_crossed_reset = 0;
    endfunction

    // An APB reset that cuts a commit either completes it or discards it
    // with the pending table, so the pending table is unknown until the
    // next commit completes.
    function void apb_reset(longint cycle);
      if (commit_running) begin
        commit_running       = 0;
        commit_crossed_reset = 0;
        pending_valid        = 0;
        pending_unknown      = 1;
      end
    endfunction

    function bit frame_start_allowed(longint cycle);
      if (in_reset) begin
        return 0;
      end
      if (commit_running) begin
        return !pending_valid && !pending_unknown && !commit_crossed_reset &&
               (cycle - commit_cycle <= COMMIT_EARLY_CYCLES);
      end
      if (pending_unknown) begin
        return 0;
      end
      if (pending_valid) begin
        return cycle > pending_cycle + 1;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void reset_assert(longint cycle);
      in_reset            = 1;
      row_open            = 0;
      row_dropped_early   = 0;
      frame_number        = 0;
      next_row            = 0;
      last_accepted_start = cycle - 1000;
      last_start          = cycle - 1000;
      frame_cycle         = cycle - 1000;
      frame_free          = 0;
      count_hold          = 0;
      count_gap           = 0;
      count_end           = 0;
      count_stray         = 0;
      count_frames        = 0;
      counter_cycle       = cycle;
      active_table        = disabled_table();
      pending_valid       = 0;

      // A commit cut by an APB reset may still complete after a core
      // reset, so an unknown pending table stays unknown
      if (commit_running) begin
        commit_crossed_reset    = 1;
        commit_busy_after_reset = 0;
      end
    endfunction

    // Packets not sent by the end of a core reset are dropped
    function void reset_release(longint cycle);
      in_reset      = 0;
      release_cycle = cycle;
      for (int stream = 0; stream < STREAMS; stream++) begin
        expected[stream].delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle of the framing pins
    // ------------------------------------------------------------------------

    function verdict_t step(longint cycle, bit frame_start, bit row_start, bit row_end,
                            bit hold_before, int unsigned key, bit invert);
      verdict_t    verdict;
      int unsigned number;
      longint      beat;
      verdict = VERDICT_NONE;
      if (in_reset) begin
        return verdict;
      end

      // Frame start first: a row start in the same cycle gets row number 0
      if (frame_start) begin
        frame_start_event(cycle);
      end

      // Row start
      if (row_start) begin
        number   = next_row;
        next_row = (next_row + 1) % ROW_NUMBERS;
        if (hold_before) begin
          verdict    = VERDICT_HOLD;
          count_hold = (count_hold + 1) & 16'hFFFF;
        end else if ((cycle - last_accepted_start < ROW_BEATS) || frame_start ||
                     (cycle - last_start <= 2)) begin
          verdict   = VERDICT_GAP;
          count_gap = (count_gap + 1) & 16'hFFFF;
        end else begin
          verdict             = VERDICT_ACCEPTED;
          last_accepted_start = cycle;
          row_open            = 1;
          row_dropped_early   = 0;
          row_start_cycle     = cycle;
          row_number          = number;
          row_frame           = frame_number;
          row_key             = key;
          row_invert          = invert;
          row_table           = active_table;
          row_free            = frame_free;
          row_other_table     = frame_other_table;
          rows_accepted++;
          if (cycle - frame_cycle == 1) begin
            frame_then_row++;
          end
        end
        if (verdict != VERDICT_ACCEPTED) begin
          counter_cycle = cycle;
        end
        last_start = cycle;
      end

      // Row end, early end and missing end
      beat = cycle - row_start_cycle;
      if (row_end) begin
        if (row_open && beat < ROW_BEATS - 1) begin
          row_open          = 0;
          row_dropped_early = 1;
          count_end         = (count_end + 1) & 16'hFFFF;
          counter_cycle     = cycle;
          rows_dropped++;
        end else if (row_open && beat == ROW_BEATS - 1) begin
          row_open = 0;
          store_row();
        end else if (row_dropped_early && beat <= ROW_BEATS - 1) begin
          flag_stimulus($sformatf("cycle %0d: row end inside a row dropped for an early end", cycle));
        end else begin
          count_stray   = (count_stray + 1) & 16'hFFFF;
          counter_cycle = cycle;
        end
      end else if (row_open && beat == ROW_BEATS - 1) begin
        row_open      = 0;
        count_end     = (count_end + 1) & 16'hFFFF;
        counter_cycle = cycle;
        rows_dropped++;
      end
      if (row_dropped_early && beat >= ROW_BEATS - 1) begin
        row_dropped_early = 0;
      end
      return verdict;
    endfunction

    function void frame_start_event(longint cycle);
      if (!frame_start_allowed(cycle)) begin
        flag_stimulus($sformatf("cycle %0d: frame start while the pending table is not known", cycle));
      end
      if (!commit_running && pending_valid) begin
        active_table  = pending_table;
        pending_valid = 0;
      end
      frame_free        = commit_running;
      frame_other_table = commit_table;
      frame_number  = (frame_number + 1) & 16'hFFFF;
      next_row      = 0;
      count_frames  = (count_frames + 1) & 16'hFFFF;
      counter_cycle = cycle;
      frame_cycle   = cycle;
    endfunction

    // Lines of a stored row, per stream in rising ROI number. The
    // arguments of new() are plain variables because Verilator 5.046
    // passes 0 for a function call in a constructor's argument list.
    function void store_row();
      packet       line_packet;
      int unsigned line;
      int unsigned stream;
      int          first_column;
      int          final_column;
      rows_stored++;
      if (row_free && !same_lines(row_table, row_other_table, row_number)) begin
        flag_stimulus($sformatf("row %0d stored in a frame that started during a commit, with lines that depend on the table",
                                row_number));
      end
      for (int roi = 0; roi < ROI_COUNT; roi++) begin
        if (roi_active(row_table[roi], row_number)) begin
          line         = (row_number - int'(row_table[roi].row_first)) % ROW_NUMBERS;
          stream       = row_table[roi].stream;
          first_column = row_table[roi].col_first;
          final_column = last_column(row_table[roi]);
          line_packet  = new(stream, roi, row_frame, row_number, line, first_column, final_column,
                             row_key, row_invert);
          expected[stream].push_back(line_packet);
          packets_expected++;
        end
      end
    endfunction

    function bit same_lines(roi_table_t first, roi_table_t second, int row);
      for (int roi = 0; roi < ROI_COUNT; roi++) begin
        if (roi_active(first[roi], row) != roi_active(second[roi], row)) begin
          return 0;
        end
        if (roi_active(first[roi], row) &&
            (first[roi].stream != second[roi].stream || first[roi].row_first != second[roi].row_first ||
             first[roi].col_first != second[roi].col_first || last_column(first[roi]) != last_column(second[roi]))) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int unsigned counter_value(bit [11:0] address);
      case (address)
        ADDRESS_ERRHOLD:  return count_hold;
        ADDRESS_ERRGAP:   return count_gap;
        ADDRESS_ERREND:   return count_end;
        ADDRESS_ERRSTRAY: return count_stray;
        default:          return count_frames;
      endcase
    endfunction

    function int unsigned packets_waiting();
      int unsigned total;
      total = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        total += expected[stream].size();
      end
      return total;
    endfunction
  endclass

endpackage
