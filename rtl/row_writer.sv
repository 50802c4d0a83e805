// ==========================================================================
// row_writer.sv : beat masks and bank write of one partition
// ==========================================================================

module row_writer
  import roi_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       frame_start,
  input  logic       row_start,
  input  logic [2:0] row_bank,
  input  logic [1:0] window_op,
  input  logic       window_target,
  input  logic [7:0] window_first,
  input  logic [7:0] window_last,
  output logic       write_valid,
  output logic [2:0] write_bank,
  output logic [7:0] write_address
);

  localparam logic [1:0] OP_CLEAR     = 2'd1;
  localparam logic [1:0] OP_SET       = 2'd2;
  localparam logic       TARGET_NEXT  = 1'b0;
  localparam logic       TARGET_FIRST = 1'b1;

  // --------------------------------------------------------------------------
  // Range decode
  // --------------------------------------------------------------------------

  // Every beat compares its number with the range nibble by nibble, from
  // 16-bit decodes of the four nibbles, to keep the decode shallow.
  logic [15:0]      above_first_high;
  logic [15:0]      at_first_high;
  logic [15:0]      from_first_low;
  logic [15:0]      below_last_high;
  logic [15:0]      at_last_high;
  logic [15:0]      to_last_low;
  logic [BEATS-1:0] range_decoded;
  logic             range_load;
  logic             range_clock;
  logic [BEATS-1:0] update_range;

  always_comb begin
    for (int nibble = 0; nibble < 16; nibble++) begin
      above_first_high[nibble] = 4'(nibble) > window_first[7:4];
      at_first_high[nibble]    = 4'(nibble) == window_first[7:4];
      from_first_low[nibble]   = 4'(nibble) >= window_first[3:0];
      below_last_high[nibble]  = 4'(nibble) < window_last[7:4];
      at_last_high[nibble]     = 4'(nibble) == window_last[7:4];
      to_last_low[nibble]      = 4'(nibble) <= window_last[3:0];
    end
  end

  always_comb begin
    for (int beat = 0; beat < BEATS; beat++) begin
      range_decoded[beat] = (above_first_high[beat/16] || (at_first_high[beat/16] && from_first_low[beat%16]))
                         && (below_last_high[beat/16] || (at_last_high[beat/16] && to_last_low[beat%16]));
    end
  end

  assign range_load = window_op == OP_SET;

  clock_gate u_range_gate (
    .clk       (clk),
    .enable    (range_load),
    .test_mode (test_mode),
    .gated_clk (range_clock)
  );

  always_ff @(posedge range_clock) begin
    update_range <= range_decoded;
  end

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------

  // The frame start is delayed to the stage of the mask update, so that a
  // window operation and a frame start take effect in the order of their
  // arrival at the pins.
  logic update_clear;
  logic update_set;
  logic update_target;
  logic frame_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_clear <= 1'b0;
      update_set   <= 1'b0;
      frame_copy   <= 1'b0;
    end else begin
      update_clear <= window_op == OP_CLEAR;
      update_set   <= window_op == OP_SET;
      frame_copy   <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    update_target <= window_target;
  end

  // --------------------------------------------------------------------------
  // Next-row and row 0 masks
  // --------------------------------------------------------------------------

  logic             first_update;
  logic             next_update;
  logic [BEATS-1:0] first_row_mask;
  logic [BEATS-1:0] first_row_mask_d;
  logic [BEATS-1:0] next_row_mask;
  logic [BEATS-1:0] next_row_mask_d;
  logic             first_row_load;
  logic             next_row_load;
  logic             first_row_clock;
  logic             next_row_clock;

  assign first_update = (update_clear || update_set) && update_target == TARGET_FIRST;
  assign next_update  = (update_clear || update_set) && update_target == TARGET_NEXT;

  always_comb begin
    first_row_mask_d = first_row_mask;
    if (first_update) begin
      first_row_mask_d = update_clear ? '0 : first_row_mask | update_range;
    end

    next_row_mask_d = next_row_mask;
    if (next_update) begin
      next_row_mask_d = update_clear ? '0 : next_row_mask | update_range;
    end
    if (frame_copy) begin
      next_row_mask_d = first_row_mask_d;
    end
  end

  assign first_row_load = !rst_n || first_update;
  assign next_row_load  = !rst_n || next_update || frame_copy;

  clock_gate u_first_row_gate (
    .clk       (clk),
    .enable    (first_row_load),
    .test_mode (test_mode),
    .gated_clk (first_row_clock)
  );

  clock_gate u_next_row_gate (
    .clk       (clk),
    .enable    (next_row_load),
    .test_mode (test_mode),
    .gated_clk (next_row_clock)
  );

  always_ff @(posedge first_row_clock) begin
    if (!rst_n) begin
      first_row_mask <= '0;
    end else begin
      first_row_mask <= first_row_mask_d;
    end
  end

  always_ff @(posedge next_row_clock) begin
    if (!rst_n) begin
      next_row_mask <= '0;
    end else begin
      next_row_mask <= next_row_mask_d;
    end
  end

  // --------------------------------------------------------------------------
  // Current mask and beat counter
  // --------------------------------------------------------------------------

  // The current mask is loaded from the next-row mask, including the update
  // of the same cycle, and shifts once per beat. From beat 1 on, bit 0
  // belongs to the beat in the port register.
  logic [BEATS-1:0] current_mask;
  logic [7:0]       beat_count;
  logic             row_active;
  logic             current_load;
  logic             current_clock;
  logic [2:0]       row_bank_held;

  assign row_active   = beat_count != 8'd0;
  assign current_load = !rst_n || row_start || row_active;

  clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load),
    .test_mode (test_mode),
    .gated_clk (current_clock)
  );

  always_ff @(posedge current_clock) begin
    if (!rst_n) begin
      current_mask <= '0;
    end else if (row_start) begin
      current_mask <= next_row_mask_d >> 1;
    end else begin
      current_mask <= current_mask >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else if (row_start) begin
      beat_count <= 8'd1;
    end else if (row_active) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_bank_held <= row_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Bank write
  // --------------------------------------------------------------------------

  assign write_valid   = row_start ? next_row_mask_d[0] : row_active && current_mask[0];
  assign write_bank    = row_start ? row_bank : row_bank_held;
  assign write_address = row_start ? 8'd0 : beat_count;

endmodule
