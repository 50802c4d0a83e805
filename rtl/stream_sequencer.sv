// ==========================================================================
// stream_sequencer.sv : landing slots of one stream's line tasks
// ==========================================================================

module stream_sequencer (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // line task from the scheduler
  input  logic                            task_valid,
  output logic                            task_ready,
  input  logic [2:0]                      task_bank,
  input  logic [15:0]                     task_frame,
  input  logic [11:0]                     task_row,
  input  logic [5:0]                      task_roi,
  input  logic [11:0]                     task_line,
  input  logic [12:0]                     task_c0,
  input  logic [12:0]                     task_c1,

  // packetizer
  input  logic                            pause,
  input  logic                            sent,

  // slot offered to the arbiter
  input  logic                            grant,
  output logic                            slot_ready,
  output logic                            slot_header,
  output logic                            slot_last,
  output logic                            slot_keep,
  output logic [3:0]                      slot_uses,
  output logic [3:0]                      slot_reads,
  output logic [1:0]                      slot_partition,
  output logic                            slot_split,
  output logic                            slot_read,
  output logic [1:0]                      slot_read_partition,
  output logic                            slot_west_read,
  output logic                            slot_west_emit,
  output logic                            slot_east_emit,
  output logic [7:0]                      slot_beat,
  output logic [7:0]                      slot_west_mask,
  output logic [7:0]                      slot_east_mask,
  output logic [2:0]                      slot_bank,
  output logic [2:0]                      slot_phase,

  // header FIFO write
  output logic                            header_push,
  output logic [roi_pkg::HEADER_BITS-1:0] header_fields
);

  import roi_pkg::*;

  // fetch register, raw task
  logic        fetch_valid;
  logic [2:0]  fetch_bank;
  logic [15:0] fetch_frame;
  logic [11:0] fetch_row;
  logic [5:0]  fetch_roi;
  logic [11:0] fetch_line;
  logic [12:0] fetch_c0;
  logic [12:0] fetch_c1;

  // prepared next task
  logic        next_valid;
  logic [2:0]  next_bank;
  logic [15:0] next_frame;
  logic [11:0] next_row;
  logic [5:0]  next_roi;
  logic [11:0] next_line;
  logic [12:0] next_c0;
  logic [10:0] next_span;
  logic [8:0]  next_need;
  logic [8:0]  next_beats;

  // active task
  logic [2:0]  active_bank;
  logic [15:0] active_frame;
  logic [11:0] active_row;
  logic [5:0]  active_roi;
  logic [11:0] active_line;
  logic [12:0] active_c0;
  logic [10:0] active_span;
  logic [8:0]  active_need;
  logic [8:0]  active_beats;
  logic [7:0]  active_last_mask;
  logic        active_last_reads;

  // slot register, held beat and data beats left
  logic        slot_valid;
  logic [9:0]  slot_held;
  logic [7:0]  slot_left;

  // places of the packetizer
  logic [8:0]  places_free;
  logic        admit;

  // ------------------------------------------------------------------------
  // task intake
  // ------------------------------------------------------------------------

  logic        load_next;
  logic        start_next;
  logic [12:0] fetch_span;
  logic [12:0] fetch_need;
  logic [12:0] fetch_beats;

  // The next-task register refills only when empty, a cycle after its task
  // starts, so that the grant does not reach the enables of the intake.
  assign task_ready = !fetch_valid;
  assign start_next = next_valid && (!slot_valid || (grant && slot_last));
  assign load_next  = fetch_valid && !next_valid;

  // N + 1 places, (span >> 3) + 2, and N data beats, each in one sum to keep
  // the depth low
  assign fetch_span  = fetch_c1 - fetch_c0;
  assign fetch_need  = (fetch_c1 - fetch_c0 + 13'd16) >> 3;
  assign fetch_beats = (fetch_c1 - fetch_c0 + 13'd8) >> 3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (task_valid && task_ready) begin
      fetch_valid <= 1'b1;
    end else if (load_next) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (task_valid && task_ready) begin
      fetch_bank  <= task_bank;
      fetch_frame <= task_frame;
      fetch_row   <= task_row;
      fetch_roi   <= task_roi;
      fetch_line  <= task_line;
      fetch_c0    <= task_c0;
      fetch_c1    <= task_c1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load_next) begin
      next_valid <= 1'b1;
    end else if (start_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_bank  <= fetch_bank;
      next_frame <= fetch_frame;
      next_row   <= fetch_row;
      next_roi   <= fetch_roi;
      next_line  <= fetch_line;
      next_c0    <= fetch_c0;
      next_span  <= fetch_span[10:0];
      next_need  <= fetch_need[8:0];
      next_beats <= fetch_beats[8:0];
    end
  end

  // ------------------------------------------------------------------------
  // active task
  // ------------------------------------------------------------------------

  // The grant reaches the task and slot registers only through the enables
  // of their clock gates.
  logic [3:0] last_lane_sum;
  logic       active_clk;

  assign last_lane_sum = {1'b0, next_c0[2:0]} + {1'b0, next_span[2:0]};

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (start_next),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_bank       <= next_bank;
    active_frame      <= next_frame;
    active_row        <= next_row;
    active_roi        <= next_roi;
    active_line       <= next_line;
    active_c0         <= next_c0;
    active_span       <= next_span;
    active_need       <= next_need;
    active_beats      <= next_beats;
    active_last_mask  <= 8'hFF >> (3'd7 - next_span[2:0]);
    active_last_reads <= last_lane_sum[3];
  end

  assign slot_bank  = active_bank;
  assign slot_phase = active_c0[2:0];

  // ------------------------------------------------------------------------
  // following slot of the active task
  // ------------------------------------------------------------------------

  logic [9:0] held_plus_one;
  logic [9:0] held_plus_two;
  logic [9:0] follow_held;
  logic [9:0] follow_read_beat;
  logic [7:0] follow_left;
  logic       follow_last;
  logic       follow_read;
  logic       follow_split;
  logic [7:0] follow_mask;
  logic [3:0] follow_uses;
  logic [3:0] follow_reads;
  logic [3:0] start_partition;
  logic [7:0] held_lanes;

  assign held_plus_one    = slot_held + 10'd1;
  assign held_plus_two    = slot_held + 10'd2;
  assign follow_held      = slot_header ? slot_held : held_plus_one;
  assign follow_read_beat = slot_header ? held_plus_one : held_plus_two;
  assign follow_left      = slot_header ? slot_left : slot_left - 8'd1;
  assign follow_last      = slot_header ? (slot_left == 8'd0) : (slot_left == 8'd1);
  assign follow_read      = !follow_last || active_last_reads;
  assign follow_split     = follow_read && (follow_held[7:0] == 8'hFF);
  assign follow_mask      = follow_last ? active_last_mask : 8'hFF;

  // lanes below 8 - p come from the held beat
  assign held_lanes = 8'hFF >> active_c0[2:0];

  // partitions used and read, one bit each
  assign follow_uses     = (4'b0001 << follow_held[9:8]) | (follow_split ? 4'b0010 << follow_held[9:8] : 4'b0000);
  assign follow_reads    = follow_read ? 4'b0001 << follow_read_beat[9:8] : 4'b0000;
  assign start_partition = 4'b0001 << next_c0[12:11];

  // ------------------------------------------------------------------------
  // slot register
  // ------------------------------------------------------------------------

  logic slot_load;
  logic slot_start;
  logic slot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (start_next) begin
      slot_valid <= 1'b1;
    end else if (grant && slot_last) begin
      slot_valid <= 1'b0;
    end
  end

  // The register takes the next task's slot -1 after an empty slot or the
  // last slot, and the following slot otherwise, so only its load waits for
  // the grant. A last slot without a next task loads values that no one uses.
  assign slot_load  = grant || (next_valid && !slot_valid);
  assign slot_start = !slot_valid || slot_last;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_load),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  // slot -1 of the next task reads its first source beat
  always_ff @(posedge slot_clk) begin
    if (slot_start) begin
      slot_header         <= 1'b1;
      slot_last           <= 1'b0;
      slot_held           <= next_c0[12:3];
      slot_left           <= next_span[10:3];
      slot_uses           <= start_partition;
      slot_reads          <= start_partition;
      slot_partition      <= next_c0[12:11];
      slot_split          <= 1'b0;
      slot_read           <= 1'b1;
      slot_read_partition <= next_c0[12:11];
      slot_west_read      <= 1'b1;
      slot_west_emit      <= 1'b0;
      slot_east_emit      <= 1'b0;
      slot_beat           <= next_c0[10:3];
      slot_west_mask      <= 8'h00;
      slot_east_mask      <= 8'h00;
    end else begin
      slot_header         <= 1'b0;
      slot_last           <= follow_last;
      slot_held           <= follow_held;
      slot_left           <= follow_left;
      slot_uses           <= follow_uses;
      slot_reads          <= follow_reads;
      slot_partition      <= follow_held[9:8];
      slot_split          <= follow_split;
      slot_read           <= follow_read;
      slot_read_partition <= follow_read_beat[9:8];
      slot_west_read      <= follow_read && !follow_split;
      slot_west_emit      <= 1'b1;
      slot_east_emit      <= active_c0[2:0] != 3'd0;
      slot_beat           <= follow_read_beat[7:0];
      slot_west_mask      <= follow_split ? (follow_mask & held_lanes) : follow_mask;
      slot_east_mask      <= follow_mask & ~held_lanes;
    end
  end

  // ------------------------------------------------------------------------
  // admission
  // ------------------------------------------------------------------------

  logic [8:0] places_plus;
  logic [8:0] places_left;
  logic [8:0] places_left_plus;
  logic [8:0] places_kept;
  logic [8:0] places_taken;
  logic       admit_next;
  logic       admit_active;
  logic       admit_kept;
  logic       admit_taken;
  logic [1:0] final_partition;

  // The returned place comes late from the packetizer, so every sum and
  // comparison is made for both of its values and sent only selects. A
  // returned place counts as one more, so a task of N + 1 places is then
  // admitted with N free.
  assign places_plus      = places_free + 9'd1;
  assign places_left      = places_free - active_need;
  assign places_left_plus = places_free - active_beats;
  assign admit_next       = sent ? places_free >= next_beats : places_free >= next_need;
  assign admit_active     = sent ? places_free >= active_beats : places_free >= active_need;

  // next values without and with an issued slot, so that the grant only selects
  assign places_kept  = sent ? places_plus : places_free;
  assign places_taken = slot_header ? (sent ? places_left_plus : places_left) : places_kept;
  assign admit_kept   = (next_valid && !slot_valid) ? admit_next : admit_active;
  assign admit_taken  = (next_valid && slot_last) ? admit_next : admit_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_free <= 9'(STREAM_PLACES);
      admit       <= 1'b0;
    end else begin
      places_free <= grant ? places_taken : places_kept;
      admit       <= grant ? admit_taken : admit_kept;
    end
  end

  // The request of the slot is a register, prepared with and without this
  // cycle's grant from the next values of the slot, its header flag and the
  // admission. The pause enters it directly, so it is registered once.
  logic valid_kept;
  logic valid_taken;
  logic header_kept;
  logic ready_kept;
  logic ready_taken;

  assign valid_kept  = slot_valid || next_valid;
  assign valid_taken = slot_last ? next_valid : valid_kept;
  assign header_kept = (next_valid && !slot_valid) || slot_header;
  assign ready_kept  = valid_kept && (!header_kept || admit_kept);
  assign ready_taken = valid_taken && (!slot_start || admit_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= !pause && (grant ? ready_taken : ready_kept);
    end
  end

  // The last extractor is kept only for an admitted next task, so that a
  // stream stopped by its link never sits on an extractor.
  assign final_partition = slot_read ? slot_read_partition : slot_partition;
  assign slot_keep       = slot_last && next_valid && admit_next && (next_c0[12:11] == final_partition);

  // ------------------------------------------------------------------------
  // header FIFO write
  // ------------------------------------------------------------------------

  logic header_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_push <= 1'b0;
    end else begin
      header_push <= grant && slot_header;
    end
  end

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (grant && slot_header),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_fields <= {active_frame, active_row, active_roi, active_line, active_c0, {1'b0, active_span} + 12'd1};
  end

endmodule
