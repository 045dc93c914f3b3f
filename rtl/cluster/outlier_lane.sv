// Outlier lane

module outlier_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        list_valid,
  input  logic [7:0]  list_tag,
  input  logic        list_entry_valid,
  input  logic [27:0] list_entry,
  input  logic [3:0][3:0][5:0][7:0] activation,
  input  logic        win_clear,
  input  logic        win_shift,
  input  logic        col_ready,
  input  logic [2:0]  kpairs,
  input  logic [1:0]  x_slot,
  input  logic [2:0]  result_index,
  input  logic        result_take,
  output logic        result_ready,
  output logic [31:0] result_data,
  output logic        busy,
  output logic        list_error
);

  typedef struct packed {
    logic [3:0]  k;
    logic [3:0]  c;
    logic [1:0]  kr;
    logic [1:0]  kc;
    logic [15:0] weight;
  } entry_t;

  logic                       gclk;
  logic                       work;

  logic                       list_clear;
  logic                       list_write;
  logic [6:0]                 list_count;
  logic [27:0]                list_rdata;

  logic [1:0]                 work_slot;
  logic [1:0]                 ahead;
  logic                       ready_seen;
  logic                       allowed;
  logic [2:0]                 kp;
  logic                       row_pair;
  logic [6:0]                 pointer;
  logic                       read_pending;
  logic                       read_issue;
  logic                       next_valid;
  entry_t                     next_entry;
  logic                       next_known;
  logic                       entry_valid;
  entry_t                     entry;
  logic                       entry_free;
  logic                       entry_load;
  logic                       pair_match;
  logic                       pair_last;
  logic                       list_done;
  logic                       room;
  logic                       issue_mac;
  logic                       issue_token;
  logic                       pair_end;
  logic                       column_end;
  logic                       flush;
  logic [1:0]                 tap_slot;
  logic [1:0][2:0]            tap_row;

  logic                       select_valid;
  logic                       select_end;
  logic [1:0]                 select_index;
  logic [15:0]                select_weight;
  logic [1:0][7:0]            select_activation;
  logic                       product_valid;
  logic                       product_end;
  logic [1:0]                 product_index;
  logic [1:0][15:0]           product_high;
  logic [1:0][15:0]           product_low;
  logic [1:0][31:0]           high_term;
  logic [1:0][31:0]           low_term;
  logic [7:0][31:0]           accumulator;
  logic [7:0][31:0]           accumulated;
  logic [7:0][31:0]           result;

  // Gate the clock
  assign work = list_valid || win_clear || win_shift || col_ready || result_take
             || allowed || read_pending || (next_valid && !entry_valid)
             || (!next_valid && pointer < list_count)
             || select_valid || select_end || product_valid || product_end;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (work || !rst_n),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Decode list words
  assign list_clear = list_valid && !list_entry_valid && list_tag == 8'd0;
  assign list_write = list_valid && list_entry_valid && list_tag[7:6] == 2'd0;

  always_ff @(posedge gclk) begin
    if (!rst_n || list_clear) begin
      list_count <= '0;
      list_error <= 1'b0;
    end else if (list_write) begin
      list_count <= {1'b0, list_tag[5:0]} + 7'd1;
    end else if (list_valid && list_entry_valid) begin
      list_error <= 1'b1;
    end
  end

  // Store the list
  // A list write takes the port, and the read waits a cycle.
  sram_64x28 u_list (
    .clk   (gclk),
    .ce    (list_write || read_issue),
    .we    (list_write),
    .addr  (list_write ? list_tag[5:0] : pointer[5:0]),
    .wdata (list_entry),
    .rdata (list_rdata)
  );

  // Allow one column ahead
  assign ahead = work_slot - x_slot;
  assign allowed = ahead == 2'd0 || (ahead == 2'd1 && ready_seen);

  always_ff @(posedge gclk) begin
    if (!rst_n || win_clear || win_shift)
      ready_seen <= 1'b0;
    else if (col_ready)
      ready_seen <= 1'b1;
  end

  // Decide the next issue slot
  // Each issue makes the MACs of two output rows, so an entry takes two cycles.
  // The last issue of a pair carries the pair end when the next entry is
  // already known, so back-to-back pairs cost no extra cycle. A pair without
  // entries, or one whose next entry is still in the SRAM, ends with a token.
  assign pair_match = entry_valid && entry.k[3:1] == kp;
  assign list_done = !entry_valid && !next_valid && !read_pending && pointer >= list_count;
  assign next_known = next_valid || (!read_pending && pointer >= list_count);
  assign pair_last = row_pair && next_known && (!next_valid || next_entry.k[3:1] != kp);
  assign room = !result_ready && !select_end && !product_end;
  assign issue_mac = allowed && pair_match && (!pair_last || room);
  assign issue_token = allowed && !pair_match && (entry_valid || list_done) && room;
  assign pair_end = (issue_mac && pair_last) || issue_token;
  assign column_end = pair_end && kp == kpairs;
  assign flush = win_clear || column_end;

  // Prefetch entries
  assign entry_free = !entry_valid || (issue_mac && row_pair);
  assign entry_load = entry_free && next_valid;
  assign read_issue = !flush && !list_write && !read_pending && pointer < list_count
                   && (!next_valid || entry_load);

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      pointer <= pointer + 7'(read_issue);
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      next_valid <= 1'b0;
      next_entry <= '0;
    end else if (read_pending) begin
      next_valid <= 1'b1;
      next_entry <= list_rdata;
    end else if (entry_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      entry_valid <= 1'b0;
      entry <= '0;
    end else if (entry_free) begin
      entry_valid <= next_valid;
      entry <= next_entry;
    end
  end

  // Step rows, pairs and columns
  always_ff @(posedge gclk) begin
    if (!rst_n || flush)
      row_pair <= 1'b0;
    else if (issue_mac)
      row_pair <= !row_pair;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || flush)
      kp <= '0;
    else if (pair_end)
      kp <= kp + 3'd1;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || win_clear)
      work_slot <= '0;
    else if (column_end)
      work_slot <= work_slot + 2'd1;
  end

  // Select the activations of both rows
  assign tap_slot = work_slot + entry.kc - 2'd1;
  assign tap_row[0] = {1'b0, row_pair, 1'b0} + 3'(entry.kr);
  assign tap_row[1] = {1'b0, row_pair, 1'b1} + 3'(entry.kr);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_end <= 1'b0;
      select_index <= '0;
      select_weight <= '0;
      select_activation <= '0;
    end else begin
      select_valid <= issue_mac && !win_clear;
      select_end <= pair_end && !win_clear;
      select_index <= {row_pair, entry.k[0]};
      select_weight <= entry.weight;
      for (int r = 0; r < 2; r++)
        select_activation[r] <= activation[tap_slot][entry.c[3:2]][tap_row[r]];
    end
  end

  // Multiply by weight bytes
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_end <= 1'b0;
      product_index <= '0;
      product_high <= '0;
      product_low <= '0;
    end else begin
      product_valid <= select_valid && !win_clear;
      product_end <= select_end && !win_clear;
      product_index <= select_index;
      for (int r = 0; r < 2; r++) begin
        product_high[r] <= $signed(select_weight[15:8]) * $signed(select_activation[r]);
        product_low[r] <= $signed({1'b0, select_weight[7:0]}) * $signed(select_activation[r]);
      end
    end
  end

  // Accumulate
  // Rows 2p and 2p + 1 of channel k land in accumulators {p, 0, k} and {p, 1, k}.
  for (genvar r = 0; r < 2; r++) begin : g_terms
    assign high_term[r] = {{8{product_high[r][15]}}, product_high[r], 8'd0};
    assign low_term[r] = {{16{product_low[r][15]}}, product_low[r]};
  end

  always_comb begin
    accumulated = accumulator;
    if (product_valid) begin
      for (int r = 0; r < 2; r++)
        accumulated[{product_index[1], 1'(r), product_index[0]}] =
          accumulator[{product_index[1], 1'(r), product_index[0]}] + high_term[r] + low_term[r];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || win_clear || product_end)
      accumulator <= '0;
    else
      accumulator <= accumulated;
  end

  // Hand the pair to the correction store
  always_ff @(posedge gclk) begin
    if (!rst_n || win_clear) begin
      result_ready <= 1'b0;
      result <= '0;
    end else if (product_end) begin
      result_ready <= 1'b1;
      result <= accumulated;
    end else if (result_take) begin
      result_ready <= 1'b0;
    end
  end

  assign result_data = result[result_index];

  assign busy = allowed || select_valid || select_end || product_valid || product_end
             || result_ready;

endmodule
