// Processing element

module pe #(parameter int OFFSET = 0) (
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
  logic signed [7:0]  weight_operand;
  logic signed [7:0]  activation_operand;
  logic signed [15:0] product;
  logic [23:0]        psum_back;
  logic [23:0]        psum_sum;

  // Load the weight shadow, one group for each filter word
  for (genvar g = 0; g < 3; g++) begin : g_shadow
    localparam int First = (g == 0) ? 0 : 8*g - OFFSET;
    localparam int Last = (g == 2) ? 17 : 8*g + 7 - OFFSET;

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

  // Register the operands and the product
  clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply || !rst_n),
    .test_mode (test_mode),
    .gclk      (multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    if (!rst_n) begin
      weight_operand <= '0;
      activation_operand <= '0;
      product <= '0;
    end else begin
      weight_operand <= weight_pick;
      activation_operand <= activation_pick;
      product <= 16'(activation_operand) * 16'(weight_operand);
    end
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

  assign psum_sum = (restart ? 24'd0 : psum) + 24'(product);

  always_ff @(posedge psum_gclk) begin
    if (!rst_n) begin
      psum <= '0;
      psum_back <= '0;
    end else begin
      psum <= psum_back;
      psum_back <= psum_sum;
    end
  end

endmodule
