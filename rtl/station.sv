// ==========================================================================
// station.sv : partition launch and capture registers
// ==========================================================================

module station (
  input  logic         clk,
  input  logic         rst_n,

  // slice beat from the pins
  input  logic [127:0] slice_data,

  // row framing and window list, after the haul
  input  logic         store_start,
  input  logic [2:0]   store_bank,
  input  logic         frame_copy,
  input  logic [1:0]   window_op,
  input  logic         window_target,
  input  logic [7:0]   window_first,
  input  logic [7:0]   window_last,

  // read commands, after the haul
  input  logic [1:0]   command_read,
  input  logic [5:0]   command_bank,
  input  logic [15:0]  command_beat,
  input  logic [1:0]   command_emit,
  input  logic [5:0]   command_phase,
  input  logic [15:0]  command_mask,
  input  logic [3:0]   command_tag,

  // partition inputs
  output logic         quarter_rst_n,
  output logic [127:0] pix_data,
  output logic         pix_row_start,
  output logic [2:0]   pix_bank,
  output logic         pix_frame_start,
  output logic [1:0]   win_op,
  output logic         win_target,
  output logic [7:0]   win_first,
  output logic [7:0]   win_last,
  output logic [1:0]   req_read,
  output logic [5:0]   req_bank,
  output logic [15:0]  req_beat,
  output logic [1:0]   req_emit,
  output logic [5:0]   req_phase,
  output logic [15:0]  req_mask,
  output logic [3:0]   req_tag,

  // partition outputs
  input  logic [1:0]   rd_valid,
  input  logic [255:0] rd_data,
  input  logic [15:0]  rd_mask,
  input  logic [3:0]   rd_tag,

  // captured read data
  output logic [1:0]   capture_valid,
  output logic [255:0] capture_data,
  output logic [15:0]  capture_mask,
  output logic [3:0]   capture_tag
);

  // ------------------------------------------------------------------------
  // local and partition resets
  // ------------------------------------------------------------------------

  // The core reset is registered once for the station and once more for the
  // partition, which registers it again at its pin.
  logic reset_pipe_n;

  always_ff @(posedge clk) begin
    reset_pipe_n  <= rst_n;
    quarter_rst_n <= reset_pipe_n;
  end

  // ------------------------------------------------------------------------
  // pixel delay, pin to partition in four registers
  // ------------------------------------------------------------------------

  logic [127:0] slice_input;
  logic [127:0] slice_delay;
  logic [127:0] slice_align;

  always_ff @(posedge clk) begin
    slice_input <= slice_data;
    slice_delay <= slice_input;
    slice_align <= slice_delay;
    pix_data    <= slice_align;
  end

  // ------------------------------------------------------------------------
  // launch registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      pix_row_start   <= 1'b0;
      pix_frame_start <= 1'b0;
      win_op          <= 2'd0;
      req_read        <= 2'b00;
      req_emit        <= 2'b00;
    end else begin
      pix_row_start   <= store_start;
      pix_frame_start <= frame_copy;
      win_op          <= window_op;
      req_read        <= command_read;
      req_emit        <= command_emit;
    end
  end

  always_ff @(posedge clk) begin
    pix_bank   <= store_bank;
    win_target <= window_target;
    win_first  <= window_first;
    win_last   <= window_last;
    req_bank   <= command_bank;
    req_beat   <= command_beat;
    req_phase  <= command_phase;
    req_mask   <= command_mask;
    req_tag    <= command_tag;
  end

  // ------------------------------------------------------------------------
  // capture registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      capture_valid <= 2'b00;
    end else begin
      capture_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= rd_data;
    capture_mask <= rd_mask;
    capture_tag  <= rd_tag;
  end

endmodule
