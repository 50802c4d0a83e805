// ==========================================================================
// reorder_crossbar.sv : read-data hauls, beat merge, steering to streams
// ==========================================================================

module reorder_crossbar (
  input  logic          clk,
  input  logic          rst_n,

  // captured read data, extractor x = 2q + e
  input  logic [7:0]    capture_valid,
  input  logic [1023:0] capture_data,
  input  logic [63:0]   capture_mask,
  input  logic [15:0]   capture_tag,

  // merged beat per stream
  output logic [511:0]  land_data
);

  import roi_pkg::*;

  localparam int SOURCES = QUARTERS * EXTRACTORS;

  // ------------------------------------------------------------------------
  // local reset
  // ------------------------------------------------------------------------

  // Each unit registers the core reset once, so no reset net spans the die.
  logic reset_pipe_n;

  always_ff @(posedge clk) begin
    reset_pipe_n <= rst_n;
  end

  // extractor x in bits 128x, 8x and 2x
  logic [SOURCES-1:0]           haul_valid;
  logic [SOURCES*BEAT_BITS-1:0] haul_data;
  logic [SOURCES*LANES-1:0]     haul_mask;
  logic [SOURCES*2-1:0]         haul_tag;

  // ------------------------------------------------------------------------
  // return hauls, two stages per partition
  // ------------------------------------------------------------------------

  for (genvar q = 0; q < QUARTERS; q++) begin : g_haul
    haul_pipe #(
      .WIDTH  (2),
      .STAGES (HAUL_STAGES),
      .RESET  (1'b1)
    ) u_valid (
      .clk   (clk),
      .rst_n (reset_pipe_n),
      .d     (capture_valid[2*q +: 2]),
      .q     (haul_valid[2*q +: 2])
    );

    haul_pipe #(
      .WIDTH  (2 * (BEAT_BITS + LANES + 2)),
      .STAGES (HAUL_STAGES),
      .RESET  (1'b0)
    ) u_beat (
      .clk   (clk),
      .rst_n (reset_pipe_n),
      .d     ({capture_data[256*q +: 256], capture_mask[16*q +: 16], capture_tag[4*q +: 4]}),
      .q     ({haul_data[256*q +: 256], haul_mask[16*q +: 16], haul_tag[4*q +: 4]})
    );
  end

  // ------------------------------------------------------------------------
  // lane keep and merge
  // ------------------------------------------------------------------------

  logic [STREAMS*BEAT_BITS-1:0] merge;

  always_comb begin
    merge = '0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int x = 0; x < SOURCES; x++) begin
        for (int l = 0; l < LANES; l++) begin
          if (haul_valid[x] && haul_tag[2*x +: 2] == 2'(s) && haul_mask[LANES*x + l]) begin
            merge[BEAT_BITS*s + PIXEL_BITS*l +: PIXEL_BITS] = merge[BEAT_BITS*s + PIXEL_BITS*l +: PIXEL_BITS]
                                                              | haul_data[BEAT_BITS*x + PIXEL_BITS*l +: PIXEL_BITS];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    land_data <= merge;
  end

endmodule
