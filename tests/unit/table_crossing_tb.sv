// ==========================================================================
// table_crossing_tb.sv : unit testbench of the counter clock crossing
// ==========================================================================

`timescale 1ns/1fs

module table_crossing_tb;

  localparam int  COUNTERS     = 5;
  localparam int  HISTORY      = 256;
  localparam int  RESET_LOW    = 16;
  localparam int  STEP_LIMIT   = 32;    // counts between two reads, with latency spread
  localparam int  REPORT_LIMIT = 10;
  localparam real PCLK_PERIOD  = 10.0173;
  localparam real HELD_WINDOW  = 4.0 * PCLK_PERIOD + 2.0;

  // check kinds
  localparam int HELD    = 0;
  localparam int ORDER   = 1;
  localparam int ZERO    = 2;
  localparam int SETTLED = 3;
  localparam int KINDS   = 4;

  // ==========================================================================
  // random draws
  // ==========================================================================

  int first_seed = 1;
  int seed       = 1;
  bit seeded     = 1'b0;

  function automatic int unsigned draw(input int unsigned span);
    if (!seeded) begin
      if (!$value$plusargs("seed=%d", first_seed)) begin
        first_seed = 1;
      end
      seed   = first_seed;
      seeded = 1'b1;
    end
    return $unsigned($random(seed)) % span;
  endfunction

  // ==========================================================================
  // clocks, resets and the unit under test
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        pclk       = 1'b0;
  logic        crst_n     = 1'b0;
  logic        prst_n     = 1'b0;
  logic [79:0] counters_c = '0;
  logic [79:0] counters_p;
  logic        commit_req_c;
  logic        commit_ack_p;

  always #0.5 clk = ~clk;

  // The pclk period is 17.3 ps off 10 ns, so its edges walk across every
  // offset from the clk edges about once in 58 pclk cycles.
  initial begin : pclk_source
    #(draw(10000) / 1000.0);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  table_crossing u_crossing (
    .pclk         (pclk),
    .prst_n       (prst_n),
    .clk          (clk),
    .crst_n       (crst_n),
    .commit_req_p (1'b0),
    .commit_req_c (commit_req_c),
    .commit_ack_c (1'b0),
    .commit_ack_p (commit_ack_p),
    .counters_c   (counters_c),
    .counters_p   (counters_p)
  );

  // ==========================================================================
  // results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int checks_of [KINDS];
  int failed_of [KINDS];
  int resets_done   = 0;
  int resets_traced = 0;

  function automatic string kind_name(input int kind);
    case (kind)
      HELD:    return "held";
      ORDER:   return "order";
      ZERO:    return "zero";
      default: return "settled";
    endcase
  endfunction

  function automatic string counter_name(input int k);
    case (k)
      0:       return "ERRHOLD";
      1:       return "ERRGAP";
      2:       return "ERREND";
      3:       return "ERRSTRAY";
      default: return "FRAMES";
    endcase
  endfunction

  task automatic check(input bit condition, input int kind, input string what);
    checks_of[kind]++;
    if (condition) begin
      passed++;
    end else begin
      failed++;
      failed_of[kind]++;
      if (failed_of[kind] <= REPORT_LIMIT) begin
        $display("FAIL %s at %0.3f ns: %s", kind_name(kind), $realtime, what);
      end
    end
  endtask

  task automatic finish_run();
    $display("seed %0d, %0d core resets (%0d traced), %0.1f us simulated",
             first_seed, resets_done, resets_traced, $realtime / 1000.0);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("checks %8d  failed %6d  %s", checks_of[kind], failed_of[kind], kind_name(kind));
    end
    $display("table_crossing_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "table_crossing_tb failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // core counters and their history
  // ==========================================================================

  logic [15:0] count         [COUNTERS];
  int          steps_left    [COUNTERS];
  int          chance        [COUNTERS];
  real         nonzero_since [COUNTERS];
  bit          core_clear  = 1'b1;
  bit          cleared     = 1'b1;
  int          clear_after = 0;
  real         clear_time  = 0.0;

  real         history_time  [COUNTERS][HISTORY];
  logic [15:0] history_value [COUNTERS][HISTORY];
  int          history_count [COUNTERS];

  task automatic record(input int k, input logic [15:0] value);
    int slot;
    slot = history_count[k] % HISTORY;
    history_time[k][slot]  = $realtime;
    history_value[k][slot] = value;
    history_count[k]++;
  endtask

  // true if counter k held the value at some time in the interval
  function automatic bit held(input int k, input logic [15:0] value, input real earliest, input real latest);
    real ends;
    int  slot;
    ends = 1.0e30;
    for (int n = history_count[k] - 1; n >= 0 && n >= history_count[k] - HISTORY; n--) begin
      slot = n % HISTORY;
      if (ends <= earliest) begin
        return 1'b0;
      end
      if (history_value[k][slot] == value && history_time[k][slot] <= latest) begin
        return 1'b1;
      end
      ends = history_time[k][slot];
    end
    return 1'b0;
  endfunction

  function automatic bit steps_pending();
    for (int k = 0; k < COUNTERS; k++) begin
      if (steps_left[k] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each counter steps by one at most per clk cycle and is cleared by the
  // core reset at the first or second clk edge after crst_n falls.
  always @(posedge clk) begin : core_counters
    logic [15:0] next;
    if (clear_after == 1) begin
      core_clear = 1'b1;
      cleared    = 1'b1;
      clear_time = $realtime;
    end
    if (clear_after > 0) begin
      clear_after--;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      next = count[k];
      if (core_clear) begin
        next          = '0;
        steps_left[k] = 0;
      end else if (steps_left[k] > 0 && draw(100) < chance[k]) begin
        next = count[k] + 16'd1;
        steps_left[k]--;
      end
      if (next != count[k]) begin
        record(k, next);
        if (next == '0) begin
          nonzero_since[k] = 1.0e30;
        end else if (count[k] == '0) begin
          nonzero_since[k] = $realtime;
        end
      end
      count[k] = next;
      counters_c[16*k +: 16] <= next;
    end
  end

  // ==========================================================================
  // reads in the pclk domain
  // ==========================================================================

  bit          watching    = 1'b1;
  bit          traced      = 1'b1;
  bit          order_valid = 1'b0;
  real         order_from  = 1.0e30;
  real         zero_due    = 1.0e30;
  real         fall_time   = 0.0;
  real         follow_from = 0.0;
  logic [15:0] last_read [COUNTERS];

  // Every read must be a value that the counter held within the last four
  // pclk cycles (Dongola-ROI interface specification, section 6.3), never
  // step back, and once a core reset has been read as 0 it must come from
  // the counts after that reset.
  task automatic check_read(input real loaded);
    real         earliest;
    logic [15:0] value;
    int          ahead;

    earliest = loaded - HELD_WINDOW;
    if (earliest < follow_from) begin
      earliest = follow_from;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      value = counters_p[16*k +: 16];
      if ($isunknown(value)) begin
        check(1'b0, HELD, $sformatf("%s reads %b", counter_name(k), value));
        continue;
      end
      check(held(k, value, earliest, loaded), HELD,
            $sformatf("%s reads %0d, which it did not hold from %0.3f ns to %0.3f ns, now %0d",
                      counter_name(k), value, earliest, loaded, count[k]));
      if (order_valid) begin
        ahead = 16'(value - last_read[k]);
        check(ahead <= STEP_LIMIT, ORDER,
              $sformatf("%s reads %0d after %0d", counter_name(k), value, last_read[k]));
      end
      last_read[k] = value;
    end

    // zero after a core reset
    // A read of 0 is traced to the reset only if some counter held no 0 in
    // the four pclk cycles before the fall. Otherwise it may be the 0 of the
    // reset before, so the order check waits until every value in the
    // window comes from after the clear.
    if (watching) begin
      if (cleared && loaded >= clear_time && counters_p === '0) begin
        check(1'b1, ZERO, "");
        watching = 1'b0;
        if (traced) begin
          order_valid = 1'b1;
          follow_from = clear_time;
        end else begin
          order_from = clear_time + HELD_WINDOW;
        end
      end else if (loaded > zero_due) begin
        check(1'b0, ZERO, $sformatf("no read of 0 after the core reset that fell at %0.3f ns", fall_time));
        watching   = 1'b0;
        order_from = loaded;
      end
    end else if (!order_valid && loaded >= order_from) begin
      order_valid = 1'b1;
    end
  endtask

  // each load checked 1 ns later
  always @(posedge pclk) begin : reads
    real loaded;
    loaded = $realtime;
    #1.0;
    check_read(loaded);
  end

  // ==========================================================================
  // sequences
  // ==========================================================================

  task automatic wait_steps_done();
    while (steps_pending()) begin
      @(posedge clk);
    end
    #0.25;
  endtask

  // Waits until no counter can have moved for five pclk periods, then
  // compares the reads with the counters.
  task automatic check_settled();
    wait_steps_done();
    #(5.0 * PCLK_PERIOD + 2.0);
    for (int k = 0; k < COUNTERS; k++) begin
      check(counters_p[16*k +: 16] === count[k], SETTLED,
            $sformatf("%s reads %0d, counter at %0d", counter_name(k), counters_p[16*k +: 16], count[k]));
    end
  endtask

  // One burst of counting, ended by the next core reset in mid-count, by
  // a short pause or by a settled read. A quarter of the bursts count in
  // every clk cycle.
  task automatic count_phase();
    bit every;
    every = draw(4) == 0;
    for (int k = 0; k < COUNTERS; k++) begin
      steps_left[k] = draw(10) == 0 ? 0 : 1 + draw(300);
      chance[k]     = every ? 100 : 25 + draw(76);
    end
    case (draw(3))
      0: begin
        repeat (1 + draw(300)) @(posedge clk);
      end
      1: begin
        wait_steps_done();
        repeat (draw(20)) @(posedge clk);
      end
      default: begin
        check_settled();
      end
    endcase
  endtask

  // The core reset falls at any time, stays low for at least 16 clk
  // cycles (Dongola-ROI interface specification, section 7.1) and rises
  // just after a clk edge, as the reset synchroniser gives it.
  task automatic core_reset();
    int low_cycles;
    @(posedge clk);
    #((1 + draw(999)) / 1000.0);
    crst_n      = 1'b0;
    fall_time   = $realtime;
    clear_after = 1 + draw(2);
    cleared     = 1'b0;
    watching    = 1'b1;
    order_valid = 1'b0;
    order_from  = 1.0e30;
    zero_due    = 1.0e30;
    traced      = 1'b0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (count[k] != '0 && nonzero_since[k] <= fall_time - HELD_WINDOW) begin
        traced = 1'b1;
      end
    end
    if (traced) begin
      resets_traced++;
    end
    low_cycles  = RESET_LOW + (draw(2) == 0 ? draw(4) : draw(40));
    #(low_cycles);

    @(posedge clk);
    crst_n   <= 1'b1;
    zero_due  = $realtime + HELD_WINDOW;
    repeat (2 + draw(5)) @(posedge clk);
    #0.25;
    core_clear = 1'b0;
    resets_done++;
  endtask

  // ==========================================================================
  // run
  // ==========================================================================

  initial begin : run
    int resets;
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 1000;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      count[k]         = '0;
      steps_left[k]    = 0;
      chance[k]        = 0;
      history_count[k] = 0;
      nonzero_since[k] = 1.0e30;
      last_read[k]     = '0;
      record(k, '0);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      checks_of[kind] = 0;
      failed_of[kind] = 0;
    end

    // both resets from the start, the APB side released first
    repeat (6) @(posedge pclk);
    prst_n <= 1'b1;
    repeat (20 + draw(20)) @(posedge clk);
    crst_n   <= 1'b1;
    zero_due  = $realtime + HELD_WINDOW;
    repeat (3) @(posedge clk);
    #0.25;
    core_clear = 1'b0;

    // one pass through 65,535 and back to 0 on every counter
    for (int k = 0; k < COUNTERS; k++) begin
      steps_left[k] = 65536 + 1 + draw(300);
      chance[k]     = 100;
    end
    check_settled();

    for (int r = 0; r < resets; r++) begin
      count_phase();
      wait (!watching);
      core_reset();
    end
    count_phase();
    check_settled();
    finish_run();
  end

endmodule
