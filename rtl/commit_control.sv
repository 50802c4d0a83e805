// ==========================================================================
// commit_control.sv : table commit steps and copy activation
// ==========================================================================

module commit_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        commit_req,
  output logic        commit_ack,
  input  logic        frame_start,
  input  logic [1:0]  copy_in_use,
  input  logic        sort_done,
  input  logic        row0_done,
  output logic        active_copy,
  output logic        row0_valid,
  output logic        hold_next,
  output logic [1:0]  copy_load,
  output logic        sort_start,
  output logic        row0_request,
  output logic        row0_copy
);

  typedef enum logic [3:0] {
    REBUILD,
    IDLE,
    WAIT,
    HOLD1,
    HOLD2,
    COPY,
    SORT,
    BUILD,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  state_t state_next;
  logic   pending_valid;
  logic   request_fell;
  logic   activate;
  logic   copy_now;

  // activation of a pending copy
  assign activate = frame_start & pending_valid;

  // the staged table enters the non-active copy
  // The copy waits out a frame start in the same cycle, because that start may still copy
  // the row 0 list or switch copies.
  assign copy_now   = (state == COPY) & ~frame_start;
  assign copy_load  = copy_now ? (active_copy ? 2'b01 : 2'b10) : 2'b00;
  assign sort_start = copy_now;

  // row 0 list of the new copy, or of the active copy after a discard or reset
  // The request is decoded from the next state into a register of its own: decoded
  // from the state, it missed setup at SS through the window builder's load enables.
  assign row0_copy = (state == BUILD) ? ~active_copy : active_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row0_request <= 1'b1;
    end else begin
      row0_request <= (state_next == BUILD) | (state_next == REBUILD);
    end
  end

  // next state
  // Holding starts two cycles before the copy, so that starts launched against a low row_hold
  // still find the row 0 list intact. A frame start that switches copies meanwhile restarts
  // the wait for a free non-active copy.
  always_comb begin
    state_next = state;
    case (state)
      REBUILD: begin
        if (row0_done) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (commit_req & ~commit_ack) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (~frame_start & ~copy_in_use[~active_copy]) begin
          state_next = HOLD1;
        end
      end
      HOLD1: begin
        if (activate) begin
          state_next = WAIT;
        end else begin
          state_next = HOLD2;
        end
      end
      HOLD2: begin
        if (activate) begin
          state_next = WAIT;
        end else begin
          state_next = COPY;
        end
      end
      COPY: begin
        if (activate) begin
          state_next = WAIT;
        end else if (~frame_start) begin
          state_next = SORT;
        end
      end
      SORT: begin
        if (sort_done) begin
          state_next = BUILD;
        end
      end
      BUILD: begin
        if (row0_done && (request_fell || !commit_req)) begin
          state_next = REBUILD;
        end else if (row0_done) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (~commit_req) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = REBUILD;
      end
    endcase
  end

  always_comb begin
    case (state_next)
      HOLD1, HOLD2, COPY, SORT, BUILD, REBUILD: hold_next = 1'b1;
      default:                                  hold_next = 1'b0;
    endcase
  end

  // state, handshake and copy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= REBUILD;
      commit_ack    <= 1'b0;
      request_fell  <= 1'b0;
      active_copy   <= 1'b0;
      pending_valid <= 1'b0;
      row0_valid    <= 1'b0;
    end else begin
      state <= state_next;

      if (state == IDLE) begin
        request_fell <= 1'b0;
      end else if (~commit_req) begin
        request_fell <= 1'b1;
      end

      if (activate) begin
        active_copy   <= ~active_copy;
        pending_valid <= 1'b0;
      end

      if (copy_now) begin
        pending_valid <= 1'b0;
        row0_valid    <= 1'b0;
      end

      // step 6: publish, or discard a copy whose request an APB reset cut
      if (state == BUILD && row0_done && !request_fell && commit_req) begin
        pending_valid <= 1'b1;
        row0_valid    <= 1'b1;
        commit_ack    <= 1'b1;
      end

      if (state == REBUILD && row0_done) begin
        row0_valid    <= 1'b1;
      end

      if (state == ACKNOWLEDGE && !commit_req) begin
        commit_ack    <= 1'b0;
      end
    end
  end

endmodule
