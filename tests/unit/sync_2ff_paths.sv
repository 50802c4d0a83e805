// ==========================================================================
// sync_2ff_paths.sv : two-flop synchroniser with random path delays
// ==========================================================================

`timescale 1ns/1fs

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // path bound of the constraints, settling window of the first flop
  localparam real PATH_MAX_PS   = 1000.0;
  localparam real SETTLE_WINDOW = 0.005;

  // random draws
  int seed   = 0;
  bit seeded = 1'b0;

  function automatic int unsigned draw(input int unsigned span);
    string path;
    int    base;
    if (!seeded) begin
      if (!$value$plusargs("seed=%d", base)) begin
        base = 1;
      end
      path = $sformatf("%m");
      seed = base;
      for (int n = 0; n < path.len(); n++) begin
        seed = seed * 31 + path[n];
      end
      seeded = 1'b1;
    end
    return $unsigned($random(seed)) % span;
  endfunction

  // path delay and flops per bit
  // Each change takes a new delay from 0 to 1,000 ps, and never overtakes
  // the change before it on the same bit. The first flop takes a random
  // value when the last change arrives within SETTLE_WINDOW of its edge,
  // before or after it.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_path
    real  due_at = -1.0e9;
    logic late;
    logic first;
    logic second;

    always @(data_in[i]) begin : delay_change
      real due;
      due = $realtime + draw(int'(PATH_MAX_PS) + 1) / 1000.0;
      if (due > due_at) begin
        due_at = due;
      end
      late <= #(due_at - $realtime) data_in[i];
    end

    always @(posedge clk) begin
      if (due_at > $realtime - SETTLE_WINDOW && due_at < $realtime + SETTLE_WINDOW) begin
        first <= draw(2);
      end else begin
        first <= late;
      end
      second <= first;
    end

    assign data_out[i] = second;
  end

endmodule
