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

  logic [8:0]  column_one [4];
  logic [7:0]  column_two [4];
  logic [7:0]  column_negative [4];
  logic [4:0]  column_shift [4];
  logic        relu_held;

  // Hold the layer configuration
  // Each column gets its own copy of the digits and the shift, loaded from the copy before it, so that synthesis cannot merge the copies into one register with a wide fanout.
  // The copies agree three cycles after the layer start, well before the first column sum arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        column_one[j] <= '0;
        column_two[j] <= '0;
        column_negative[j] <= '0;
        column_shift[j] <= '0;
      end
      relu_held <= 1'b0;
    end else begin
      if (layer_start) begin
        column_one[0] <= digit_one;
        column_two[0] <= digit_two[7:0];
        column_negative[0] <= digit_negative[7:0];
        column_shift[0] <= shift;
        relu_held <= relu;
      end
      for (int j = 1; j < 4; j++) begin
        column_one[j] <= column_one[j - 1];
        column_two[j] <= column_two[j - 1];
        column_negative[j] <= column_negative[j - 1];
        column_shift[j] <= column_shift[j - 1];
      end
    end
  end

  logic [3:0]   in_valid;
  logic [3:0]   in_och;
  logic [511:0] in_data;

  // Capture the column sums
  // Data registers have no reset, because the valid bits alone mark a step. A reset would add about 1,800 flops to the reset tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_och <= '0;
    end else begin
      in_valid <= col_valid;
      in_och <= col_och;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= col_data;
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
  // Keep tree_carry and partial packed, so that every flop keeps its RTL bit name.
  // As unpacked arrays they became memories in synthesis, which dropped their constant low bits and renumbered the rest.
  logic   [3:0][31:0] tree_carry;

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
    end else begin
      tree_valid <= &in_valid;
      tree_och <= in_och[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      tree_sum[j] <= quad_sum[j][31:0];
      tree_carry[j] <= quad_carry[j][31:0];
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
    end else begin
      sum_valid <= tree_valid;
      sum_och <= tree_och;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      sum[j] <= tree_sum[j] + tree_carry[j];
    end
  end

  logic [47:0] term [4][9];

  // Form the partial products
  // A negative digit is taken as the inverted product, and its +1 goes into the free low bit of the next term.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 9; k++) begin
        logic        one;
        logic        two;
        logic        negative;
        logic [47:0] magnitude;
        one = column_one[j][k];
        two = (k < 8) ? column_two[j][k] : 1'b0;
        negative = (k < 8) ? column_negative[j][k] : 1'b0;
        magnitude = '0;
        if (one) begin
          magnitude = 48'(sum[j]);
        end else if (two) begin
          magnitude = 48'(sum[j]) << 1;
        end
        term[j][k] = (negative ? ~magnitude : magnitude) << (2 * k);
        if (k > 0) begin
          term[j][k][2*k - 2] = column_negative[j][k - 1];
        end
      end
    end
  end

  logic [47:0] first [4][6];
  logic [47:0] second [4][4];
  logic [47:0] third [4][3];
  logic        partial_valid;
  logic        partial_och;
  logic [3:0][2:0][47:0] partial;

  // Reduce nine terms to three
  // The last 3:2 level is left to the next stage to even out the depth of the two multiply stages.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      {first[j][1], first[j][0]} = compress(term[j][0], term[j][1], term[j][2]);
      {first[j][3], first[j][2]} = compress(term[j][3], term[j][4], term[j][5]);
      {first[j][5], first[j][4]} = compress(term[j][6], term[j][7], term[j][8]);
      {second[j][1], second[j][0]} = compress(first[j][0], first[j][1], first[j][2]);
      {second[j][3], second[j][2]} = compress(first[j][3], first[j][4], first[j][5]);
      {third[j][1], third[j][0]} = compress(second[j][0], second[j][1], second[j][2]);
      third[j][2] = second[j][3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_och <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
      partial_och <= sum_och;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      partial[j] <= {third[j][2], third[j][1], third[j][0]};
    end
  end

  logic        [47:0] product_sum [4];
  logic        [47:0] product_carry [4];
  logic               product_valid;
  logic               product_och;
  logic signed [47:0] product [4];

  // Reduce the last three terms and resolve the carries
  // A column's terms are copied out whole, because Icarus cannot index further into a packed array after a variable index.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0][47:0] terms;
      terms = partial[j];
      {product_carry[j], product_sum[j]} = compress(terms[0], terms[1], terms[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_och <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_och <= partial_och;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= product_sum[j] + product_carry[j];
    end
  end

  logic [48:0]        doubled [4];
  logic [9:0]         field [4];
  logic [39:0]        fit_mask [4];
  logic               fits [4];
  logic signed [10:0] window [4];

  // Shift one place short and round with a narrow increment
  // Halving t + 1, where t is the ten bits of {p, 0} from bit SHIFT, gives (p + 2**(SHIFT-1)) >>> SHIFT and also p at SHIFT 0, so no wide rounding adder is needed.
  // The fit is checked on the unshifted product, whose bits from SHIFT + 8 up must all equal the sign.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      doubled[j] = {product[j], 1'b0};
      field[j] = doubled[j][column_shift[j] +: 10];
      window[j] = {field[j][9], field[j]} + 11'sd1;
      fit_mask[j] = {40{1'b1}} << column_shift[j];
      fits[j] = ((product[j][47:8] ^ {40{product[j][47]}}) & fit_mask[j]) == '0;
    end
  end

  logic               result_valid;
  logic               result_och;
  logic signed [9:0]  result_half [4];
  logic               result_fits [4];
  logic               result_sign [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_och <= 1'b0;
    end else begin
      result_valid <= product_valid;
      result_och <= product_och;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      result_half[j] <= window[j][10:1];
      result_fits[j] <= fits[j];
      result_sign[j] <= product[j][47];
    end
  end

  logic       negative [4];
  logic [7:0] clamped [4];

  // Clamp and saturate
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      negative[j] = result_fits[j] ? result_half[j][9] : result_sign[j];
      if (relu_held && negative[j]) begin
        clamped[j] = 8'd0;
      end else if (result_fits[j] && result_half[j][9:7] == {3{result_half[j][9]}}) begin
        clamped[j] = result_half[j][7:0];
      end else if (negative[j]) begin
        clamped[j] = 8'h80;
      end else begin
        clamped[j] = 8'h7f;
      end
    end
  end

  // Assemble the word and request the write
  // Channel 0 lands in its bytes one cycle ahead of channel 1, which raises the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= result_valid && result_och;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (result_valid && result_och == 1'b0) begin
        reduce_data[16*r +: 8] <= clamped[r];
      end
      if (result_valid && result_och == 1'b1) begin
        reduce_data[16*r + 8 +: 8] <= clamped[r];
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

  // Check the column copies where they are used
  for (genvar j = 1; j < 4; j++) begin : g_copy_check
    assert property (@(posedge clk) disable iff (!rst_n) !sum_valid || column_one[j] == column_one[0]);
    assert property (@(posedge clk) disable iff (!rst_n) !sum_valid || column_two[j] == column_two[0]);
    assert property (@(posedge clk) disable iff (!rst_n) !sum_valid || column_negative[j] == column_negative[0]);
    assert property (@(posedge clk) disable iff (!rst_n) !product_valid || column_shift[j] == column_shift[0]);
  end

  // Check the bound from col_ to the bank write
  // The request comes 7 cycles after the input register and the bank writes it 2 edges later, which is 10 cycles after the partition's col_ register. A reset inside the window drops the step.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(in_valid[0] && !in_och[0], 7)
                   || reduce_valid
                   || !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)));

endmodule
