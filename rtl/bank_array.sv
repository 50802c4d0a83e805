// ==========================================================================
// bank_array.sv : eight row banks with access select
// ==========================================================================

module bank_array
  import roi_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 write_valid,
  input  logic [2:0]                           write_bank,
  input  logic [7:0]                           write_address,
  input  logic [BEAT_BITS-1:0]                 write_data,
  input  logic [EXTRACTORS-1:0]                read_enable,
  input  logic [EXTRACTORS-1:0][2:0]           read_bank,
  input  logic [EXTRACTORS-1:0][7:0]           read_address,
  output logic [EXTRACTORS-1:0]                read_valid,
  output logic [EXTRACTORS-1:0][BEAT_BITS-1:0] read_data
);

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------

  // The writer and the extractors never use one bank in the same cycle, so
  // the selects are one-hot per bank.
  logic [BANKS-1:0]      write_select;
  logic [BANKS-1:0]      enable_next;
  logic [BANKS-1:0][7:0] address_next;

  always_comb begin
    logic read_select;

    for (int bank = 0; bank < BANKS; bank++) begin
      write_select[bank] = write_valid && write_bank == 3'(bank);
      enable_next[bank]  = write_select[bank];
      address_next[bank] = {8{write_select[bank]}} & write_address;
      for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
        read_select        = read_enable[extractor] && read_bank[extractor] == 3'(bank);
        enable_next[bank]  = enable_next[bank] | read_select;
        address_next[bank] = address_next[bank] | ({8{read_select}} & read_address[extractor]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BEAT_BITS-1:0]   bank_write_data;
  logic                   write_data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_write  <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
  end

  // one write data register for all banks
  clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_valid),
    .test_mode (test_mode),
    .gated_clk (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    bank_write_data <= write_data;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][BEAT_BITS-1:0] bank_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_address[bank]),
      .wdata (bank_write_data),
      .rdata (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  logic [EXTRACTORS-1:0]      read_at_macro;
  logic [EXTRACTORS-1:0]      read_returning;
  logic [EXTRACTORS-1:0][2:0] bank_at_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_at_macro  <= '0;
      read_returning <= '0;
      read_valid     <= '0;
    end else begin
      read_at_macro  <= read_enable;
      read_returning <= read_at_macro;
      read_valid     <= read_returning;
    end
  end

  always_ff @(posedge clk) begin
    bank_at_macro <= read_bank;
  end

  // bank read registers, one per extractor
  for (genvar extractor = 0; extractor < EXTRACTORS; extractor++) begin : g_read
    logic [BANKS-1:0]     bank_returning;
    logic                 read_clock;
    logic [BEAT_BITS-1:0] read_selected;
    logic [BEAT_BITS-1:0] read_beat;

    // The returning bank is held one-hot, one register per bank, so that
    // each bank's slice of the read multiplexer has a select of its own
    // beside it. A single encoded select across the whole bank row missed
    // setup at SS by 165 ps.
    always_ff @(posedge clk) begin
      bank_returning <= BANKS'(1) << bank_at_macro[extractor];
    end

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_returning[extractor]),
      .test_mode (test_mode),
      .gated_clk (read_clock)
    );

    always_comb begin
      read_selected = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        read_selected = read_selected | ({BEAT_BITS{bank_returning[bank]}} & bank_read_data[bank]);
      end
    end

    always_ff @(posedge read_clock) begin
      read_beat <= read_selected;
    end

    assign read_data[extractor] = read_beat;
  end

endmodule
