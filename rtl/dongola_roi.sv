// ==========================================================================
// dongola_roi.sv : top level of the ROI readout back end
// ==========================================================================

module dongola_roi #(
  parameter int ROI_COUNT = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] pix_data,
  input  logic         pix_frame_start,
  input  logic         pix_row_start,
  input  logic         pix_row_end,
  output logic         row_hold,
  output logic [511:0] out_data,
  output logic [3:0]   out_valid,
  output logic [3:0]   out_last,
  input  logic [3:0]   out_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import roi_pkg::*;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ------------------------------------------------------------------------
  // APB register file and commit crossing
  // ------------------------------------------------------------------------

  logic [ROI_COUNT*ENTRY_BITS-1:0] stage_table;
  logic                            commit_req_p;
  logic                            commit_ack_p;
  logic                            commit_req_c;
  logic                            commit_ack_c;
  logic [79:0]                     counters_c;
  logic [79:0]                     counters_p;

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

  // ------------------------------------------------------------------------
  // ROI scheduler
  // ------------------------------------------------------------------------

  logic         store_start;
  logic [2:0]   store_bank;
  logic         frame_copy;
  logic [7:0]   win_op;
  logic         win_target;
  logic [31:0]  win_first;
  logic [31:0]  win_last;
  logic [3:0]   task_valid;
  logic [3:0]   task_ready;
  logic [11:0]  task_bank;
  logic [63:0]  task_frame;
  logic [47:0]  task_row;
  logic [23:0]  task_roi;
  logic [47:0]  task_line;
  logic [51:0]  task_c0;
  logic [51:0]  task_c1;
  logic [3:0]   done_valid;
  logic [11:0]  done_bank;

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

  // ------------------------------------------------------------------------
  // segment issue
  // ------------------------------------------------------------------------

  logic [7:0]                cmd_read;
  logic [23:0]               cmd_bank;
  logic [63:0]               cmd_beat;
  logic [7:0]                cmd_emit;
  logic [23:0]               cmd_phase;
  logic [63:0]               cmd_mask;
  logic [15:0]               cmd_tag;
  logic [3:0]                land_valid_ahead;
  logic [3:0]                land_header_ahead;
  logic [3:0]                header_push;
  logic [4*HEADER_BITS-1:0]  header_fields;
  logic [3:0]                pause;
  logic [3:0]                sent;

  segment_issue u_issue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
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

  // ------------------------------------------------------------------------
  // hauls between the centre and the stations
  // ------------------------------------------------------------------------

  logic [3:0]       store_start_haul;
  logic [3:0][2:0]  store_bank_haul;
  logic [3:0]       frame_copy_haul;
  logic [3:0][1:0]  win_op_haul;
  logic [3:0]       win_target_haul;
  logic [3:0][7:0]  win_first_haul;
  logic [3:0][7:0]  win_last_haul;
  logic [3:0][1:0]  cmd_read_haul;
  logic [3:0][5:0]  cmd_bank_haul;
  logic [3:0][15:0] cmd_beat_haul;
  logic [3:0][1:0]  cmd_emit_haul;
  logic [3:0][5:0]  cmd_phase_haul;
  logic [3:0][15:0] cmd_mask_haul;
  logic [3:0][3:0]  cmd_tag_haul;

  // The hauls have a registered copy of the core reset of their own, like
  // every unit, so no reset net spans the die.
  logic haul_reset_pipe_n;

  always_ff @(posedge clk) begin
    haul_reset_pipe_n <= core_rst_n;
  end

  // The station launch register is the second forward stage.
  for (genvar q = 0; q < QUARTERS; q++) begin : g_haul
    haul_pipe #(
      .WIDTH  (4),
      .STAGES (HAUL_STAGES - 1),
      .RESET  (1'b1)
    ) u_framing_haul (
      .clk   (clk),
      .rst_n (haul_reset_pipe_n),
      .d     ({store_start, frame_copy, win_op[2*q +: 2]}),
      .q     ({store_start_haul[q], frame_copy_haul[q], win_op_haul[q]})
    );

    haul_pipe #(
      .WIDTH  (20),
      .STAGES (HAUL_STAGES - 1),
      .RESET  (1'b0)
    ) u_window_haul (
      .clk   (clk),
      .rst_n (haul_reset_pipe_n),
      .d     ({store_bank, win_target, win_first[8*q +: 8], win_last[8*q +: 8]}),
      .q     ({store_bank_haul[q], win_target_haul[q], win_first_haul[q], win_last_haul[q]})
    );

    haul_pipe #(
      .WIDTH  (4),
      .STAGES (HAUL_STAGES - 1),
      .RESET  (1'b1)
    ) u_request_haul (
      .clk   (clk),
      .rst_n (haul_reset_pipe_n),
      .d     ({cmd_read[2*q +: 2], cmd_emit[2*q +: 2]}),
      .q     ({cmd_read_haul[q], cmd_emit_haul[q]})
    );

    haul_pipe #(
      .WIDTH  (48),
      .STAGES (HAUL_STAGES - 1),
      .RESET  (1'b0)
    ) u_command_haul (
      .clk   (clk),
      .rst_n (haul_reset_pipe_n),
      .d     ({cmd_bank[6*q +: 6], cmd_beat[16*q +: 16], cmd_phase[6*q +: 6], cmd_mask[16*q +: 16], cmd_tag[4*q +: 4]}),
      .q     ({cmd_bank_haul[q], cmd_beat_haul[q], cmd_phase_haul[q], cmd_mask_haul[q], cmd_tag_haul[q]})
    );
  end

  // ------------------------------------------------------------------------
  // stations and partitions
  // ------------------------------------------------------------------------

  logic [3:0]        quarter_rst_n;
  logic [3:0][127:0] quarter_pix_data;
  logic [3:0]        quarter_pix_row_start;
  logic [3:0][2:0]   quarter_pix_bank;
  logic [3:0]        quarter_pix_frame_start;
  logic [3:0][1:0]   quarter_win_op;
  logic [3:0]        quarter_win_target;
  logic [3:0][7:0]   quarter_win_first;
  logic [3:0][7:0]   quarter_win_last;
  logic [3:0][1:0]   req_read;
  logic [3:0][5:0]   req_bank;
  logic [3:0][15:0]  req_beat;
  logic [3:0][1:0]   req_emit;
  logic [3:0][5:0]   req_phase;
  logic [3:0][15:0]  req_mask;
  logic [3:0][3:0]   req_tag;
  logic [3:0][1:0]   rd_valid;
  logic [3:0][255:0] rd_data;
  logic [3:0][15:0]  rd_mask;
  logic [3:0][3:0]   rd_tag;
  logic [7:0]        capture_valid;
  logic [1023:0]     capture_data;
  logic [63:0]       capture_mask;
  logic [15:0]       capture_tag;

  station u_station0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_data      (pix_data[127:0]),
    .store_start     (store_start_haul[0]),
    .store_bank      (store_bank_haul[0]),
    .frame_copy      (frame_copy_haul[0]),
    .window_op       (win_op_haul[0]),
    .window_target   (win_target_haul[0]),
    .window_first    (win_first_haul[0]),
    .window_last     (win_last_haul[0]),
    .command_read    (cmd_read_haul[0]),
    .command_bank    (cmd_bank_haul[0]),
    .command_beat    (cmd_beat_haul[0]),
    .command_emit    (cmd_emit_haul[0]),
    .command_phase   (cmd_phase_haul[0]),
    .command_mask    (cmd_mask_haul[0]),
    .command_tag     (cmd_tag_haul[0]),
    .quarter_rst_n   (quarter_rst_n[0]),
    .pix_data        (quarter_pix_data[0]),
    .pix_row_start   (quarter_pix_row_start[0]),
    .pix_bank        (quarter_pix_bank[0]),
    .pix_frame_start (quarter_pix_frame_start[0]),
    .win_op          (quarter_win_op[0]),
    .win_target      (quarter_win_target[0]),
    .win_first       (quarter_win_first[0]),
    .win_last        (quarter_win_last[0]),
    .req_read        (req_read[0]),
    .req_bank        (req_bank[0]),
    .req_beat        (req_beat[0]),
    .req_emit        (req_emit[0]),
    .req_phase       (req_phase[0]),
    .req_mask        (req_mask[0]),
    .req_tag         (req_tag[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .rd_mask         (rd_mask[0]),
    .rd_tag          (rd_tag[0]),
    .capture_valid   (capture_valid[1:0]),
    .capture_data    (capture_data[255:0]),
    .capture_mask    (capture_mask[15:0]),
    .capture_tag     (capture_tag[3:0])
  );

  station u_station1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_data      (pix_data[255:128]),
    .store_start     (store_start_haul[1]),
    .store_bank      (store_bank_haul[1]),
    .frame_copy      (frame_copy_haul[1]),
    .window_op       (win_op_haul[1]),
    .window_target   (win_target_haul[1]),
    .window_first    (win_first_haul[1]),
    .window_last     (win_last_haul[1]),
    .command_read    (cmd_read_haul[1]),
    .command_bank    (cmd_bank_haul[1]),
    .command_beat    (cmd_beat_haul[1]),
    .command_emit    (cmd_emit_haul[1]),
    .command_phase   (cmd_phase_haul[1]),
    .command_mask    (cmd_mask_haul[1]),
    .command_tag     (cmd_tag_haul[1]),
    .quarter_rst_n   (quarter_rst_n[1]),
    .pix_data        (quarter_pix_data[1]),
    .pix_row_start   (quarter_pix_row_start[1]),
    .pix_bank        (quarter_pix_bank[1]),
    .pix_frame_start (quarter_pix_frame_start[1]),
    .win_op          (quarter_win_op[1]),
    .win_target      (quarter_win_target[1]),
    .win_first       (quarter_win_first[1]),
    .win_last        (quarter_win_last[1]),
    .req_read        (req_read[1]),
    .req_bank        (req_bank[1]),
    .req_beat        (req_beat[1]),
    .req_emit        (req_emit[1]),
    .req_phase       (req_phase[1]),
    .req_mask        (req_mask[1]),
    .req_tag         (req_tag[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .rd_mask         (rd_mask[1]),
    .rd_tag          (rd_tag[1]),
    .capture_valid   (capture_valid[3:2]),
    .capture_data    (capture_data[511:256]),
    .capture_mask    (capture_mask[31:16]),
    .capture_tag     (capture_tag[7:4])
  );

  station u_station2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_data      (pix_data[383:256]),
    .store_start     (store_start_haul[2]),
    .store_bank      (store_bank_haul[2]),
    .frame_copy      (frame_copy_haul[2]),
    .window_op       (win_op_haul[2]),
    .window_target   (win_target_haul[2]),
    .window_first    (win_first_haul[2]),
    .window_last     (win_last_haul[2]),
    .command_read    (cmd_read_haul[2]),
    .command_bank    (cmd_bank_haul[2]),
    .command_beat    (cmd_beat_haul[2]),
    .command_emit    (cmd_emit_haul[2]),
    .command_phase   (cmd_phase_haul[2]),
    .command_mask    (cmd_mask_haul[2]),
    .command_tag     (cmd_tag_haul[2]),
    .quarter_rst_n   (quarter_rst_n[2]),
    .pix_data        (quarter_pix_data[2]),
    .pix_row_start   (quarter_pix_row_start[2]),
    .pix_bank        (quarter_pix_bank[2]),
    .pix_frame_start (quarter_pix_frame_start[2]),
    .win_op          (quarter_win_op[2]),
    .win_target      (quarter_win_target[2]),
    .win_first       (quarter_win_first[2]),
    .win_last        (quarter_win_last[2]),
    .req_read        (req_read[2]),
    .req_bank        (req_bank[2]),
    .req_beat        (req_beat[2]),
    .req_emit        (req_emit[2]),
    .req_phase       (req_phase[2]),
    .req_mask        (req_mask[2]),
    .req_tag         (req_tag[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .rd_mask         (rd_mask[2]),
    .rd_tag          (rd_tag[2]),
    .capture_valid   (capture_valid[5:4]),
    .capture_data    (capture_data[767:512]),
    .capture_mask    (capture_mask[47:32]),
    .capture_tag     (capture_tag[11:8])
  );

  station u_station3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_data      (pix_data[511:384]),
    .store_start     (store_start_haul[3]),
    .store_bank      (store_bank_haul[3]),
    .frame_copy      (frame_copy_haul[3]),
    .window_op       (win_op_haul[3]),
    .window_target   (win_target_haul[3]),
    .window_first    (win_first_haul[3]),
    .window_last     (win_last_haul[3]),
    .command_read    (cmd_read_haul[3]),
    .command_bank    (cmd_bank_haul[3]),
    .command_beat    (cmd_beat_haul[3]),
    .command_emit    (cmd_emit_haul[3]),
    .command_phase   (cmd_phase_haul[3]),
    .command_mask    (cmd_mask_haul[3]),
    .command_tag     (cmd_tag_haul[3]),
    .quarter_rst_n   (quarter_rst_n[3]),
    .pix_data        (quarter_pix_data[3]),
    .pix_row_start   (quarter_pix_row_start[3]),
    .pix_bank        (quarter_pix_bank[3]),
    .pix_frame_start (quarter_pix_frame_start[3]),
    .win_op          (quarter_win_op[3]),
    .win_target      (quarter_win_target[3]),
    .win_first       (quarter_win_first[3]),
    .win_last        (quarter_win_last[3]),
    .req_read        (req_read[3]),
    .req_bank        (req_bank[3]),
    .req_beat        (req_beat[3]),
    .req_emit        (req_emit[3]),
    .req_phase       (req_phase[3]),
    .req_mask        (req_mask[3]),
    .req_tag         (req_tag[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .rd_mask         (rd_mask[3]),
    .rd_tag          (rd_tag[3]),
    .capture_valid   (capture_valid[7:6]),
    .capture_data    (capture_data[1023:768]),
    .capture_mask    (capture_mask[63:48]),
    .capture_tag     (capture_tag[15:12])
  );

  roi_quarter u_quarter0 (
    .clk             (clk),
    .rst_n           (quarter_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (),
    .pix_data        (quarter_pix_data[0]),
    .pix_row_start   (quarter_pix_row_start[0]),
    .pix_bank        (quarter_pix_bank[0]),
    .pix_frame_start (quarter_pix_frame_start[0]),
    .win_op          (quarter_win_op[0]),
    .win_target      (quarter_win_target[0]),
    .win_first       (quarter_win_first[0]),
    .win_last        (quarter_win_last[0]),
    .req_read        (req_read[0]),
    .req_bank        (req_bank[0]),
    .req_beat        (req_beat[0]),
    .req_emit        (req_emit[0]),
    .req_phase       (req_phase[0]),
    .req_mask        (req_mask[0]),
    .req_tag         (req_tag[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .rd_mask         (rd_mask[0]),
    .rd_tag          (rd_tag[0])
  );

  roi_quarter u_quarter1 (
    .clk             (clk),
    .rst_n           (quarter_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (),
    .pix_data        (quarter_pix_data[1]),
    .pix_row_start   (quarter_pix_row_start[1]),
    .pix_bank        (quarter_pix_bank[1]),
    .pix_frame_start (quarter_pix_frame_start[1]),
    .win_op          (quarter_win_op[1]),
    .win_target      (quarter_win_target[1]),
    .win_first       (quarter_win_first[1]),
    .win_last        (quarter_win_last[1]),
    .req_read        (req_read[1]),
    .req_bank        (req_bank[1]),
    .req_beat        (req_beat[1]),
    .req_emit        (req_emit[1]),
    .req_phase       (req_phase[1]),
    .req_mask        (req_mask[1]),
    .req_tag         (req_tag[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .rd_mask         (rd_mask[1]),
    .rd_tag          (rd_tag[1])
  );

  roi_quarter u_quarter2 (
    .clk             (clk),
    .rst_n           (quarter_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (),
    .pix_data        (quarter_pix_data[2]),
    .pix_row_start   (quarter_pix_row_start[2]),
    .pix_bank        (quarter_pix_bank[2]),
    .pix_frame_start (quarter_pix_frame_start[2]),
    .win_op          (quarter_win_op[2]),
    .win_target      (quarter_win_target[2]),
    .win_first       (quarter_win_first[2]),
    .win_last        (quarter_win_last[2]),
    .req_read        (req_read[2]),
    .req_bank        (req_bank[2]),
    .req_beat        (req_beat[2]),
    .req_emit        (req_emit[2]),
    .req_phase       (req_phase[2]),
    .req_mask        (req_mask[2]),
    .req_tag         (req_tag[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .rd_mask         (rd_mask[2]),
    .rd_tag          (rd_tag[2])
  );

  roi_quarter u_quarter3 (
    .clk             (clk),
    .rst_n           (quarter_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (),
    .pix_data        (quarter_pix_data[3]),
    .pix_row_start   (quarter_pix_row_start[3]),
    .pix_bank        (quarter_pix_bank[3]),
    .pix_frame_start (quarter_pix_frame_start[3]),
    .win_op          (quarter_win_op[3]),
    .win_target      (quarter_win_target[3]),
    .win_first       (quarter_win_first[3]),
    .win_last        (quarter_win_last[3]),
    .req_read        (req_read[3]),
    .req_bank        (req_bank[3]),
    .req_beat        (req_beat[3]),
    .req_emit        (req_emit[3]),
    .req_phase       (req_phase[3]),
    .req_mask        (req_mask[3]),
    .req_tag         (req_tag[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .rd_mask         (rd_mask[3]),
    .rd_tag          (rd_tag[3])
  );

  // ------------------------------------------------------------------------
  // reorder crossbar
  // ------------------------------------------------------------------------

  logic [511:0] land_data;

  reorder_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .capture_mask  (capture_mask),
    .capture_tag   (capture_tag),
    .land_data     (land_data)
  );

  // ------------------------------------------------------------------------
  // packetizers
  // ------------------------------------------------------------------------

  packetizer u_packetizer0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pin_rst_n         (rst_n),
    .test_mode         (test_mode),
    .land_valid_ahead  (land_valid_ahead[0]),
    .land_header_ahead (land_header_ahead[0]),
    .land_data         (land_data[127:0]),
    .header_push       (header_push[0]),
    .header_fields     (header_fields[70:0]),
    .pause             (pause[0]),
    .sent              (sent[0]),
    .out_data          (out_data[127:0]),
    .out_valid         (out_valid[0]),
    .out_last          (out_last[0]),
    .out_ready         (out_ready[0])
  );

  packetizer u_packetizer1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pin_rst_n         (rst_n),
    .test_mode         (test_mode),
    .land_valid_ahead  (land_valid_ahead[1]),
    .land_header_ahead (land_header_ahead[1]),
    .land_data         (land_data[255:128]),
    .header_push       (header_push[1]),
    .header_fields     (header_fields[141:71]),
    .pause             (pause[1]),
    .sent              (sent[1]),
    .out_data          (out_data[255:128]),
    .out_valid         (out_valid[1]),
    .out_last          (out_last[1]),
    .out_ready         (out_ready[1])
  );

  packetizer u_packetizer2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pin_rst_n         (rst_n),
    .test_mode         (test_mode),
    .land_valid_ahead  (land_valid_ahead[2]),
    .land_header_ahead (land_header_ahead[2]),
    .land_data         (land_data[383:256]),
    .header_push       (header_push[2]),
    .header_fields     (header_fields[212:142]),
    .pause             (pause[2]),
    .sent              (sent[2]),
    .out_data          (out_data[383:256]),
    .out_valid         (out_valid[2]),
    .out_last          (out_last[2]),
    .out_ready         (out_ready[2])
  );

  packetizer u_packetizer3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pin_rst_n         (rst_n),
    .test_mode         (test_mode),
    .land_valid_ahead  (land_valid_ahead[3]),
    .land_header_ahead (land_header_ahead[3]),
    .land_data         (land_data[511:384]),
    .header_push       (header_push[3]),
    .header_fields     (header_fields[283:213]),
    .pause             (pause[3]),
    .sent              (sent[3]),
    .out_data          (out_data[511:384]),
    .out_valid         (out_valid[3]),
    .out_last          (out_last[3]),
    .out_ready         (out_ready[3])
  );

endmodule
