// ==========================================================================
// roi_extractor.sv : funnel-shift read stream of one partition
// ==========================================================================

module roi_extractor
  import roi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 command_emit,
  input  logic [2:0]           command_phase,
  input  logic [LANES-1:0]     command_mask,
  input  logic [1:0]           command_tag,
  input  logic                 read_valid,
  input  logic [BEAT_BITS-1:0] read_data,
  output logic                 rd_valid,
  output logic [BEAT_BITS-1:0] rd_data,
  output logic [LANES-1:0]     rd_mask,
  output logic [1:0]           rd_tag
);

  // cycles from the port register to the current beat
  localparam int ALIGN = 3;

  // lanes kept after the coarse shift by zero or four lanes
  localparam int COARSE_LANES = LANES + 3;

  // --------------------------------------------------------------------------
  // Command delay to the current beat
  // --------------------------------------------------------------------------

  logic [ALIGN-1:0]            emit_delay;
  logic [ALIGN-1:0][2:0]       phase_delay;
  logic [ALIGN-1:0][LANES-1:0] mask_delay;
  logic [ALIGN-1:0][1:0]       tag_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_delay <= '0;
    end else begin
      emit_delay <= {emit_delay[ALIGN-2:0], command_emit};
    end
  end

  always_ff @(posedge clk) begin
    phase_delay <= {phase_delay[ALIGN-2:0], command_phase};
    mask_delay  <= {mask_delay[ALIGN-2:0], command_mask};
    tag_delay   <= {tag_delay[ALIGN-2:0], command_tag};
  end

  // --------------------------------------------------------------------------
  // Held beat
  // --------------------------------------------------------------------------

  // The held beat takes the current beat after the coarse shift has used
  // it, so an emit always sees the beat read before its own command.
  logic                 held_clock;
  logic [BEAT_BITS-1:0] held_beat;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_beat <= read_data;
  end

  // --------------------------------------------------------------------------
  // Funnel shift, coarse half
  // --------------------------------------------------------------------------

  // window lanes 0-7 from the held beat, 8-15 from the current beat
  logic [2*LANES-1:0][PIXEL_BITS-1:0]      window;
  logic [COARSE_LANES-1:0][PIXEL_BITS-1:0] coarse_next;
  logic [COARSE_LANES-1:0][PIXEL_BITS-1:0] coarse;
  logic                                    coarse_clock;
  logic                                    fine_emit;
  logic [1:0]                              fine_phase;
  logic [LANES-1:0]                        fine_mask;
  logic [1:0]                              fine_tag;

  assign window = {read_data, held_beat};

  always_comb begin
    for (int lane = 0; lane < COARSE_LANES; lane++) begin
      coarse_next[lane] = phase_delay[ALIGN-1][2] ? window[lane+4] : window[lane];
    end
  end

  clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (emit_delay[ALIGN-1]),
    .test_mode (test_mode),
    .gated_clk (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse <= coarse_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_emit <= 1'b0;
    end else begin
      fine_emit <= emit_delay[ALIGN-1];
    end
  end

  always_ff @(posedge clk) begin
    fine_phase <= phase_delay[ALIGN-1][1:0];
    fine_mask  <= mask_delay[ALIGN-1];
    fine_tag   <= tag_delay[ALIGN-1];
  end

  // --------------------------------------------------------------------------
  // Funnel shift, fine half, lane mask and output registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 lane_keep;
  logic [LANES-1:0][PIXEL_BITS-1:0] data_next;

  assign lane_keep = {LANES{fine_emit}} & fine_mask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      data_next[lane] = {PIXEL_BITS{lane_keep[lane]}} & coarse[lane+int'(fine_phase)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_mask  <= '0;
      rd_tag   <= '0;
    end else begin
      rd_valid <= fine_emit;
      rd_mask  <= lane_keep;
      rd_tag   <= {2{fine_emit}} & fine_tag;
    end
  end

  // Output data has no reset. It is zero from the second cycle of a reset,
  // because the lane mask is.
  always_ff @(posedge clk) begin
    rd_data <= data_next;
  end

endmodule
