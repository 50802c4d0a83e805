// ==========================================================================
// segment_issue.sv : stream sequencers, extractor ownership, bank arbitration
// ==========================================================================

module segment_issue (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // line tasks from the scheduler
  input  logic [3:0]                        task_valid,
  output logic [3:0]                        task_ready,
  input  logic [11:0]                       task_bank,
  input  logic [63:0]                       task_frame,
  input  logic [47:0]                       task_row,
  input  logic [23:0]                       task_roi,
  input  logic [47:0]                       task_line,
  input  logic [51:0]                       task_c0,
  input  logic [51:0]                       task_c1,
  output logic [3:0]                        done_valid,
  output logic [11:0]                       done_bank,

  // issue register, packed as the partition's req_ ports
  output logic [7:0]                        cmd_read,
  output logic [23:0]                       cmd_bank,
  output logic [63:0]                       cmd_beat,
  output logic [7:0]                        cmd_emit,
  output logic [23:0]                       cmd_phase,
  output logic [63:0]                       cmd_mask,
  output logic [15:0]                       cmd_tag,

  // landing control per stream, one cycle ahead of the landing
  output logic [3:0]                        land_valid_ahead,
  output logic [3:0]                        land_header_ahead,

  // header FIFO writes
  output logic [3:0]                        header_push,
  output logic [4*roi_pkg::HEADER_BITS-1:0] header_fields,

  // packetizers
  input  logic [3:0]                        pause,
  input  logic [3:0]                        sent
);

  import roi_pkg::*;

  // ------------------------------------------------------------------------
  // local reset
  // ------------------------------------------------------------------------

  // Each unit registers the core reset once, so no reset net spans the die.
  logic reset_pipe_n;

  always_ff @(posedge clk) begin
    reset_pipe_n <= rst_n;
  end

  // slots offered by the sequencers
  logic [3:0] grant;
  logic [3:0] slot_ready;
  logic [3:0] slot_header;
  logic [3:0] slot_last;
  logic [3:0] slot_keep;
  logic [3:0] slot_uses           [STREAMS];
  logic [3:0] slot_reads          [STREAMS];
  logic [3:0] slot_split;
  logic [3:0] slot_read;
  logic [3:0] slot_west_read;
  logic [3:0] slot_west_emit;
  logic [3:0] slot_east_emit;
  logic [1:0] slot_partition      [STREAMS];
  logic [1:0] slot_read_partition [STREAMS];
  logic [7:0] slot_beat           [STREAMS];
  logic [7:0] slot_west_mask      [STREAMS];
  logic [7:0] slot_east_mask      [STREAMS];
  logic [2:0] slot_bank           [STREAMS];
  logic [2:0] slot_phase          [STREAMS];

  // ------------------------------------------------------------------------
  // stream sequencers
  // ------------------------------------------------------------------------

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    stream_sequencer u_sequencer (
      .clk                 (clk),
      .rst_n               (reset_pipe_n),
      .test_mode           (test_mode),
      .task_valid          (task_valid[s]),
      .task_ready          (task_ready[s]),
      .task_bank           (task_bank[3*s +: 3]),
      .task_frame          (task_frame[16*s +: 16]),
      .task_row            (task_row[12*s +: 12]),
      .task_roi            (task_roi[6*s +: 6]),
      .task_line           (task_line[12*s +: 12]),
      .task_c0             (task_c0[13*s +: 13]),
      .task_c1             (task_c1[13*s +: 13]),
      .pause               (pause[s]),
      .sent                (sent[s]),
      .grant               (grant[s]),
      .slot_ready          (slot_ready[s]),
      .slot_header         (slot_header[s]),
      .slot_last           (slot_last[s]),
      .slot_keep           (slot_keep[s]),
      .slot_uses           (slot_uses[s]),
      .slot_reads          (slot_reads[s]),
      .slot_partition      (slot_partition[s]),
      .slot_split          (slot_split[s]),
      .slot_read           (slot_read[s]),
      .slot_read_partition (slot_read_partition[s]),
      .slot_west_read      (slot_west_read[s]),
      .slot_west_emit      (slot_west_emit[s]),
      .slot_east_emit      (slot_east_emit[s]),
      .slot_beat           (slot_beat[s]),
      .slot_west_mask      (slot_west_mask[s]),
      .slot_east_mask      (slot_east_mask[s]),
      .slot_bank           (slot_bank[s]),
      .slot_phase          (slot_phase[s]),
      .header_push         (header_push[s]),
      .header_fields       (header_fields[HEADER_BITS*s +: HEADER_BITS])
    );
  end

  // ------------------------------------------------------------------------
  // requests from registered state
  // ------------------------------------------------------------------------

  // per stream, one bit per partition: owns an extractor, and which one
  logic [3:0] own_valid [STREAMS];
  logic [3:0] own_index [STREAMS];

  // occupied extractors, x = 2q + e, decoded from the ownership registers
  logic [7:0] busy;
  logic [7:0] occupied [STREAMS];

  logic [3:0] none_free;
  logic [3:0] take      [STREAMS];
  logic [3:0] contender;
  logic [3:0] conflict  [STREAMS];

  // A stream takes the lowest-numbered free extractor of a partition.
  always_comb begin
    busy = 8'd0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < QUARTERS; q++) begin
        occupied[s][2*q]   = own_valid[s][q] && !own_index[s][q];
        occupied[s][2*q+1] = own_valid[s][q] && own_index[s][q];
      end
      busy = busy | occupied[s];
    end
    for (int q = 0; q < QUARTERS; q++) begin
      none_free[q] = busy[2*q] && busy[2*q+1];
    end
    for (int s = 0; s < STREAMS; s++) begin
      take[s] = slot_uses[s] & ~own_valid[s];
    end
  end

  // A slot competes when it has an extractor in every partition it uses.
  // Its request is registered in the sequencer together with the pause,
  // which comes from the far packetizers. Admission reserves every place
  // that a started task needs, so the extra cycle of pause only moves a few
  // more beats to the buffer.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      contender[s] = slot_ready[s] && (take[s] & none_free) == 4'b0000;
    end
  end

  // Pairs that cannot issue together: one bank read twice in a partition,
  // or two extractors taken in one partition. Only one take per partition
  // and cycle is allowed, so a take never depends on another grant.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int other = 0; other < STREAMS; other++) begin
        conflict[s][other] = other != s
                             && (((slot_reads[s] & slot_reads[other]) != 4'b0000 && slot_bank[s] == slot_bank[other])
                                 || (take[s] & take[other]) != 4'b0000);
      end
    end
  end

  // ------------------------------------------------------------------------
  // arbitration, rotating priority
  // ------------------------------------------------------------------------

  // The priority order of each cycle is registered one cycle ahead: bit
  // other of ahead[s] is set when stream other comes before stream s.
  logic [1:0] rotate;
  logic [1:0] rotate_next;
  logic [3:0] ahead   [STREAMS];
  logic [3:0] blocked;
  logic [3:0] granted;

  assign rotate_next = rotate + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      rotate <= 2'd0;
      for (int s = 0; s < STREAMS; s++) begin
        for (int other = 0; other < STREAMS; other++) begin
          ahead[s][other] <= other < s;
        end
      end
    end else begin
      rotate <= rotate_next;
      for (int s = 0; s < STREAMS; s++) begin
        for (int other = 0; other < STREAMS; other++) begin
          ahead[s][other] <= 2'(other - rotate_next) < 2'(s - rotate_next);
        end
      end
    end
  end

  // A stream issues when no stream before it that issues conflicts with it.
  // Each pass settles one more place of the order, so three passes settle
  // all four.
  always_comb begin
    granted = contender;
    blocked = 4'b0000;
    for (int pass = 0; pass < STREAMS - 1; pass++) begin
      for (int s = 0; s < STREAMS; s++) begin
        blocked[s] = (ahead[s] & conflict[s] & granted) != 4'b0000;
      end
      granted = contender & ~blocked;
    end
  end

  assign grant = granted;

  // ------------------------------------------------------------------------
  // extractor ownership
  // ------------------------------------------------------------------------

  // Ownership after an issued slot is prepared from registered state, so
  // that the grant only selects it: take at the first command in a
  // partition, give back after the last.
  logic [3:0] own_after       [STREAMS];
  logic [3:0] index_after     [STREAMS];
  logic [1:0] final_partition [STREAMS];
  logic [3:0] take_index;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      take_index[q] = busy[2*q];
    end
    for (int s = 0; s < STREAMS; s++) begin
      final_partition[s] = slot_read[s] ? slot_read_partition[s] : slot_partition[s];
      own_after[s]       = own_valid[s] | take[s];
      index_after[s]     = (own_index[s] & ~take[s]) | (take_index & take[s]);
      if (slot_split[s]) begin
        own_after[s][slot_partition[s]] = 1'b0;
      end
      if (slot_last[s]) begin
        own_after[s][final_partition[s]] = slot_keep[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        own_valid[s] <= 4'b0000;
        own_index[s] <= 4'b0000;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (grant[s]) begin
          own_valid[s] <= own_after[s];
          own_index[s] <= index_after[s];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // granted slots
  // ------------------------------------------------------------------------

  logic [3:0]  issue_valid;
  logic [3:0]  issue_header;
  logic [3:0]  issue_last;
  logic [3:0]  issue_split;
  logic [3:0]  issue_west_read;
  logic [3:0]  issue_west_emit;
  logic [3:0]  issue_west_index;
  logic [3:0]  issue_east_emit;
  logic [3:0]  issue_east_index;
  logic [11:0] issue_bank;
  logic [1:0]  issue_partition [STREAMS];
  logic [7:0]  issue_beat      [STREAMS];
  logic [7:0]  issue_west_mask [STREAMS];
  logic [7:0]  issue_east_mask [STREAMS];
  logic [2:0]  issue_phase     [STREAMS];

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      issue_valid <= 4'b0000;
    end else begin
      issue_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      issue_header[s]      <= slot_header[s];
      issue_last[s]        <= slot_last[s];
      issue_split[s]       <= slot_split[s];
      issue_west_read[s]   <= slot_west_read[s];
      issue_west_emit[s]   <= slot_west_emit[s];
      issue_east_emit[s]   <= slot_east_emit[s];
      issue_partition[s]   <= slot_partition[s];
      issue_beat[s]        <= slot_beat[s];
      issue_west_mask[s]   <= slot_west_mask[s];
      issue_east_mask[s]   <= slot_east_mask[s];
      issue_phase[s]       <= slot_phase[s];
      issue_bank[3*s +: 3] <= slot_bank[s];
      issue_west_index[s]  <= own_valid[s][slot_partition[s]] ? own_index[s][slot_partition[s]]
                                                              : take_index[slot_partition[s]];
      issue_east_index[s]  <= take_index[slot_partition[s] + 2'd1];
    end
  end

  // ------------------------------------------------------------------------
  // issue register
  // ------------------------------------------------------------------------

  logic [7:0]  command_read;
  logic [7:0]  command_emit;
  logic [23:0] command_bank;
  logic [63:0] command_beat;
  logic [23:0] command_phase;
  logic [63:0] command_mask;
  logic [15:0] command_tag;
  logic        west_hit;
  logic        east_hit;

  // extractor x = 2q + e; at most one command lands on each
  always_comb begin
    command_read  = '0;
    command_emit  = '0;
    command_bank  = '0;
    command_beat  = '0;
    command_phase = '0;
    command_mask  = '0;
    command_tag   = '0;
    west_hit      = 1'b0;
    east_hit      = 1'b0;
    for (int x = 0; x < QUARTERS * EXTRACTORS; x++) begin
      for (int s = 0; s < STREAMS; s++) begin
        west_hit = issue_valid[s] && issue_partition[s] == 2'(x / 2) && issue_west_index[s] == 1'(x % 2);
        east_hit = issue_valid[s] && issue_split[s] && issue_partition[s] + 2'd1 == 2'(x / 2)
                   && issue_east_index[s] == 1'(x % 2);
        if (west_hit || east_hit) begin
          command_read[x]         = west_hit ? issue_west_read[s] : 1'b1;
          command_emit[x]         = west_hit ? issue_west_emit[s] : issue_east_emit[s];
          command_bank[3*x +: 3]  = issue_bank[3*s +: 3];
          command_beat[8*x +: 8]  = issue_beat[s];
          command_phase[3*x +: 3] = issue_phase[s];
          command_mask[8*x +: 8]  = west_hit ? issue_west_mask[s] : issue_east_mask[s];
          command_tag[2*x +: 2]   = 2'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      cmd_read <= '0;
      cmd_emit <= '0;
    end else begin
      cmd_read <= command_read;
      cmd_emit <= command_emit;
    end
  end

  always_ff @(posedge clk) begin
    cmd_bank  <= command_bank;
    cmd_beat  <= command_beat;
    cmd_phase <= command_phase;
    cmd_mask  <= command_mask;
    cmd_tag   <= command_tag;
  end

  // ------------------------------------------------------------------------
  // landing control and done reports
  // ------------------------------------------------------------------------

  // The granted slot is one register ahead of the issue register, and the
  // packetizer holds the last register of the delay line.
  haul_pipe #(
    .WIDTH  (8),
    .STAGES (LAND_LATENCY),
    .RESET  (1'b1)
  ) u_landing (
    .clk   (clk),
    .rst_n (reset_pipe_n),
    .d     ({issue_valid, issue_valid & issue_header}),
    .q     ({land_valid_ahead, land_header_ahead})
  );

  haul_pipe #(
    .WIDTH  (4),
    .STAGES (DONE_DELAY + 1),
    .RESET  (1'b1)
  ) u_done_valid (
    .clk   (clk),
    .rst_n (reset_pipe_n),
    .d     (issue_valid & issue_last),
    .q     (done_valid)
  );

  haul_pipe #(
    .WIDTH  (12),
    .STAGES (DONE_DELAY + 1),
    .RESET  (1'b0)
  ) u_done_bank (
    .clk   (clk),
    .rst_n (reset_pipe_n),
    .d     (issue_bank),
    .q     (done_bank)
  );

endmodule
