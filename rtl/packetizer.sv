// ==========================================================================
// packetizer.sv : header beat, skid, stream buffer, output register
// ==========================================================================

module packetizer (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // reset pin of the block, read only by the assertions below
  input  logic                            pin_rst_n,

  // landing beat, its flags one cycle ahead
  input  logic                            land_valid_ahead,
  input  logic                            land_header_ahead,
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
  // local reset
  // ------------------------------------------------------------------------

  // Each unit registers the core reset once, so no reset net spans the die.
  logic reset_pipe_n;

  always_ff @(posedge clk) begin
    reset_pipe_n <= rst_n;
  end

  // ------------------------------------------------------------------------
  // landing flags, the last register of the issue unit's delay line
  // ------------------------------------------------------------------------

  logic land_valid;
  logic land_header;

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      land_valid  <= 1'b0;
      land_header <= 1'b0;
    end else begin
      land_valid  <= land_valid_ahead;
      land_header <= land_header_ahead;
    end
  end

  // ------------------------------------------------------------------------
  // header FIFO
  // ------------------------------------------------------------------------

  // entry: data beat count of the line, then the header fields
  logic [HEADER_BITS+8:0] header_entry [HEADER_DEPTH];
  logic [2:0]             header_write;
  logic [2:0]             header_read;
  logic [2:0]             header_read_next;
  logic [12:0]            header_count;
  logic [HEADER_BITS+8:0] header_landing;

  // data beats of the line, ceil(width / 8)
  assign header_count = ({1'b0, header_fields[11:0]} + 13'd7) >> 3;

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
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

  // The head entry is read into a register in the cycle before its header
  // slot lands, and the register is zero in every other cycle. No beat of
  // the partitions lands with a header slot, so the landing beat is the OR
  // of both and needs no select. An entry is pushed a cycle after its
  // header slot issues, more than ten cycles before it lands.
  assign header_read_next = header_read + {2'd0, land_valid && land_header};

  always_ff @(posedge clk) begin
    header_landing <= land_header_ahead ? header_entry[header_read_next] : '0;
  end

  // ------------------------------------------------------------------------
  // landing beat
  // ------------------------------------------------------------------------

  logic [127:0] header_beat;
  logic [127:0] landing_beat;

  // The line's beat count rides in bits 104:96 of the header beat, which
  // are zero on the link, so the output stage can find each line's end.
  assign header_beat = {23'd0, header_landing[79:71],
                        4'd0,  header_landing[11:0],
                        3'd0,  header_landing[24:12],
                        4'd0,  header_landing[36:25],
                        10'd0, header_landing[42:37],
                        4'd0,  header_landing[54:43],
                        header_landing[70:55]};

  assign landing_beat = land_data | header_beat;

  // ------------------------------------------------------------------------
  // skid and stream buffer control
  // ------------------------------------------------------------------------

  // skid pointers: slot in bits 3:0, lap in bit 4
  logic [4:0]   skid_write_pointer;
  logic [4:0]   skid_fill_pointer;
  logic [4:0]   skid_read_pointer;
  logic [4:0]   skid_count;
  logic [8:0]   buffer_count;
  logic [7:0]   buffer_write_address;
  logic [7:0]   buffer_read_address;
  logic         buffer_read_pending;
  logic [127:0] buffer_read_data;
  logic         refill_valid;
  logic [127:0] refill_data;
  logic         refill_clk;

  logic         skid_takes;
  logic         read_allowed;
  logic         land_to_skid;
  logic         land_to_buffer;
  logic         buffer_read;
  logic         skid_write;
  logic         skid_pop;
  logic [8:0]   count_landing;
  logic [8:0]   count_idle;
  logic         empty_idle;
  logic         buffer_filled_next;

  // The write pointer counts the beat in the skid write register too.
  assign skid_count = skid_write_pointer - skid_read_pointer;

  // A landing goes to the skid only behind an empty buffer, so order holds,
  // and a read refills the skid in a cycle without a landing. Both cases
  // are prepared from registers, so land_valid only selects.
  assign skid_takes   = buffer_count == 9'd0 && !buffer_read_pending && !refill_valid && skid_count != 5'd16;
  assign read_allowed = buffer_count != 9'd0
                        && ({1'b0, skid_count} + {5'd0, buffer_read_pending} + {5'd0, refill_valid}) <= 6'd15;

  assign land_to_skid   = land_valid && skid_takes;
  assign land_to_buffer = land_valid && !skid_takes;
  assign buffer_read    = !land_valid && read_allowed;

  assign skid_write = land_to_skid || refill_valid;

  // buffer occupancy after a landing and after a cycle without one
  assign count_landing = skid_takes ? buffer_count : buffer_count + 9'd1;
  assign count_idle    = read_allowed ? buffer_count - 9'd1 : buffer_count;
  assign empty_idle    = read_allowed ? buffer_count == 9'd1 : buffer_count == 9'd0;

  assign buffer_filled_next = land_valid ? !skid_takes : !empty_idle;

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      skid_write_pointer   <= 5'd0;
      buffer_count         <= 9'd0;
      buffer_write_address <= 8'd0;
      buffer_read_address  <= 8'd0;
      buffer_read_pending  <= 1'b0;
      refill_valid         <= 1'b0;
    end else begin
      buffer_count        <= land_valid ? count_landing : count_idle;
      buffer_read_pending <= buffer_read;
      refill_valid        <= buffer_read_pending;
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

  // The read data is registered at the macro, because the skid can lie far
  // from it.
  clock_gate u_refill_gate (
    .clk       (clk),
    .enable    (buffer_read_pending),
    .test_mode (test_mode),
    .gated_clk (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_data <= buffer_read_data;
  end

  // ------------------------------------------------------------------------
  // skid write register
  // ------------------------------------------------------------------------

  // Landings and refills pass one register before the skid, so that the
  // choice between them and the buffer's read data never drive the 2,048
  // skid flops directly. The beat goes to the entry under the fill pointer.
  // The choice has a select register of its own next to the 128 data
  // multiplexers, without reset, as it only steers data.
  logic         fill_valid;
  logic         refill_select;
  logic [127:0] fill_data;

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      fill_valid        <= 1'b0;
      skid_fill_pointer <= 5'd0;
    end else begin
      fill_valid <= skid_write;
      if (fill_valid) begin
        skid_fill_pointer <= skid_fill_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    refill_select <= buffer_read_pending;
    fill_data     <= refill_select ? refill_data : landing_beat;
  end

  // ------------------------------------------------------------------------
  // skid entries, one clock gate each
  // ------------------------------------------------------------------------

  // Entries are read only after they are written, so they have no reset.
  logic [127:0] skid_entry [SKID_DEPTH];

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic         entry_clk;
    logic [127:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_valid && skid_fill_pointer[3:0] == 4'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fill_data;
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
  logic [127:0]          skid_head;
  logic [SKID_DEPTH-1:0] skid_read_select;
  logic [8:0]            line_left;
  logic                  expect_header;
  logic                  skid_filled;
  logic                  pop_waiting;
  logic                  out_load;
  logic                  next_valid;
  logic                  next_last;
  logic [127:0]          next_data;
  logic                  next_clk;
  logic                  out_clk;

  // The head is selected by a one-hot copy of the read pointer, which keeps
  // the select nets of the 2,048 skid flops shallow.
  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_head = skid_head | (skid_entry[i] & {128{skid_read_select[i]}});
    end
  end

  assign expect_header = line_left == 9'd0;

  // out_ready comes late from its pin, so each next value below is prepared
  // for both of its values and out_ready only selects.
  assign skid_filled = skid_fill_pointer != skid_read_pointer;
  assign pop_waiting = skid_filled && !(next_valid && out_valid);
  assign skid_pop    = out_ready ? skid_filled : pop_waiting;
  assign out_load    = out_ready ? next_valid : (next_valid && !out_valid);

  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= out_ready ? skid_filled : (pop_waiting || (next_valid && out_valid));
    end
  end

  // next beat, with the beat count cleared from a header
  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (skid_pop || !reset_pipe_n),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!reset_pipe_n) begin
      skid_read_pointer <= 5'd0;
      skid_read_select  <= SKID_DEPTH'(1);
      line_left         <= 9'd0;
      next_last         <= 1'b0;
    end else begin
      skid_read_pointer <= skid_read_pointer + 5'd1;
      skid_read_select  <= {skid_read_select[SKID_DEPTH-2:0], skid_read_select[SKID_DEPTH-1]};
      line_left         <= expect_header ? skid_head[104:96] : line_left - 9'd1;
      next_last         <= line_left == 9'd1;
    end
  end

  always_ff @(posedge next_clk) begin
    next_data <= expect_header ? {32'd0, skid_head[95:0]} : skid_head;
  end

  // output register, loaded when it is empty or its beat is taken
  always_ff @(posedge clk) begin
    if (!reset_pipe_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= out_ready ? next_valid : (out_valid || next_valid);
      out_last  <= out_ready ? (next_valid && next_last) : (out_valid ? out_last : next_valid && next_last);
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
    if (!reset_pipe_n) begin
      pause <= 1'b0;
      sent  <= 1'b0;
    end else begin
      pause <= buffer_filled_next && out_ready;
      sent  <= out_valid && out_ready;
    end
  end

  // ------------------------------------------------------------------------
  // occupancy assertions
  // ------------------------------------------------------------------------

  // The registers hold any value until the reset has passed the
  // synchroniser and this unit's own register, so the checks also wait for
  // the reset pin, which the environment holds low from the start.
  buffer_bound : assert property (@(posedge clk) disable iff (!reset_pipe_n || !pin_rst_n)
                                  buffer_count <= 9'(BUFFER_DEPTH))
    else $error("stream buffer holds more than 256 beats");

  skid_bound : assert property (@(posedge clk) disable iff (!reset_pipe_n || !pin_rst_n)
                                skid_count <= 5'(SKID_DEPTH))
    else $error("skid holds more than 16 beats");

  landing_place : assert property (@(posedge clk) disable iff (!reset_pipe_n || !pin_rst_n)
                                   !land_valid || land_to_skid || buffer_count < 9'(BUFFER_DEPTH))
    else $error("landing beat with no free place");

endmodule
