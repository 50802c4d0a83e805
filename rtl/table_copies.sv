// ==========================================================================
// table_copies.sv : two core ROI table copies and their read port
// ==========================================================================

module table_copies #(
  parameter int ROI_COUNT = 16
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_mode,
  input  logic [ROI_COUNT*roi_pkg::ENTRY_BITS-1:0]   stage_table,
  input  logic [1:0]                                 load,
  output logic [ROI_COUNT-1:0][roi_pkg::ROW_BITS:0]  keys0,
  output logic [ROI_COUNT-1:0][roi_pkg::ROW_BITS:0]  keys1,
  output logic [ROI_COUNT-1:0][1:0]                  streams0,
  output logic [ROI_COUNT-1:0][1:0]                  streams1,
  input  logic                                       read_copy,
  input  logic [$clog2(ROI_COUNT)-1:0]               read_index,
  output logic                                       read_enable,
  output logic [roi_pkg::ROW_BITS-1:0]               read_row_first,
  output logic [roi_pkg::ROW_BITS-1:0]               read_row_last,
  output logic [roi_pkg::COL_BITS-1:0]               read_col_first,
  output logic [roi_pkg::WIDTH_BITS-1:0]             read_width
);

  localparam int ENTRY_BITS    = roi_pkg::ENTRY_BITS;
  localparam int ROW_BITS      = roi_pkg::ROW_BITS;
  localparam int COL_BITS      = roi_pkg::COL_BITS;
  localparam int WIDTH_BITS    = roi_pkg::WIDTH_BITS;
  localparam int COL_FIRST_LSB = WIDTH_BITS;
  localparam int ROW_LAST_LSB  = COL_FIRST_LSB + COL_BITS;
  localparam int ROW_FIRST_LSB = ROW_LAST_LSB + ROW_BITS;
  localparam int STREAM_LSB    = ROW_FIRST_LSB + ROW_BITS;
  localparam int ENABLE_BIT    = STREAM_LSB + 2;

  localparam int READ_BITS     = STREAM_LSB + 1;
  localparam int INDEX_BITS    = $clog2(ROI_COUNT);

  localparam logic [ENTRY_BITS-1:0] ENABLE_ONLY = ENTRY_BITS'(1) << ENABLE_BIT;

  logic [ROI_COUNT*ENTRY_BITS-1:0]      table0;
  logic [ROI_COUNT*ENTRY_BITS-1:0]      table1;
  logic [ROI_COUNT*ENTRY_BITS-1:0]      load_value;
  logic [2*ROI_COUNT-1:0]               read_select;
  logic [READ_BITS-1:0]                 read_value;
  logic [READ_BITS-1:0]                 read_entry;
  logic                                 clock0;
  logic                                 clock1;

  // clock gates
  // A core reset opens both gates and clears every enable bit, so both copies are all disabled.
  clock_gate u_gate0 (
    .clk       (clk),
    .enable    (load[0] | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (clock0)
  );

  clock_gate u_gate1 (
    .clk       (clk),
    .enable    (load[1] | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (clock1)
  );

  // copies, loaded from the staged table in one cycle
  assign load_value = stage_table & ~({ROI_COUNT{ENABLE_ONLY}} & {(ROI_COUNT*ENTRY_BITS){~rst_n}});

  always_ff @(posedge clock0) begin
    table0 <= load_value;
  end

  always_ff @(posedge clock1) begin
    table1 <= load_value;
  end

  // sort keys and stream fields
  always_comb begin
    for (int i = 0; i < ROI_COUNT; i++) begin
      keys0[i]    = {~table0[ENTRY_BITS*i+ENABLE_BIT], table0[ENTRY_BITS*i+ROW_FIRST_LSB +: ROW_BITS]};
      keys1[i]    = {~table1[ENTRY_BITS*i+ENABLE_BIT], table1[ENTRY_BITS*i+ROW_FIRST_LSB +: ROW_BITS]};
      streams0[i] = table0[ENTRY_BITS*i+STREAM_LSB +: 2];
      streams1[i] = table1[ENTRY_BITS*i+STREAM_LSB +: 2];
    end
  end

  // read port, without the stream field
  // The index is decoded to one select line per entry of both copies, so the
  // port is a single AND-OR level rather than a six-level multiplexer tree.
  always_comb begin
    for (int i = 0; i < ROI_COUNT; i++) begin
      read_select[i]             = ~read_copy & (read_index == INDEX_BITS'(i));
      read_select[ROI_COUNT + i] = read_copy & (read_index == INDEX_BITS'(i));
    end
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < ROI_COUNT; i++) begin
      read_value = read_value
                 | ({table0[ENTRY_BITS*i+ENABLE_BIT], table0[ENTRY_BITS*i +: STREAM_LSB]} & {READ_BITS{read_select[i]}})
                 | ({table1[ENTRY_BITS*i+ENABLE_BIT], table1[ENTRY_BITS*i +: STREAM_LSB]} & {READ_BITS{read_select[ROI_COUNT + i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= read_value;
  end

  assign read_enable    = read_entry[STREAM_LSB];
  assign read_row_first = read_entry[ROW_FIRST_LSB +: ROW_BITS];
  assign read_row_last  = read_entry[ROW_LAST_LSB +: ROW_BITS];
  assign read_col_first = read_entry[COL_FIRST_LSB +: COL_BITS];
  assign read_width     = read_entry[0 +: WIDTH_BITS];

endmodule
