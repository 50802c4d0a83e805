// ==========================================================================
// fakeram_256x128.sv : overwrite simulation model of the bank macro
// ==========================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  logic read_cycle;
  logic write_cycle;
  logic unknown_write;

  assign read_cycle    = ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in);
  assign write_cycle   = ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in);
  assign unknown_write = ce_in !== 1'b0 && we_in !== 1'b0 && !write_cycle;

  // read data is valid only in the cycle after a read
  always @(posedge clk) begin
    if (read_cycle) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // A write with an unknown enable or address may hit any word, so every
  // word becomes unknown.
  always @(posedge clk) begin
    if (write_cycle) begin
      memory[addr_in] <= wd_in;
    end else if (unknown_write) begin
      foreach (memory[word]) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
