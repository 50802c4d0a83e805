// ==========================================================================
// table_crossing.sv : commit handshake and counter clock crossing
// ==========================================================================

module table_crossing (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        crst_n,
  input  logic        commit_req_p,
  output logic        commit_req_c,
  input  logic        commit_ack_c,
  output logic        commit_ack_p,
  input  logic [79:0] counters_c,
  output logic [79:0] counters_p
);

  logic [79:0] gray_c;
  logic [79:0] gray_p;
  logic [79:0] binary_p;

  // commit handshake
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (commit_req_p),
    .data_out (commit_req_c)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (commit_ack_c),
    .data_out (commit_ack_p)
  );

  // local core reset, registered once so that no reset net spans the die
  logic core_reset_pipe_n;

  always_ff @(posedge clk) begin
    core_reset_pipe_n <= crst_n;
  end

  // counters in Gray code
  // Each counter steps by at most one per clk cycle, so one Gray bit changes at a time and
  // the synchronised word is always a value that the counter held.
  always_ff @(posedge clk) begin
    if (!core_reset_pipe_n) begin
      gray_c <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        gray_c[16*k +: 16] <= counters_c[16*k +: 16] ^ (counters_c[16*k +: 16] >> 1);
      end
    end
  end

  sync_2ff #(
    .WIDTH (80)
  ) u_counter_sync (
    .clk      (pclk),
    .data_in  (gray_c),
    .data_out (gray_p)
  );

  // back to binary in the pclk domain
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      binary_p[16*k+15] = gray_p[16*k+15];
      for (int b = 14; b >= 0; b--) begin
        binary_p[16*k+b] = binary_p[16*k+b+1] ^ gray_p[16*k+b];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      counters_p <= '0;
    end else begin
      counters_p <= binary_p;
    end
  end

endmodule
