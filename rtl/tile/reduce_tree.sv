// Partition reduction and requantization

module reduce_tree (
  input  logic         clk,
  input  logic         rst_n,

  // Layer configuration, steady during a layer
  input  logic         layer_start,
  input  logic [10:0]  ofmap_base,
  input  logic [15:0]  scale,
  input  logic [4:0]   shift,
  input  logic         relu,

  // Column sums, partition p in slice p
  input  logic [3:0]   col_valid,
  input  logic [3:0]   col_och,
  input  logic [511:0] col_data,

  // Bank write
  output logic         reduce_valid,
  output logic [10:0]  reduce_address,
  output logic [63:0]  reduce_data,
  output logic         word_written
);

  logic [3:0]   in_valid;
  logic [3:0]   in_och;
  logic [511:0] in_data;

  // Capture the column sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_och <= '0;
      in_data <= '0;
    end else begin
      in_valid <= col_valid;
      in_och <= col_och;
      in_data <= col_data;
    end
  end

  // Add three vectors without carry propagation
  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [46:0] carry;
    carry = (a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]);
    compress = {carry, 1'b0, a ^ b ^ c};
  endfunction

  logic        [47:0] pair_sum [4];
  logic        [47:0] pair_carry [4];
  logic        [47:0] quad_sum [4];
  logic        [47:0] quad_carry [4];
  logic               tree_valid;
  logic               tree_och;
  logic        [31:0] tree_sum [4];
  logic        [31:0] tree_carry [4];

  // Add the four partitions per column
  // The tree takes two cycles because a 32-bit carry chain alone fills most of a cycle at the slow corner.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      {pair_carry[j], pair_sum[j]} = compress(48'(in_data[32*j +: 32]), 48'(in_data[128 + 32*j +: 32]), 48'(in_data[256 + 32*j +: 32]));
      {quad_carry[j], quad_sum[j]} = compress(pair_sum[j], pair_carry[j], 48'(in_data[384 + 32*j +: 32]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_och <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        tree_sum[j] <= '0;
        tree_carry[j] <= '0;
      end
    end else begin
      tree_valid <= &in_valid;
      tree_och <= in_och[0];
      for (int j = 0; j < 4; j++) begin
        tree_sum[j] <= quad_sum[j][31:0];
        tree_carry[j] <= quad_carry[j][31:0];
      end
    end
  end

  logic               sum_valid;
  logic               sum_och;
  logic signed [31:0] sum [4];

  // Resolve the tree carries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_och <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        sum[j] <= '0;
      end
    end else begin
      sum_valid <= tree_valid;
      sum_och <= tree_och;
      for (int j = 0; j < 4; j++) begin
        sum[j] <= tree_sum[j] + tree_carry[j];
      end
    end
  end

  logic [17:0] scale_wide;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;

  // Recode the scale into radix-4 digits
  // The scale is unsigned, so two zero bits on top make the ninth digit 0 or +1.
  assign scale_wide = {2'b00, scale};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      logic high;
      logic middle;
      logic low;
      high = scale_wide[2*k + 1];
      middle = scale_wide[2*k];
      low = (k == 0) ? 1'b0 : scale_wide[2*k - 1];
      digit_one[k] = middle ^ low;
      digit_two[k] = (high && !middle && !low) || (!high && middle && low);
      digit_negative[k] = high;
    end
  end

  logic [47:0] term [4][9];

  // Form the partial products
  // A negative digit is taken as the inverted product, and its +1 goes into the free low bit of the next term.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 9; k++) begin
        logic [47:0] magnitude;
        magnitude = '0;
        if (digit_one[k]) begin
          magnitude = 48'(sum[j]);
        end else if (digit_two[k]) begin
          magnitude = 48'(sum[j]) << 1;
        end
        term[j][k] = (digit_negative[k] ? ~magnitude : magnitude) << (2 * k);
        if (k > 0) begin
          term[j][k][2*k - 2] = digit_negative[k - 1];
        end
      end
    end
  end

  logic [47:0] first [4][6];
  logic [47:0] second [4][4];
  logic [47:0] third [4][3];
  logic [47:0] reduced_sum [4];
  logic [47:0] reduced_carry [4];
  logic        partial_valid;
  logic        partial_och;
  logic [47:0] partial_sum [4];
  logic [47:0] partial_carry [4];

  // Reduce nine terms to two
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      {first[j][1], first[j][0]} = compress(term[j][0], term[j][1], term[j][2]);
      {first[j][3], first[j][2]} = compress(term[j][3], term[j][4], term[j][5]);
      {first[j][5], first[j][4]} = compress(term[j][6], term[j][7], term[j][8]);
      {second[j][1], second[j][0]} = compress(first[j][0], first[j][1], first[j][2]);
      {second[j][3], second[j][2]} = compress(first[j][3], first[j][4], first[j][5]);
      {third[j][1], third[j][0]} = compress(second[j][0], second[j][1], second[j][2]);
      third[j][2] = second[j][3];
      {reduced_carry[j], reduced_sum[j]} = compress(third[j][0], third[j][1], third[j][2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_och <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        partial_sum[j] <= '0;
        partial_carry[j] <= '0;
      end
    end else begin
      partial_valid <= sum_valid;
      partial_och <= sum_och;
      for (int j = 0; j < 4; j++) begin
        partial_sum[j] <= reduced_sum[j];
        partial_carry[j] <= reduced_carry[j];
      end
    end
  end

  logic               product_valid;
  logic               product_och;
  logic signed [47:0] product [4];

  // Resolve the product carries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_och <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        product[j] <= '0;
      end
    end else begin
      product_valid <= partial_valid;
      product_och <= partial_och;
      for (int j = 0; j < 4; j++) begin
        product[j] <= partial_sum[j] + partial_carry[j];
      end
    end
  end

  logic signed [48:0] stretched [4];
  logic               fits [4];
  logic signed [10:0] window [4];
  logic signed [9:0]  half [4];
  logic               negative [4];

  // Shift one place short and round with a narrow increment
  // Shifting {p, 0} by SHIFT and then halving t + 1 equals (p + 2**(SHIFT-1)) >>> SHIFT, and also p at SHIFT 0, so no wide rounding adder is needed.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stretched[j] = $signed({product[j], 1'b0}) >>> shift;
      fits[j] = stretched[j][48:9] == {40{stretched[j][48]}};
      window[j] = {stretched[j][9], stretched[j][9:0]} + 11'sd1;
      half[j] = window[j][10:1];
      negative[j] = fits[j] ? half[j][9] : stretched[j][48];
    end
  end

  logic               result_valid;
  logic               result_och;
  logic        [7:0]  result [4];

  // Clamp and saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_och <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        result[j] <= '0;
      end
    end else begin
      result_valid <= product_valid;
      result_och <= product_och;
      for (int j = 0; j < 4; j++) begin
        if (relu && negative[j]) begin
          result[j] <= 8'd0;
        end else if (fits[j] && half[j][9:7] == {3{half[j][9]}}) begin
          result[j] <= half[j][7:0];
        end else if (negative[j]) begin
          result[j] <= 8'h80;
        end else begin
          result[j] <= 8'h7f;
        end
      end
    end
  end

  // Assemble the word and request the write
  // Channel 0 lands in its bytes one cycle ahead of channel 1, which raises the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
      reduce_data <= '0;
    end else begin
      reduce_valid <= result_valid && result_och;
      for (int r = 0; r < 4; r++) begin
        if (result_valid && result_och == 1'b0) begin
          reduce_data[16*r +: 8] <= result[r];
        end
        if (result_valid && result_och == 1'b1) begin
          reduce_data[16*r + 8 +: 8] <= result[r];
        end
      end
    end
  end

  // Step the ofmap address after each write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_address <= '0;
      word_written <= 1'b0;
    end else begin
      if (layer_start) begin
        reduce_address <= ofmap_base;
      end else if (reduce_valid) begin
        reduce_address <= reduce_address + 11'd1;
      end
      word_written <= reduce_valid;
    end
  end

  // Check the lockstep partitions and the channel order
  assert property (@(posedge clk) disable iff (!rst_n) in_valid == {4{in_valid[0]}});
  assert property (@(posedge clk) disable iff (!rst_n) !in_valid[0] || in_och == {4{in_och[0]}});
  assert property (@(posedge clk) disable iff (!rst_n) !$past(rst_n && in_valid[0] && !in_och[0]) || (in_valid[0] && in_och[0]));

  // Check the bound from col_ to the bank write
  // The request comes 7 cycles after the input register and the bank writes it 2 edges later, which is 10 cycles after the partition's col_ register. A reset inside the window drops the step.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(in_valid[0] && !in_och[0], 7)
                   || reduce_valid
                   || !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)));

endmodule
