// ==========================================================================
// roi_sorter.sv : start-row order of a table copy
// ==========================================================================

module roi_sorter #(
  parameter int ROI_COUNT = 16
) (
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                start,
  input  logic                                                copy,
  input  logic [ROI_COUNT-1:0][roi_pkg::ROW_BITS:0]           keys0,
  input  logic [ROI_COUNT-1:0][roi_pkg::ROW_BITS:0]           keys1,
  output logic                                                done,
  output logic [ROI_COUNT-1:0][$clog2(ROI_COUNT)-1:0]         order0,
  output logic [ROI_COUNT-1:0][$clog2(ROI_COUNT)-1:0]         order1
);

  localparam int INDEX_BITS = $clog2(ROI_COUNT);
  localparam int KEY_BITS   = roi_pkg::ROW_BITS + 1;
  localparam int PAIRS      = (ROI_COUNT + 15) / 16;
  localparam int GROUPS     = 2 * PAIRS;
  localparam int RANK_BITS  = $clog2(ROI_COUNT + 1);

  typedef logic [INDEX_BITS-1:0] index_t;

  // walk
  logic                                target;
  logic                                walking;
  index_t                              position;

  // key of the entry under rank
  logic                                key_valid;
  index_t                              key_index;
  logic [KEY_BITS-1:0]                 key;

  // entries ahead of it
  logic                                less_valid;
  index_t                              less_index;
  logic [GROUPS*8-1:0]                 less;

  // counts per group of eight
  logic                                group_valid;
  index_t                              group_index;
  logic [GROUPS-1:0][3:0]              group_count;

  // sums of two groups
  logic                                pair_valid;
  index_t                              pair_index;
  logic [PAIRS-1:0][4:0]               pair_count;

  // rank
  logic                                rank_valid;
  index_t                              rank_index;
  logic [RANK_BITS-1:0]                rank;

  logic [ROI_COUNT-1:0][KEY_BITS-1:0]  keys;
  logic [GROUPS*8-1:0]                 less_next;
  logic [RANK_BITS-1:0]                rank_next;

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(bits[b]);
    end
    return total;
  endfunction

  assign keys = target ? keys1 : keys0;

  // walk the entries, one per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target   <= 1'b0;
      walking  <= 1'b0;
      position <= '0;
    end else if (start) begin
      target   <= copy;
      walking  <= 1'b1;
      position <= '0;
    end else if (walking) begin
      if (position == index_t'(ROI_COUNT - 1)) begin
        walking  <= 1'b0;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  // compare with every key, ties broken by entry number
  always_comb begin
    less_next = '0;
    for (int j = 0; j < ROI_COUNT; j++) begin
      less_next[j] = (keys[j] < key) | ((keys[j] == key) & (index_t'(j) < key_index));
    end
  end

  // sum of the group counts
  always_comb begin
    rank_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      rank_next = rank_next + RANK_BITS'(pair_count[p]);
    end
  end

  // pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid   <= 1'b0;
      less_valid  <= 1'b0;
      group_valid <= 1'b0;
      pair_valid  <= 1'b0;
      rank_valid  <= 1'b0;
      done        <= 1'b0;
    end else begin
      key_valid   <= walking;
      less_valid  <= key_valid;
      group_valid <= less_valid;
      pair_valid  <= group_valid;
      rank_valid  <= pair_valid;
      done        <= rank_valid & (rank_index == index_t'(ROI_COUNT - 1));
    end
  end

  always_ff @(posedge clk) begin
    key_index   <= position;
    key         <= keys[position];
    less_index  <= key_index;
    less        <= less_next;
    group_index <= less_index;
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] <= count_eight(less[8*g +: 8]);
    end
    pair_index  <= group_index;
    for (int p = 0; p < PAIRS; p++) begin
      pair_count[p] <= 5'(group_count[2*p]) + 5'(group_count[2*p+1]);
    end
    rank_index  <= pair_index;
    rank        <= rank_next;
  end

  // order arrays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order0 <= '0;
      order1 <= '0;
    end else if (rank_valid) begin
      if (target) begin
        order1[rank] <= rank_index;
      end else begin
        order0[rank] <= rank_index;
      end
    end
  end

endmodule
