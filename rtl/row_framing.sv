// ==========================================================================
// row_framing.sv : row acceptance, row ends, numbering and error counters
// ==========================================================================

module row_framing (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pix_frame_start,
  input  logic                            pix_row_start,
  input  logic                            pix_row_end,
  input  logic                            row_hold,
  output logic                            frame_start,
  output logic                            row_start,
  output logic                            accept,
  output logic                            drop,
  output logic                            complete,
  output logic [roi_pkg::ROW_BITS-1:0]    row_number,
  output logic [roi_pkg::ROW_BITS-1:0]    row_next,
  output logic [roi_pkg::FRAME_BITS-1:0]  frame_number,
  output logic [79:0]                     counters
);

  localparam int ROW_BITS = roi_pkg::ROW_BITS;

  logic        row_end;
  logic        hold_seen;
  logic        hold_before;
  logic        start_seen;
  logic        start_before;
  logic        in_row;
  logic        row_live;
  logic [7:0]  beat;
  logic        last_beat;
  logic        too_close;
  logic        hold_error;
  logic        gap_error;
  logic        stray;
  logic [15:0] errhold;
  logic [15:0] errgap;
  logic [15:0] errend;
  logic [15:0] errstray;

  // input registers, with row_hold and row starts delayed to line up with the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start  <= 1'b0;
      row_start    <= 1'b0;
      row_end      <= 1'b0;
      hold_seen    <= 1'b1;
      hold_before  <= 1'b1;
      start_seen   <= 1'b0;
      start_before <= 1'b0;
    end else begin
      frame_start  <= pix_frame_start;
      row_start    <= pix_row_start;
      row_end      <= pix_row_end;
      hold_seen    <= row_hold;
      hold_before  <= hold_seen;
      start_seen   <= row_start;
      start_before <= start_seen;
    end
  end

  // acceptance
  // A row start within two cycles of any other row start is also refused, because the
  // next-row list of its row number cannot be ready yet.
  assign too_close  = in_row | start_seen | start_before | frame_start;
  assign accept     = row_start & ~hold_before & ~too_close;
  assign hold_error = row_start & hold_before;
  assign gap_error  = row_start & ~hold_before & too_close;

  // row ends
  assign last_beat = beat == 8'd255;
  assign drop      = (accept & row_end) | (in_row & row_live & (row_end ^ last_beat));
  assign complete  = in_row & row_live & last_beat & row_end;
  assign stray     = row_end & ~in_row & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row   <= 1'b0;
      row_live <= 1'b0;
      beat     <= '0;
    end else if (accept) begin
      in_row   <= 1'b1;
      row_live <= ~row_end;
      beat     <= 8'd1;
    end else if (in_row) begin
      beat     <= beat + 1'b1;
      if (drop | complete) begin
        row_live <= 1'b0;
      end
      if (last_beat) begin
        in_row   <= 1'b0;
      end
    end
  end

  // row and frame numbers
  assign row_number = frame_start ? '0 : row_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_next     <= '0;
      frame_number <= '0;
    end else begin
      if (frame_start) begin
        row_next     <= ROW_BITS'(row_start);
        frame_number <= frame_number + 1'b1;
      end else if (row_start) begin
        row_next     <= row_next + 1'b1;
      end
    end
  end

  // error counters
  // A start that breaks the hold rule counts in errhold only, whatever else it breaks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errhold  <= '0;
      errgap   <= '0;
      errend   <= '0;
      errstray <= '0;
    end else begin
      errhold  <= errhold + 16'(hold_error);
      errgap   <= errgap + 16'(gap_error);
      errend   <= errend + 16'(drop);
      errstray <= errstray + 16'(stray);
    end
  end

  assign counters = {frame_number, errstray, errend, errgap, errhold};

endmodule
