// ==========================================================================
// bank_tracker.sv : row bank states, records and stored-row order
// ==========================================================================

module bank_tracker #(
  parameter int ROI_COUNT = 16
) (
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    test_mode,
  input  logic                                                    claim,
  input  logic [roi_pkg::ROW_BITS-1:0]                            claim_row,
  input  logic [roi_pkg::FRAME_BITS-1:0]                          claim_frame,
  input  logic                                                    claim_copy,
  input  logic [ROI_COUNT-1:0]                                    claim_vector,
  output logic [2:0]                                              free_bank,
  output logic [roi_pkg::BANKS-1:0]                               bank_free,
  input  logic                                                    drop,
  input  logic                                                    complete,
  input  logic                                                    task_issue,
  input  logic [2:0]                                              task_issue_bank,
  input  logic [3:0]                                              done_valid,
  input  logic [11:0]                                             done_bank,
  input  logic [3:0][3:0]                                         stream_position,
  output logic [roi_pkg::BANKS-1:0][2:0]                          list_bank,
  output logic [3:0]                                              list_tail,
  output logic [roi_pkg::BANKS-1:0][roi_pkg::ROW_BITS-1:0]        bank_row,
  output logic [roi_pkg::BANKS-1:0][roi_pkg::FRAME_BITS-1:0]      bank_frame,
  output logic [roi_pkg::BANKS-1:0]                               bank_copy,
  output logic [roi_pkg::BANKS-1:0][ROI_COUNT-1:0]                bank_vector,
  output logic [1:0]                                              copy_in_use
);

  localparam int BANKS       = roi_pkg::BANKS;
  localparam int COUNT_BITS  = $clog2(ROI_COUNT + 1);
  localparam int STORE_STAGES = roi_pkg::STORE_DELAY - 1;

  typedef enum logic [1:0] {
    FREE,
    WRITING,
    LISTED,
    DRAINING
  } bank_state_t;

  bank_state_t [BANKS-1:0]                  state;
  logic [BANKS-1:0][COUNT_BITS-1:0]         task_count;
  logic [BANKS-1:0][COUNT_BITS-1:0]         count_next;
  logic [BANKS-1:0][2:0]                    reports;
  logic [2:0]                               row_bank;
  logic                                     row_has_bank;
  logic [STORE_STAGES-1:0]                  store_valid;
  logic [STORE_STAGES-1:0][2:0]             store_bank;
  logic [3:0]                               list_head;
  logic [3:0]                               done_seen;
  logic [3:0][2:0]                          done_seen_bank;
  logic                                     pop;
  logic [2:0]                               pop_bank;
  logic                                     release_drop;
  logic                                     push;

  // lowest free bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = state[b] == FREE;
    end
    free_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_free[b]) begin
        free_bank = 3'(b);
      end
    end
  end

  // copies still referenced by a row being written or stored
  always_comb begin
    copy_in_use = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (state[b] != FREE) begin
        copy_in_use[bank_copy[b]] = 1'b1;
      end
    end
  end

  // bank of the row in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_bank     <= '0;
      row_has_bank <= 1'b0;
    end else if (claim) begin
      row_bank     <= free_bank;
      row_has_bank <= 1'b1;
    end else if (drop | complete) begin
      row_has_bank <= 1'b0;
    end
  end

  assign release_drop = drop & row_has_bank;

  // stored after STORE_DELAY cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= {store_valid[STORE_STAGES-2:0], complete & row_has_bank};
    end
  end

  always_ff @(posedge clk) begin
    store_bank <= {store_bank[STORE_STAGES-2:0], row_bank};
  end

  assign push = store_valid[STORE_STAGES-1];

  // stored-row order list
  // The head leaves once every stream pointer has moved past it.
  always_comb begin
    pop = list_head != list_tail;
    for (int s = 0; s < 4; s++) begin
      if (stream_position[s] == list_head) begin
        pop = 1'b0;
      end
    end
  end

  assign pop_bank = list_bank[list_head[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head <= '0;
      list_tail <= '0;
    end else begin
      if (push) begin
        list_tail <= list_tail + 1'b1;
      end
      if (pop) begin
        list_head <= list_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      list_bank[list_tail[2:0]] <= store_bank[STORE_STAGES-1];
    end
  end

  // done reports, registered at the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      done_seen_bank[s] <= done_bank[3*s +: 3];
    end
  end

  // task counts, up by a task issued to a stream and down by its done reports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reports[b] = '0;
      for (int s = 0; s < 4; s++) begin
        reports[b] = reports[b] + 3'(done_seen[s] && done_seen_bank[s] == 3'(b));
      end
      count_next[b] = task_count[b] + COUNT_BITS'(task_issue && task_issue_bank == 3'(b)) - COUNT_BITS'(reports[b]);
    end
  end

  // bank states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= {BANKS{FREE}};
      task_count <= '0;
    end else begin
      task_count <= count_next;
      for (int b = 0; b < BANKS; b++) begin
        case (state[b])
          FREE: begin
            if (claim && free_bank == 3'(b)) begin
              state[b] <= WRITING;
            end
          end
          WRITING: begin
            if (release_drop && row_bank == 3'(b)) begin
              state[b] <= FREE;
            end else if (push && store_bank[STORE_STAGES-1] == 3'(b)) begin
              state[b] <= LISTED;
            end
          end
          LISTED: begin
            if (pop && pop_bank == 3'(b)) begin
              state[b] <= DRAINING;
            end
          end
          default: begin
            if (task_count[b] == '0) begin
              state[b] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // records of the claiming row, one clock gate per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_record
    logic                               record_clock;
    logic [roi_pkg::ROW_BITS-1:0]       row;
    logic [roi_pkg::FRAME_BITS-1:0]     frame;
    logic                               copy;
    logic [ROI_COUNT-1:0]               vector;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (claim && free_bank == 3'(b)),
      .test_mode (test_mode),
      .gated_clk (record_clock)
    );

    always_ff @(posedge record_clock) begin
      row    <= claim_row;
      frame  <= claim_frame;
      copy   <= claim_copy;
      vector <= claim_vector;
    end

    assign bank_row[b]    = row;
    assign bank_frame[b]  = frame;
    assign bank_copy[b]   = copy;
    assign bank_vector[b] = vector;
  end

endmodule
