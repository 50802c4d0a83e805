// ==========================================================================
// window_builder.sv : next-row and row 0 window lists
// ==========================================================================

module window_builder #(
  parameter int ROI_COUNT = 16
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         row_start,
  input  logic                                         frame_start,
  input  logic                                         active_copy,
  input  logic [roi_pkg::ROW_BITS-1:0]                 row_next,
  input  logic                                         row0_request,
  input  logic                                         row0_copy,
  input  logic                                         row0_valid,
  input  logic [ROI_COUNT-1:0][$clog2(ROI_COUNT)-1:0]  order0,
  input  logic [ROI_COUNT-1:0][$clog2(ROI_COUNT)-1:0]  order1,
  output logic                                         read_request,
  output logic                                         read_copy,
  output logic [$clog2(ROI_COUNT)-1:0]                 read_index,
  input  logic                                         read_enable,
  input  logic [roi_pkg::ROW_BITS-1:0]                 read_row_first,
  input  logic [roi_pkg::ROW_BITS-1:0]                 read_row_last,
  input  logic [roi_pkg::COL_BITS-1:0]                 read_col_first,
  input  logic [roi_pkg::WIDTH_BITS-1:0]               read_width,
  output logic                                         walking,
  output logic                                         row0_done,
  output logic                                         next_valid_next,
  output logic [ROI_COUNT-1:0]                         next_vector,
  output logic [7:0]                                   win_op,
  output logic                                         win_target,
  output logic [31:0]                                  win_first,
  output logic [31:0]                                  win_last
);

  localparam int INDEX_BITS = $clog2(ROI_COUNT);
  localparam int ROW_BITS   = roi_pkg::ROW_BITS;
  localparam int COL_BITS   = roi_pkg::COL_BITS;

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_SET   = 2'd2;

  typedef logic [INDEX_BITS-1:0] index_t;

  // job
  logic                  job_active;
  logic                  job_row0;
  logic                  job_copy;
  logic [ROW_BITS-1:0]   job_row;
  index_t                walk_position;

  // order lookup
  logic                  stage1_valid;
  logic                  stage1_last;
  index_t                stage1_index;

  // entry read
  logic                  stage2_valid;
  logic                  stage2_last;
  index_t                stage2_index;

  // row test and beat span
  logic                  stage3_valid;
  logic                  stage3_last;
  logic                  stage3_stop;
  logic                  stage3_active;
  index_t                stage3_index;
  logic [9:0]            stage3_first_beat;
  logic [9:0]            stage3_last_beat;

  logic                  next_valid;
  logic [ROI_COUNT-1:0]  row0_vector;
  logic                  start;
  logic                  abort;
  logic                  finish;
  logic                  flush;
  logic                  emit;
  logic                  started;
  logic [COL_BITS:0]     column_end;

  // job control
  // A next-row job is aborted by any row or frame start, because its row number or table changed.
  assign abort     = job_active & ~job_row0 & (row_start | frame_start);
  assign finish    = stage3_valid & (stage3_stop | stage3_last);
  assign flush     = abort | finish;
  assign start     = ~job_active & ~row_start & ~frame_start & (row0_request | ~next_valid);
  assign emit      = stage3_valid & stage3_active & ~abort;
  assign row0_done = finish & job_row0;

  always_comb begin
    if (row_start) begin
      next_valid_next = 1'b0;
    end else if (frame_start) begin
      next_valid_next = row0_valid;
    end else if (finish & ~job_row0) begin
      next_valid_next = 1'b1;
    end else begin
      next_valid_next = next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
    end
  end

  // walk the start-row order
  // The walk runs ahead of the stop test by three entries, and the surplus is flushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active    <= 1'b0;
      job_row0      <= 1'b0;
      job_copy      <= 1'b0;
      job_row       <= '0;
      walking       <= 1'b0;
      walk_position <= '0;
    end else if (start) begin
      job_active    <= 1'b1;
      job_row0      <= row0_request;
      job_copy      <= row0_request ? row0_copy : active_copy;
      job_row       <= row0_request ? '0 : row_next;
      walking       <= 1'b1;
      walk_position <= '0;
    end else if (flush) begin
      job_active    <= 1'b0;
      walking       <= 1'b0;
    end else if (walking) begin
      if (walk_position == index_t'(ROI_COUNT - 1)) begin
        walking       <= 1'b0;
      end else begin
        walk_position <= walk_position + 1'b1;
      end
    end
  end

  // pipeline valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= walking & ~flush;
      stage2_valid <= stage1_valid & ~flush;
      stage3_valid <= stage2_valid & ~flush;
    end
  end

  // order lookup, then entry read through the shared port
  always_ff @(posedge clk) begin
    stage1_index <= job_copy ? order1[walk_position] : order0[walk_position];
    stage1_last  <= walk_position == index_t'(ROI_COUNT - 1);
    stage2_index <= stage1_index;
    stage2_last  <= stage1_last;
  end

  assign read_request = stage1_valid;
  assign read_copy    = job_copy;
  assign read_index   = stage1_index;

  // row test and beat span
  assign started    = read_row_first <= job_row;
  assign column_end = {1'b0, read_col_first} + (COL_BITS + 1)'(read_width);

  always_ff @(posedge clk) begin
    stage3_index      <= stage2_index;
    stage3_last       <= stage2_last;
    stage3_stop       <= ~read_enable | ~started;
    stage3_active     <= read_enable & started & (read_row_last >= job_row);
    stage3_first_beat <= read_col_first[COL_BITS-1:3];
    stage3_last_beat  <= column_end[COL_BITS] ? '1 : column_end[COL_BITS-1:3];
  end

  // active-ROI vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_vector <= '0;
      row0_vector <= '0;
    end else begin
      if (start & ~row0_request) begin
        next_vector <= '0;
      end else if (frame_start & ~row_start & row0_valid) begin
        next_vector <= row0_vector;
      end else if (emit & ~job_row0) begin
        next_vector[stage3_index] <= 1'b1;
      end

      if (start & row0_request) begin
        row0_vector <= '0;
      end else if (emit & job_row0) begin
        row0_vector[stage3_index] <= 1'b1;
      end
    end
  end

  // window operations, one range per partition that the span covers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_op     <= '0;
      win_target <= 1'b0;
      win_first  <= '0;
      win_last   <= '0;
    end else if (start) begin
      win_op     <= {4{OP_CLEAR}};
      win_target <= row0_request;
    end else if (emit) begin
      for (int q = 0; q < 4; q++) begin
        if (stage3_first_beat[9:8] <= 2'(q) && stage3_last_beat[9:8] >= 2'(q)) begin
          win_op[2*q +: 2]    <= OP_SET;
          win_first[8*q +: 8] <= (stage3_first_beat[9:8] == 2'(q)) ? stage3_first_beat[7:0] : 8'd0;
          win_last[8*q +: 8]  <= (stage3_last_beat[9:8] == 2'(q)) ? stage3_last_beat[7:0] : 8'd255;
        end else begin
          win_op[2*q +: 2]    <= OP_NONE;
        end
      end
    end else begin
      win_op     <= '0;
    end
  end

endmodule
