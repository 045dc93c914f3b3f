// Processing element

module pe #(parameter int FIRST_LANE = 0) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         multiply,
  input  logic [17:0]  weight_select,
  input  logic [8:0]   activation_select,
  input  logic         rotate,
  input  logic         restart,
  input  logic         win_clear,
  input  logic         win_shift,
  input  logic         ifm_write,
  input  logic [7:0]   ifm_byte,
  input  logic [2:0]   flt_write,
  input  logic [143:0] flt_bytes,
  input  logic         flt_swap,
  input  logic [23:0]  window_above,
  input  logic [23:0]  window_below,
  output logic [23:0]  window,
  output logic [23:0]  psum
);

  function automatic logic [14:0] majority(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return (a & b) | (c & (a | b));
  endfunction

  logic [2:0]         shadow_gclk;
  logic               live_gclk;
  logic               window_gclk;
  logic               window_shadow_gclk;
  logic               multiply_gclk;
  logic               psum_gclk;
  logic [143:0]       shadow_weight;
  logic [143:0]       live_weight;
  logic [7:0]         window_shadow;
  logic [71:0]        rows;
  logic [7:0]         weight_pick;
  logic [7:0]         activation_pick;
  logic [8:0]         weight_bits;
  logic [7:0]         activation_operand;
  logic [3:0]         digit_negative;
  logic [3:0]         digit_one;
  logic [3:0]         digit_two;
  logic [3:0][8:0]    partial;
  logic [15:0]        negate;
  logic [3:0][15:0]   placed;
  logic [15:0]        first_sum;
  logic [15:0]        first_carry;
  logic [15:0]        second_sum;
  logic [15:0]        second_carry;
  logic [15:0]        third_sum;
  logic [15:0]        third_carry;
  logic [15:0]        product;
  logic [16:0]        low_sum;
  logic [7:0]         high_step;
  logic [7:0]         back_high;
  logic [15:0]        back_low;
  logic               back_carry;
  logic               back_sign;

  // Load the weight shadow, one group for each of the row's three filter words
  for (genvar g = 0; g < 3; g++) begin : g_shadow
    localparam int First = (g == 0) ? 0 : 8*g - FIRST_LANE;
    localparam int Last = (g == 2) ? 17 : 8*g + 7 - FIRST_LANE;

    logic [8*(Last-First)+7:0] group;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (flt_write[g] || !rst_n),
      .test_mode (test_mode),
      .gclk      (shadow_gclk[g])
    );

    always_ff @(posedge shadow_gclk[g]) begin
      if (!rst_n)
        group <= '0;
      else
        group <= flt_bytes[8*Last+7 : 8*First];
    end

    assign shadow_weight[8*Last+7 : 8*First] = group;
  end

  // Swap in the next filter rows
  clock_gate u_live_gate (
    .clk       (clk),
    .enable    (flt_swap || !rst_n),
    .test_mode (test_mode),
    .gclk      (live_gclk)
  );

  always_ff @(posedge live_gclk) begin
    if (!rst_n)
      live_weight <= '0;
    else
      live_weight <= shadow_weight;
  end

  // Load the window shadow
  clock_gate u_window_shadow_gate (
    .clk       (clk),
    .enable    (ifm_write || win_clear || !rst_n),
    .test_mode (test_mode),
    .gclk      (window_shadow_gclk)
  );

  always_ff @(posedge window_shadow_gclk) begin
    if (!rst_n || win_clear)
      window_shadow <= '0;
    else
      window_shadow <= ifm_byte;
  end

  // Shift the window
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (win_shift || win_clear || !rst_n),
    .test_mode (test_mode),
    .gclk      (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    if (!rst_n || win_clear)
      window <= '0;
    else
      window <= {window_shadow, window[23:8]};
  end

  // Select the operands
  assign rows = {window_below, window, window_above};

  always_comb begin
    weight_pick = '0;
    for (int t = 0; t < 18; t++)
      weight_pick = weight_pick | (live_weight[8*t +: 8] & {8{weight_select[t]}});
  end

  always_comb begin
    activation_pick = '0;
    for (int i = 0; i < 9; i++)
      activation_pick = activation_pick | (rows[8*i +: 8] & {8{activation_select[i]}});
  end

  // Register the activation and the weight as radix-4 digits
  clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply || !rst_n),
    .test_mode (test_mode),
    .gclk      (multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    if (!rst_n) begin
      activation_operand <= '0;
      digit_negative <= '0;
      digit_one <= '0;
      digit_two <= '0;
    end else begin
      activation_operand <= activation_pick;
      for (int i = 0; i < 4; i++) begin
        digit_negative[i] <= weight_bits[2*i+2] && !(weight_bits[2*i+1] && weight_bits[2*i]);
        digit_one[i] <= weight_bits[2*i+1] ^ weight_bits[2*i];
        digit_two[i] <= weight_bits[2*i+2] ? !(weight_bits[2*i+1] || weight_bits[2*i])
                                           : weight_bits[2*i+1] && weight_bits[2*i];
      end
    end
  end

  assign weight_bits = {weight_pick, 1'b0};

  // Form the partial products
  for (genvar i = 0; i < 4; i++) begin : g_partial
    logic [8:0] magnitude;

    assign magnitude = digit_two[i] ? {activation_operand, 1'b0}
                     : (digit_one[i] ? {activation_operand[7], activation_operand} : 9'd0);
    assign partial[i] = digit_negative[i] ? ~magnitude : magnitude;
  end

  // Compress the partial products and the negation bits
  assign negate = {9'd0, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0,
                   digit_negative[0]};

  for (genvar i = 0; i < 4; i++) begin : g_place
    assign placed[i] = 16'(signed'(partial[i])) << (2*i);
  end

  assign first_sum = placed[0] ^ placed[1] ^ placed[2];
  assign first_carry = {majority(placed[0][14:0], placed[1][14:0], placed[2][14:0]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ placed[3];
  assign second_carry = {majority(first_sum[14:0], first_carry[14:0], placed[3][14:0]), 1'b0};
  assign third_sum = second_sum ^ second_carry ^ negate;
  assign third_carry = {majority(second_sum[14:0], second_carry[14:0], negate[14:0]), 1'b0};

  // Multiply
  always_ff @(posedge multiply_gclk) begin
    if (!rst_n)
      product <= '0;
    else
      product <= third_sum + third_carry;
  end

  // Steps alternate between channel 0 and 1, so the two partial sums take
  // turns at the front. The array rotates them once more after a step, which
  // moves channel 1 to the front for the column adder.
  clock_gate u_psum_gate (
    .clk       (clk),
    .enable    (rotate || !rst_n),
    .test_mode (test_mode),
    .gclk      (psum_gclk)
  );

  // Add the product to the low 16 bits only, so the accumulate path stays short.
  // The carry and the product's sign wait in the back register and reach the
  // high byte as the sum moves to the front.
  assign low_sum = restart ? {1'b0, product} : {1'b0, psum[15:0]} + {1'b0, product};
  assign high_step = {{7{back_sign && !back_carry}}, back_sign ^ back_carry};

  always_ff @(posedge psum_gclk) begin
    if (!rst_n) begin
      psum <= '0;
      back_high <= '0;
      back_low <= '0;
      back_carry <= 1'b0;
      back_sign <= 1'b0;
    end else begin
      psum <= {back_high + high_step, back_low};
      back_high <= restart ? 8'd0 : psum[23:16];
      back_low <= low_sum[15:0];
      back_carry <= low_sum[16];
      back_sign <= product[15];
    end
  end

endmodule
