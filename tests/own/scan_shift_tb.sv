// ==========================================================================
// scan_shift_tb.sv : scan shift and capture through every chain
// ==========================================================================

`timescale 1ns / 1ps

`include "scan_sizes.svh"

module scan_shift_tb;

  localparam int CHAINS        = `SCAN_CHAINS;
  localparam int MAX_LENGTH    = `SCAN_MAX_LENGTH;
  localparam int EXTRA_BITS    = 256;
  localparam int LOAD_CYCLES   = MAX_LENGTH + EXTRA_BITS;
  localparam int REPORT_LIMIT  = 20;

  // kinds of flop in the map
  localparam int PLAIN         = 0;
  localparam int PORT_CAPTURE  = 1;
  localparam int INTO_BLOCK    = 2;
  localparam int FROM_BLOCK    = 3;

  // ------------------------------------------------------------------------
  // scan clock and device under test
  // ------------------------------------------------------------------------

  // Scan shift runs at 100 MHz. Every clock port gets the scan clock.
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [511:0] pix_data;
  logic [3:0]   out_ready;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  dongola_roi dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pix_data        (pix_data),
    .pix_frame_start (1'b0),
    .pix_row_start   (1'b0),
    .pix_row_end     (1'b0),
    .row_hold        (),
    .out_data        (),
    .out_valid       (),
    .out_last        (),
    .out_ready       (out_ready),
    .pclk            (clk),
    .presetn         (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  task automatic drive_inputs();
    for (int word = 0; word < 16; word++) begin
      pix_data[32*word +: 32] = $urandom;
    end
    out_ready  = 4'($urandom);
    apb_paddr  = 12'($urandom);
    apb_pwdata = $urandom;
  endtask
`else
  logic [127:0] pix_data;
  logic [31:0]  window;
  logic [63:0]  request;

  roi_quarter dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pix_data        (pix_data),
    .pix_row_start   (window[0]),
    .pix_bank        (window[3:1]),
    .pix_frame_start (window[4]),
    .win_op          (window[6:5]),
    .win_target      (window[7]),
    .win_first       (window[15:8]),
    .win_last        (window[23:16]),
    .req_read        (request[1:0]),
    .req_bank        (request[7:2]),
    .req_beat        (request[23:8]),
    .req_emit        (request[25:24]),
    .req_phase       (request[31:26]),
    .req_mask        (request[47:32]),
    .req_tag         (request[51:48]),
    .rd_valid        (),
    .rd_data         (),
    .rd_mask         (),
    .rd_tag          ()
  );

  task automatic drive_inputs();
    for (int word = 0; word < 4; word++) begin
      pix_data[32*word +: 32] = $urandom;
    end
    window  = $urandom;
    request = {$urandom, $urandom};
  endtask
`endif

  // ------------------------------------------------------------------------
  // chain map
  // ------------------------------------------------------------------------

  int   chain_length    [CHAINS];
  logic chain_inverting [CHAINS];
  logic out_parity      [CHAINS][MAX_LENGTH];
  int   flop_kind       [CHAINS][MAX_LENGTH];
  logic captured        [CHAINS][MAX_LENGTH];
  logic loaded          [CHAINS][LOAD_CYCLES];

`include "scan_map.svh"

  // ------------------------------------------------------------------------
  // results
  // ------------------------------------------------------------------------

  int errors;
  int shift_checked [CHAINS];
  int capture_known [CHAINS];
  int kind_count    [4];
  int kind_known    [4];
  int kind_ones     [4];

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Inputs change on the falling edge and scan_out is read 3 ns later,
  // 2 ns before the rising edge.
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic sample_point();
    #3;
  endtask

  // ------------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------------

  initial begin
    logic expected;

    scan_map();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        fail($sformatf("chain %0d has length %0d in the map", chain, chain_length[chain]));
      end
    end

    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    drive_inputs();

    // Load. A bit entered before edge i is at scan_out after edge i+L-1,
    // that is at the sample of cycle i+L, inverted if the chain inverts.
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      next_cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        loaded[chain][cycle] = 1'($urandom);
        scan_in[chain]       = loaded[chain][cycle];
      end
      sample_point();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = loaded[chain][cycle - chain_length[chain]] ^ chain_inverting[chain];
          if (scan_out[chain] !== expected) begin
            fail($sformatf("shift: chain %0d (length %0d) gave %b in cycle %0d, expected %b",
                           chain, chain_length[chain], scan_out[chain], cycle, expected));
          end
          shift_checked[chain] = shift_checked[chain] + 1;
        end
      end
    end

    // One capture edge with functional inputs at random. Every D pin is
    // read just before the edge.
    next_cycle();
    scan_en = 1'b0;
    drive_inputs();
    sample_point();
    sample_capture();

    // Unload. After j edges, scan_out shows the flop j places before the
    // end, which holds the inverse of its D pin at the capture.
    next_cycle();
    scan_en = 1'b1;
    for (int shift = 0; shift < MAX_LENGTH; shift++) begin
      if (shift > 0) begin
        next_cycle();
      end
      sample_point();
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = chain_length[chain] - 1 - shift;
        if (position >= 0) begin
          int   kind;
          logic value;
          kind  = flop_kind[chain][position];
          value = captured[chain][position];
          kind_count[kind] = kind_count[kind] + 1;

          // $isunknown on an element of this array misreads in Icarus 13
          if (value === 1'b0 || value === 1'b1) begin
            expected = !value ^ out_parity[chain][position];
            if (scan_out[chain] !== expected) begin
              fail($sformatf("capture: chain %0d position %0d (kind %0d) gave %b, expected %b",
                             chain, position, kind, scan_out[chain], expected));
            end
            capture_known[chain] = capture_known[chain] + 1;
            kind_known[kind]     = kind_known[kind] + 1;
            kind_ones[kind]      = kind_ones[kind] + value;
          end else if (kind != PLAIN) begin
            fail($sformatf("capture: chain %0d position %0d (kind %0d) has an unknown D pin",
                           chain, position, kind));
          end
        end
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d inverting %0d, %0d shift bits, %0d of %0d captures known",
               chain, chain_length[chain], chain_inverting[chain], shift_checked[chain],
               capture_known[chain], chain_length[chain]);
    end
    $display("scan_shift_tb: port captures %0d of %0d known, into the partitions %0d of %0d, from the partitions %0d of %0d",
             kind_known[PORT_CAPTURE], kind_count[PORT_CAPTURE], kind_known[INTO_BLOCK], kind_count[INTO_BLOCK],
             kind_known[FROM_BLOCK], kind_count[FROM_BLOCK]);

    // A boundary capture that saw only zeros or only ones proves little.
`ifdef SCAN_TOP
    for (int kind = INTO_BLOCK; kind <= FROM_BLOCK; kind++) begin
`else
    for (int kind = PORT_CAPTURE; kind <= PORT_CAPTURE; kind++) begin
`endif
      if (kind_known[kind] == 0 || kind_ones[kind] == 0 || kind_ones[kind] == kind_known[kind]) begin
        fail($sformatf("capture kind %0d: %0d known, %0d ones", kind, kind_known[kind], kind_ones[kind]));
      end
    end

    $display("scan_shift_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS scan_shift_tb");
    end else begin
      $display("FAIL scan_shift_tb");
    end
    $finish;
  end

endmodule
