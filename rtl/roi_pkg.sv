// ==========================================================================
// roi_pkg.sv : shared constants of Dongola-ROI
// ==========================================================================

package roi_pkg;

  // sizes
  localparam int QUARTERS      = 4;
  localparam int STREAMS       = 4;
  localparam int BANKS         = 8;
  localparam int EXTRACTORS    = 2;
  localparam int BEATS         = 256;
  localparam int LANES         = 8;
  localparam int PIXEL_BITS    = 16;
  localparam int BEAT_BITS     = LANES * PIXEL_BITS;

  // ROI table entry
  localparam int ROW_BITS      = 12;
  localparam int COL_BITS      = 13;
  localparam int WIDTH_BITS    = 11;
  localparam int ENTRY_BITS    = 1 + 2 + ROW_BITS + ROW_BITS + COL_BITS + WIDTH_BITS;

  // header fields: frame, row, roi, line, c0, width
  localparam int FRAME_BITS    = 16;
  localparam int ROI_BITS      = 6;
  localparam int HEADER_BITS   = FRAME_BITS + ROW_BITS + ROI_BITS + ROW_BITS + COL_BITS + 12;

  // pipeline
  localparam int HAUL_STAGES   = 2;
  localparam int LAND_LATENCY  = 12;
  localparam int STORE_DELAY   = 4;
  localparam int DONE_DELAY    = 10;
  localparam int SKID_DEPTH    = 16;
  localparam int BUFFER_DEPTH  = 256;
  localparam int STREAM_PLACES = SKID_DEPTH + BUFFER_DEPTH;

endpackage
