// ==========================================================================
// task_source.sv : line tasks per stream in row and ROI order
// ==========================================================================

module task_source #(
  parameter int ROI_COUNT = 16
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  test_mode,
  input  logic                                                  port_busy,
  input  logic [roi_pkg::BANKS-1:0][2:0]                        list_bank,
  input  logic [3:0]                                            list_tail,
  output logic [3:0][3:0]                                       stream_position,
  input  logic [roi_pkg::BANKS-1:0][ROI_COUNT-1:0]              bank_vector,
  input  logic [roi_pkg::BANKS-1:0]                             bank_copy,
  input  logic [roi_pkg::BANKS-1:0][roi_pkg::ROW_BITS-1:0]      bank_row,
  input  logic [roi_pkg::BANKS-1:0][roi_pkg::FRAME_BITS-1:0]    bank_frame,
  input  logic [ROI_COUNT-1:0][1:0]                             streams0,
  input  logic [ROI_COUNT-1:0][1:0]                             streams1,
  output logic                                                  fetch_copy,
  output logic [$clog2(ROI_COUNT)-1:0]                          fetch_index,
  input  logic [roi_pkg::ROW_BITS-1:0]                          read_row_first,
  input  logic [roi_pkg::COL_BITS-1:0]                          read_col_first,
  input  logic [roi_pkg::WIDTH_BITS-1:0]                        read_width,
  output logic                                                  task_issue,
  output logic [2:0]                                            task_issue_bank,
  output logic [3:0]                                            task_valid,
  input  logic [3:0]                                            task_ready,
  output logic [11:0]                                           task_bank,
  output logic [63:0]                                           task_frame,
  output logic [47:0]                                           task_row,
  output logic [23:0]                                           task_roi,
  output logic [47:0]                                           task_line,
  output logic [51:0]                                           task_c0,
  output logic [51:0]                                           task_c1
);

  localparam int INDEX_BITS = $clog2(ROI_COUNT);
  localparam int ROW_BITS   = roi_pkg::ROW_BITS;
  localparam int COL_BITS   = roi_pkg::COL_BITS;
  localparam int FRAME_BITS = roi_pkg::FRAME_BITS;

  typedef logic [INDEX_BITS-1:0] index_t;

  // per stream
  logic [3:0][3:0]                position;
  logic [3:0]                     loaded;
  logic [3:0]                     loading;
  logic [3:0]                     fetching;
  logic [3:0][ROI_COUNT-1:0]      remaining;
  logic [3:0][2:0]                row_bank;
  logic [3:0]                     row_copy;

  // grant
  logic [1:0]                     turn;
  logic [3:0]                     wants;
  logic                           grant;
  logic [1:0]                     granted;
  logic [3:0][2:0]                slot;
  logic [3:0]                     nonempty;
  logic [3:0]                     several;
  logic [3:0][ROI_COUNT-1:0]      lowest;
  logic [3:0][INDEX_BITS-1:0]     lowest_index;

  // row load
  logic                           load_valid;
  logic [1:0]                     load_stream;
  logic [2:0]                     load_bank;
  logic [ROI_COUNT-1:0]           load_mask;
  logic [ROI_COUNT-1:0]           load_value;

  // task fetch: grant, entry read, fields
  logic                           fetch_valid;
  logic [1:0]                     fetch_stream;
  logic [2:0]                     fetch_bank;
  logic                           entry_valid;
  logic [1:0]                     entry_stream;
  index_t                         entry_index;
  logic [2:0]                     entry_bank;
  logic [ROW_BITS-1:0]            entry_row;
  logic [FRAME_BITS-1:0]          entry_frame;
  logic [COL_BITS:0]              column_end;

  function automatic logic [ROI_COUNT-1:0] lowest_bit(input logic [ROI_COUNT-1:0] bits);
    logic [ROI_COUNT-1:0] below;
    below = bits;
    for (int step = 1; step < ROI_COUNT; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~(below << 1);
  endfunction

  function automatic index_t encode(input logic [ROI_COUNT-1:0] onehot);
    index_t index;
    index = '0;
    for (int i = 0; i < ROI_COUNT; i++) begin
      if (onehot[i]) begin
        index = index | index_t'(i);
      end
    end
    return index;
  endfunction

  assign stream_position = position;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot[s] = position[s][2:0];
  end

  // requests: a row load, or a task fetch while the output register will be free
  // nonempty is a register, so that the grant does not wait for a 32-input OR.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lowest[s]       = lowest_bit(remaining[s]);
      lowest_index[s] = encode(lowest[s]);
      several[s]      = |(remaining[s] & ~lowest[s]);
      wants[s]        = (~loaded[s] & ~loading[s] & (position[s] != list_tail))
                      | (loaded[s] & nonempty[s] & ~fetching[s] & (~task_valid[s] | task_ready[s]) & ~port_busy);
    end
  end

  // rotating grant
  always_comb begin
    grant   = 1'b0;
    granted = '0;
    for (int k = 3; k >= 0; k--) begin
      if (wants[2'(turn + 2'(k))]) begin
        grant   = 1'b1;
        granted = 2'(turn + 2'(k));
      end
    end
  end

  // The bank's task count rises one cycle after the grant, still ahead of any pass of its row.
  assign task_issue      = fetch_valid;
  assign task_issue_bank = fetch_bank;

  // stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn      <= '0;
      position  <= '0;
      loaded    <= '0;
      loading   <= '0;
      fetching  <= '0;
      remaining <= '0;
      nonempty  <= '0;
    end else begin
      turn <= turn + 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (grant && granted == 2'(s)) begin
          if (loaded[s]) begin
            remaining[s] <= remaining[s] & ~lowest[s];
            nonempty[s]  <= several[s];
            fetching[s]  <= 1'b1;
          end else begin
            loading[s]   <= 1'b1;
          end
        end

        if (load_valid && load_stream == 2'(s)) begin
          remaining[s] <= load_value;
          nonempty[s]  <= |load_value;
          loaded[s]    <= 1'b1;
          loading[s]   <= 1'b0;
        end

        if (loaded[s] && !nonempty[s]) begin
          position[s]  <= position[s] + 1'b1;
          loaded[s]    <= 1'b0;
        end

        if (entry_valid && entry_stream == 2'(s)) begin
          fetching[s]  <= 1'b0;
        end
      end
    end
  end

  // row load
  always_comb begin
    for (int i = 0; i < ROI_COUNT; i++) begin
      if (bank_copy[load_bank]) begin
        load_mask[i] = streams1[i] == load_stream;
      end else begin
        load_mask[i] = streams0[i] == load_stream;
      end
    end
  end

  assign load_value = bank_vector[load_bank] & load_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= grant & ~loaded[granted];
    end
  end

  always_ff @(posedge clk) begin
    load_stream <= granted;
    load_bank   <= list_bank[slot[granted]];
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      row_bank[load_stream] <= load_bank;
      row_copy[load_stream] <= bank_copy[load_bank];
    end
  end

  // task fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      fetch_valid <= grant & loaded[granted];
      entry_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_stream <= granted;
    fetch_index  <= lowest_index[granted];
    fetch_bank   <= row_bank[granted];
    fetch_copy   <= row_copy[granted];
    entry_stream <= fetch_stream;
    entry_index  <= fetch_index;
    entry_bank   <= fetch_bank;
    entry_row    <= bank_row[fetch_bank];
    entry_frame  <= bank_frame[fetch_bank];
  end

  // task fields
  assign column_end = {1'b0, read_col_first} + (COL_BITS + 1)'(read_width);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (entry_valid && entry_stream == 2'(s)) begin
          task_valid[s] <= 1'b1;
        end else if (task_ready[s]) begin
          task_valid[s] <= 1'b0;
        end
      end
    end
  end

  // task registers, one clock gate per stream
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic                       task_clock;
    logic [2:0]                 bank;
    logic [FRAME_BITS-1:0]      frame;
    logic [ROW_BITS-1:0]        row;
    logic [5:0]                 roi;
    logic [ROW_BITS-1:0]        line;
    logic [COL_BITS-1:0]        c0;
    logic [COL_BITS-1:0]        c1;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_valid && entry_stream == 2'(s)),
      .test_mode (test_mode),
      .gated_clk (task_clock)
    );

    always_ff @(posedge task_clock) begin
      bank  <= entry_bank;
      frame <= entry_frame;
      row   <= entry_row;
      roi   <= 6'(entry_index);
      line  <= entry_row - read_row_first;
      c0    <= read_col_first;
      c1    <= column_end[COL_BITS] ? '1 : column_end[COL_BITS-1:0];
    end

    assign task_bank[3*s +: 3]    = bank;
    assign task_frame[16*s +: 16] = frame;
    assign task_row[12*s +: 12]   = row;
    assign task_roi[6*s +: 6]     = roi;
    assign task_line[12*s +: 12]  = line;
    assign task_c0[13*s +: 13]    = c0;
    assign task_c1[13*s +: 13]    = c1;
  end

endmodule
