// ==========================================================================
// roi_quarter.sv : column-quarter partition of Dongola-ROI
// ==========================================================================

module roi_quarter
  import roi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] pix_data,
  input  logic         pix_row_start,
  input  logic [2:0]   pix_bank,
  input  logic         pix_frame_start,
  input  logic [1:0]   win_op,
  input  logic         win_target,
  input  logic [7:0]   win_first,
  input  logic [7:0]   win_last,
  input  logic [1:0]   req_read,
  input  logic [5:0]   req_bank,
  input  logic [15:0]  req_beat,
  input  logic [1:0]   req_emit,
  input  logic [5:0]   req_phase,
  input  logic [15:0]  req_mask,
  input  logic [3:0]   req_tag,
  output logic [1:0]   rd_valid,
  output logic [255:0] rd_data,
  output logic [15:0]  rd_mask,
  output logic [3:0]   rd_tag
);

  // Scan chains are stitched after synthesis, scan_in and scan_en are
  // connected then.
  assign scan_out = 4'b0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  logic         pix_row_start_q;
  logic         pix_frame_start_q;
  logic [1:0]   win_op_q;
  logic [1:0]   req_read_q;
  logic [1:0]   req_emit_q;
  logic [127:0] pix_data_q;
  logic [2:0]   pix_bank_q;
  logic         win_target_q;
  logic [7:0]   win_first_q;
  logic [7:0]   win_last_q;
  logic [5:0]   req_bank_q;
  logic [15:0]  req_beat_q;
  logic [5:0]   req_phase_q;
  logic [15:0]  req_mask_q;
  logic [3:0]   req_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pix_row_start_q   <= 1'b0;
      pix_frame_start_q <= 1'b0;
      win_op_q          <= 2'd0;
      req_read_q        <= 2'b0;
      req_emit_q        <= 2'b0;
    end else begin
      pix_row_start_q   <= pix_row_start;
      pix_frame_start_q <= pix_frame_start;
      win_op_q          <= win_op;
      req_read_q        <= req_read;
      req_emit_q        <= req_emit;
    end
  end

  always_ff @(posedge clk) begin
    pix_data_q   <= pix_data;
    pix_bank_q   <= pix_bank;
    win_target_q <= win_target;
    win_first_q  <= win_first;
    win_last_q   <= win_last;
    req_bank_q   <= req_bank;
    req_beat_q   <= req_beat;
    req_phase_q  <= req_phase;
    req_mask_q   <= req_mask;
    req_tag_q    <= req_tag;
  end

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  logic       write_valid;
  logic [2:0] write_bank;
  logic [7:0] write_address;

  row_writer u_row_writer (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .frame_start   (pix_frame_start_q),
    .row_start     (pix_row_start_q),
    .row_bank      (pix_bank_q),
    .window_op     (win_op_q),
    .window_target (win_target_q),
    .window_first  (win_first_q),
    .window_last   (win_last_q),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [EXTRACTORS-1:0]                read_valid;
  logic [EXTRACTORS-1:0][BEAT_BITS-1:0] read_data;

  bank_array u_bank_array (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (pix_data_q),
    .read_enable   (req_read_q),
    .read_bank     (req_bank_q),
    .read_address  (req_beat_q),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Extractors
  // --------------------------------------------------------------------------

  roi_extractor u_extractor0 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .command_emit  (req_emit_q[0]),
    .command_phase (req_phase_q[2:0]),
    .command_mask  (req_mask_q[7:0]),
    .command_tag   (req_tag_q[1:0]),
    .read_valid    (read_valid[0]),
    .read_data     (read_data[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[127:0]),
    .rd_mask       (rd_mask[7:0]),
    .rd_tag        (rd_tag[1:0])
  );

  roi_extractor u_extractor1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .command_emit  (req_emit_q[1]),
    .command_phase (req_phase_q[5:3]),
    .command_mask  (req_mask_q[15:8]),
    .command_tag   (req_tag_q[3:2]),
    .read_valid    (read_valid[1]),
    .read_data     (read_data[1]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[255:128]),
    .rd_mask       (rd_mask[15:8]),
    .rd_tag        (rd_tag[3:2])
  );

endmodule
