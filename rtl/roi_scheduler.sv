// ==========================================================================
// roi_scheduler.sv : ROI tables, row acceptance, banks, windows, tasks
// ==========================================================================

module roi_scheduler #(
  parameter int ROI_COUNT = 16
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,
  input  logic                                     pix_frame_start,
  input  logic                                     pix_row_start,
  input  logic                                     pix_row_end,
  output logic                                     row_hold,
  input  logic                                     commit_req,
  output logic                                     commit_ack,
  input  logic [ROI_COUNT*roi_pkg::ENTRY_BITS-1:0] stage_table,
  output logic [79:0]                              counters,
  output logic                                     store_start,
  output logic [2:0]                               store_bank,
  output logic                                     frame_copy,
  output logic [7:0]                               win_op,
  output logic                                     win_target,
  output logic [31:0]                              win_first,
  output logic [31:0]                              win_last,
  output logic [3:0]                               task_valid,
  input  logic [3:0]                               task_ready,
  output logic [11:0]                              task_bank,
  output logic [63:0]                              task_frame,
  output logic [47:0]                              task_row,
  output logic [23:0]                              task_roi,
  output logic [47:0]                              task_line,
  output logic [51:0]                              task_c0,
  output logic [51:0]                              task_c1,
  input  logic [3:0]                               done_valid,
  input  logic [11:0]                              done_bank
);

  import roi_pkg::*;

  localparam int INDEX_BITS = $clog2(ROI_COUNT);

  // framing
  logic                                  frame_start;
  logic                                  row_start;
  logic                                  accept;
  logic                                  drop;
  logic                                  complete;
  logic [ROW_BITS-1:0]                   row_number;
  logic [ROW_BITS-1:0]                   row_next;
  logic [FRAME_BITS-1:0]                 frame_number;

  // commit and copies
  logic                                  active_copy;
  logic                                  row0_valid;
  logic                                  commit_hold_next;
  logic [1:0]                            copy_load;
  logic                                  sort_start;
  logic                                  sort_done;
  logic                                  row0_request;
  logic                                  row0_copy;
  logic                                  row0_done;
  logic [1:0]                            copy_in_use;

  // tables
  logic [ROI_COUNT-1:0][ROW_BITS:0]      keys0;
  logic [ROI_COUNT-1:0][ROW_BITS:0]      keys1;
  logic [ROI_COUNT-1:0][1:0]             streams0;
  logic [ROI_COUNT-1:0][1:0]             streams1;
  logic [ROI_COUNT-1:0][INDEX_BITS-1:0]  order0;
  logic [ROI_COUNT-1:0][INDEX_BITS-1:0]  order1;

  // shared entry read port
  logic                                  read_copy;
  logic [INDEX_BITS-1:0]                 read_index;
  logic                                  read_enable;
  logic [ROW_BITS-1:0]                   read_row_first;
  logic [ROW_BITS-1:0]                   read_row_last;
  logic [COL_BITS-1:0]                   read_col_first;
  logic [WIDTH_BITS-1:0]                 read_width;
  logic                                  build_read;
  logic                                  build_copy;
  logic [INDEX_BITS-1:0]                 build_index;
  logic                                  fetch_copy;
  logic [INDEX_BITS-1:0]                 fetch_index;

  // window lists
  logic                                  walking;
  logic                                  next_valid_next;
  logic [ROI_COUNT-1:0]                  next_vector;

  // banks and tasks
  logic                                  claim;
  logic [2:0]                            free_bank;
  logic [BANKS-1:0]                      bank_free;
  logic [BANKS-1:0][2:0]                 list_bank;
  logic [3:0]                            list_tail;
  logic [3:0][3:0]                       stream_position;
  logic [BANKS-1:0][ROW_BITS-1:0]        bank_row;
  logic [BANKS-1:0][FRAME_BITS-1:0]      bank_frame;
  logic [BANKS-1:0]                      bank_copy;
  logic [BANKS-1:0][ROI_COUNT-1:0]       bank_vector;
  logic                                  task_issue;
  logic [2:0]                            task_issue_bank;
  logic                                  bank_left;

  // local reset
  // The scheduler registers the core reset once, so no reset net spans the die.
  logic                                  reset_pipe_n;

  always_ff @(posedge clk) begin
    reset_pipe_n <= rst_n;
  end

  // row acceptance and counters
  row_framing u_framing (
    .clk             (clk),
    .rst_n           (reset_pipe_n),
    .pix_frame_start (pix_frame_start),
    .pix_row_start   (pix_row_start),
    .pix_row_end     (pix_row_end),
    .row_hold        (row_hold),
    .frame_start     (frame_start),
    .row_start       (row_start),
    .accept          (accept),
    .drop            (drop),
    .complete        (complete),
    .row_number      (row_number),
    .row_next        (row_next),
    .frame_number    (frame_number),
    .counters        (counters)
  );

  // commit steps
  commit_control u_commit (
    .clk           (clk),
    .rst_n         (reset_pipe_n),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .frame_start   (frame_start),
    .copy_in_use   (copy_in_use),
    .sort_done     (sort_done),
    .row0_done     (row0_done),
    .active_copy   (active_copy),
    .row0_valid    (row0_valid),
    .hold_next     (commit_hold_next),
    .copy_load     (copy_load),
    .sort_start    (sort_start),
    .row0_request  (row0_request),
    .row0_copy     (row0_copy)
  );

  // table copies
  // The entry port serves the window builder while it walks and the task fetch otherwise.
  assign read_copy  = build_read ? build_copy : fetch_copy;
  assign read_index = build_read ? build_index : fetch_index;

  table_copies #(
    .ROI_COUNT (ROI_COUNT)
  ) u_tables (
    .clk            (clk),
    .rst_n          (reset_pipe_n),
    .test_mode      (test_mode),
    .stage_table    (stage_table),
    .load           (copy_load),
    .keys0          (keys0),
    .keys1          (keys1),
    .streams0       (streams0),
    .streams1       (streams1),
    .read_copy      (read_copy),
    .read_index     (read_index),
    .read_enable    (read_enable),
    .read_row_first (read_row_first),
    .read_row_last  (read_row_last),
    .read_col_first (read_col_first),
    .read_width     (read_width)
  );

  // start-row order
  roi_sorter #(
    .ROI_COUNT (ROI_COUNT)
  ) u_sorter (
    .clk    (clk),
    .rst_n  (reset_pipe_n),
    .start  (sort_start),
    .copy   (~active_copy),
    .keys0  (keys0),
    .keys1  (keys1),
    .done   (sort_done),
    .order0 (order0),
    .order1 (order1)
  );

  // window lists
  window_builder #(
    .ROI_COUNT (ROI_COUNT)
  ) u_builder (
    .clk             (clk),
    .rst_n           (reset_pipe_n),
    .row_start       (row_start),
    .frame_start     (frame_start),
    .active_copy     (active_copy),
    .row_next        (row_next),
    .row0_request    (row0_request),
    .row0_copy       (row0_copy),
    .row0_valid      (row0_valid),
    .order0          (order0),
    .order1          (order1),
    .read_request    (build_read),
    .read_copy       (build_copy),
    .read_index      (build_index),
    .read_enable     (read_enable),
    .read_row_first  (read_row_first),
    .read_row_last   (read_row_last),
    .read_col_first  (read_col_first),
    .read_width      (read_width),
    .walking         (walking),
    .row0_done       (row0_done),
    .next_valid_next (next_valid_next),
    .next_vector     (next_vector),
    .win_op          (win_op),
    .win_target      (win_target),
    .win_first       (win_first),
    .win_last        (win_last)
  );

  // row banks
  // row_hold keeps a bank free for every accepted start, and the last term only guards that.
  assign claim = accept & ~drop & (|next_vector) & (|bank_free);

  bank_tracker #(
    .ROI_COUNT (ROI_COUNT)
  ) u_banks (
    .clk             (clk),
    .rst_n           (reset_pipe_n),
    .test_mode       (test_mode),
    .claim           (claim),
    .claim_row       (row_number),
    .claim_frame     (frame_number),
    .claim_copy      (active_copy),
    .claim_vector    (next_vector),
    .free_bank       (free_bank),
    .bank_free       (bank_free),
    .drop            (drop),
    .complete        (complete),
    .task_issue      (task_issue),
    .task_issue_bank (task_issue_bank),
    .done_valid      (done_valid),
    .done_bank       (done_bank),
    .stream_position (stream_position),
    .list_bank       (list_bank),
    .list_tail       (list_tail),
    .bank_row        (bank_row),
    .bank_frame      (bank_frame),
    .bank_copy       (bank_copy),
    .bank_vector     (bank_vector),
    .copy_in_use     (copy_in_use)
  );

  // line tasks
  task_source #(
    .ROI_COUNT (ROI_COUNT)
  ) u_tasks (
    .clk             (clk),
    .rst_n           (reset_pipe_n),
    .test_mode       (test_mode),
    .port_busy       (walking),
    .list_bank       (list_bank),
    .list_tail       (list_tail),
    .stream_position (stream_position),
    .bank_vector     (bank_vector),
    .bank_copy       (bank_copy),
    .bank_row        (bank_row),
    .bank_frame      (bank_frame),
    .streams0        (streams0),
    .streams1        (streams1),
    .fetch_copy      (fetch_copy),
    .fetch_index     (fetch_index),
    .read_row_first  (read_row_first),
    .read_col_first  (read_col_first),
    .read_width      (read_width),
    .task_issue      (task_issue),
    .task_issue_bank (task_issue_bank),
    .task_valid      (task_valid),
    .task_ready      (task_ready),
    .task_bank       (task_bank),
    .task_frame      (task_frame),
    .task_row        (task_row),
    .task_roi        (task_roi),
    .task_line       (task_line),
    .task_c0         (task_c0),
    .task_c1         (task_c1)
  );

  // decisions to the partitions
  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      store_start <= 1'b0;
      store_bank  <= '0;
      frame_copy  <= 1'b0;
    end else begin
      store_start <= claim;
      store_bank  <= free_bank;
      frame_copy  <= frame_start & row0_valid;
    end
  end

  // row hold
  // Raised in the cycle after any row or frame start that leaves the next-row list invalid,
  // because a start two cycles later is judged against this value.
  assign bank_left = |(bank_free & ~(BANKS'(claim) << free_bank));

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      row_hold <= 1'b1;
    end else begin
      row_hold <= ~next_valid_next | commit_hold_next | ~bank_left;
    end
  end

endmodule
