// ==========================================================================
// packetizer.sv : header beat, skid, stream buffer, output register
// ==========================================================================

module packetizer (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // landing beat
  input  logic                            land_valid,
  input  logic                            land_header,
  input  logic [127:0]                    land_data,

  // header FIFO write
  input  logic                            header_push,
  input  logic [roi_pkg::HEADER_BITS-1:0] header_fields,

  // to the segment issue unit
  output logic                            pause,
  output logic                            sent,

  // output stream
  output logic [127:0]                    out_data,
  output logic                            out_valid,
  output logic                            out_last,
  input  logic                            out_ready
);

  import roi_pkg::*;

  localparam int HEADER_DEPTH = 8;

  // ------------------------------------------------------------------------
  // header FIFO
  // ------------------------------------------------------------------------

  // entry: data beat count of the line, then the header fields
  logic [HEADER_BITS+8:0] header_entry [HEADER_DEPTH];
  logic [2:0]             header_write;
  logic [2:0]             header_read;
  logic [12:0]            header_count;

  // data beats of the line, ceil(width / 8)
  assign header_count = ({1'b0, header_fields[11:0]} + 13'd7) >> 3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 3'd0;
      header_read  <= 3'd0;
    end else begin
      if (header_push) begin
        header_write <= header_write + 3'd1;
      end
      if (land_valid && land_header) begin
        header_read <= header_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_entry[header_write] <= {header_count[8:0], header_fields};
    end
  end

  // ------------------------------------------------------------------------
  // landing beat
  // ------------------------------------------------------------------------

  logic [HEADER_BITS+8:0] header_head;
  logic [127:0]           header_beat;
  logic [127:0]           landing_beat;

  // The line's beat count rides in bits 104:96 of the header beat, which
  // are zero on the link, so the output stage can find each line's end.
  assign header_head = header_entry[header_read];
  assign header_beat = {23'd0, header_head[79:71],
                        4'd0,  header_head[11:0],
                        3'd0,  header_head[24:12],
                        4'd0,  header_head[36:25],
                        10'd0, header_head[42:37],
                        4'd0,  header_head[54:43],
                        header_head[70:55]};

  assign landing_beat = land_header ? header_beat : land_data;

  // ------------------------------------------------------------------------
  // skid and stream buffer control
  // ------------------------------------------------------------------------

  // skid pointers: slot in bits 3:0, lap in bit 4
  logic [4:0]   skid_write_pointer;
  logic [4:0]   skid_read_pointer;
  logic [4:0]   skid_count;
  logic [8:0]   buffer_count;
  logic [7:0]   buffer_write_address;
  logic [7:0]   buffer_read_address;
  logic         buffer_read_pending;
  logic [127:0] buffer_read_data;

  logic         land_to_skid;
  logic         land_to_buffer;
  logic         buffer_read;
  logic         skid_write;
  logic [127:0] skid_write_data;
  logic         skid_pop;
  logic [8:0]   buffer_count_next;

  assign skid_count = skid_write_pointer - skid_read_pointer;

  // a landing goes to the skid only behind an empty buffer, so order holds
  assign land_to_skid   = land_valid && buffer_count == 9'd0 && !buffer_read_pending && skid_count != 5'd16;
  assign land_to_buffer = land_valid && !land_to_skid;

  // a read refills the skid in a cycle without a landing
  assign buffer_read = !land_valid && buffer_count != 9'd0
                       && ({1'b0, skid_count} + {5'd0, buffer_read_pending}) <= 6'd15;

  assign skid_write      = land_to_skid || buffer_read_pending;
  assign skid_write_data = buffer_read_pending ? buffer_read_data : landing_beat;

  assign buffer_count_next = buffer_count + {8'd0, land_to_buffer} - {8'd0, buffer_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer   <= 5'd0;
      buffer_count         <= 9'd0;
      buffer_write_address <= 8'd0;
      buffer_read_address  <= 8'd0;
      buffer_read_pending  <= 1'b0;
    end else begin
      buffer_count        <= buffer_count_next;
      buffer_read_pending <= buffer_read;
      if (skid_write) begin
        skid_write_pointer <= skid_write_pointer + 5'd1;
      end
      if (land_to_buffer) begin
        buffer_write_address <= buffer_write_address + 8'd1;
      end
      if (buffer_read) begin
        buffer_read_address <= buffer_read_address + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // stream buffer
  // ------------------------------------------------------------------------

  sram_256x128 u_buffer (
    .clk   (clk),
    .ce    (land_to_buffer || buffer_read),
    .we    (land_to_buffer),
    .addr  (land_to_buffer ? buffer_write_address : buffer_read_address),
    .wdata (landing_beat),
    .rdata (buffer_read_data)
  );

  // ------------------------------------------------------------------------
  // skid entries, one clock gate each
  // ------------------------------------------------------------------------

  logic [127:0] skid_entry [SKID_DEPTH];

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic         entry_clk;
    logic [127:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((skid_write && skid_write_pointer[3:0] == 4'(i)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= skid_write_data;
      end
    end

    assign skid_entry[i] = entry;
  end

  // ------------------------------------------------------------------------
  // output stage: next-beat register and output register
  // ------------------------------------------------------------------------

  // The next beat is taken from the skid head and registered ahead. Every
  // register that a skid pop changes, the read pointer and line count
  // included, runs on the clock gate of the next-beat register, so that
  // out_ready reaches only clock gate enables and a few control flops.
  logic [127:0] skid_head;
  logic [8:0]   line_left;
  logic         expect_header;
  logic         out_advance;
  logic         out_load;
  logic         next_valid;
  logic         next_last;
  logic [127:0] next_data;
  logic         next_clk;
  logic         out_clk;

  assign skid_head     = skid_entry[skid_read_pointer[3:0]];
  assign expect_header = line_left == 9'd0;

  assign out_advance = !out_valid || out_ready;
  assign out_load    = next_valid && out_advance;
  assign skid_pop    = skid_count != 5'd0 && (!next_valid || out_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= skid_pop || (next_valid && !out_advance);
    end
  end

  // next beat, with the beat count cleared from a header
  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (skid_pop || !rst_n),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n) begin
      skid_read_pointer <= 5'd0;
      line_left         <= 9'd0;
      next_last         <= 1'b0;
    end else begin
      skid_read_pointer <= skid_read_pointer + 5'd1;
      line_left         <= expect_header ? skid_head[104:96] : line_left - 9'd1;
      next_last         <= line_left == 9'd1;
    end
  end

  always_ff @(posedge next_clk) begin
    next_data <= expect_header ? {32'd0, skid_head[95:0]} : skid_head;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_advance) begin
      out_valid <= next_valid;
      out_last  <= next_valid && next_last;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= next_data;
  end

  // ------------------------------------------------------------------------
  // pause and returned places
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause <= 1'b0;
      sent  <= 1'b0;
    end else begin
      pause <= buffer_count_next != 9'd0 && out_ready;
      sent  <= out_valid && out_ready;
    end
  end

  // ------------------------------------------------------------------------
  // occupancy assertions
  // ------------------------------------------------------------------------

  buffer_bound : assert property (@(posedge clk) disable iff (!rst_n) buffer_count <= 9'(BUFFER_DEPTH))
    else $error("stream buffer holds more than 256 beats");

  skid_bound : assert property (@(posedge clk) disable iff (!rst_n) skid_count <= 5'(SKID_DEPTH))
    else $error("skid holds more than 16 beats");

  landing_place : assert property (@(posedge clk) disable iff (!rst_n)
                                   !land_valid || land_to_skid || buffer_count < 9'(BUFFER_DEPTH))
    else $error("landing beat with no free place");

endmodule
