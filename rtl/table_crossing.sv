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

  // core reset flag
  // The flag registers the core reset once, so no reset net spans the die. A core reset
  // clears every counter at once, which changes several bits of a Gray word in one cycle, so
  // the flag also tells the pclk side to leave the synchronised word alone. It stays high
  // for the whole reset, at least 16 clk cycles by the Dongola-ROI interface specification,
  // section 7.1.
  logic clear_flag_c;
  logic clear_late_c;
  logic clear_flag_p;

  always_ff @(posedge clk) begin
    clear_flag_c <= ~crst_n;
    clear_late_c <= clear_flag_c;
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk      (pclk),
    .data_in  (clear_flag_c),
    .data_out (clear_flag_p)
  );

  // counters in Gray code
  // Outside a core reset each counter steps by at most one per clk cycle, so one Gray bit
  // changes at a time. In a core reset the word holds in the first cycle of the flag and is
  // cleared from the second, so it changes in more than one bit only two clk cycles after
  // the flag has risen, however soon the counters clear.
  always_ff @(posedge clk) begin
    if (clear_late_c) begin
      gray_c <= '0;
    end else if (!clear_flag_c) begin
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

  // pclk copy
  // While the synchronised flag is high the copy loads 0, the counters' value in a core
  // reset, and never the synchronised word. Flag and word cross through two flops each, with
  // at most one clk period of delay, so the flag, launched two clk cycles ahead, is taken no
  // later than the first bit of the cleared word. It falls at least 14 clk cycles after the
  // word was cleared, more than one pclk period after every bit has reached the
  // synchroniser, so the copy takes the word again only once it is whole.
  always_ff @(posedge pclk) begin
    if (!prst_n || clear_flag_p) begin
      counters_p <= '0;
    end else begin
      counters_p <= binary_p;
    end
  end

endmodule
