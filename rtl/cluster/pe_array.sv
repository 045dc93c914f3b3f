// PE array

module pe_array #(parameter int COLS = 4) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               mac_valid,
  input  logic [1:0]         mac_pair,
  input  logic [1:0]         mac_tap,
  input  logic               mac_och,
  input  logic               mac_last,
  input  logic [4:0]         mac_tag,
  input  logic               win_clear,
  input  logic               win_shift,
  input  logic               ifm_valid,
  input  logic [3:0]         ifm_tag,
  input  logic [31:0]        ifm_data,
  input  logic               flt_valid,
  input  logic [3:0]         flt_index,
  input  logic [63:0]        flt_data,
  input  logic               flt_swap,
  output logic               sum_valid,
  output logic               sum_och,
  output logic [4:0]         sum_tag,
  output logic [COLS*32-1:0] sum_data
);

  localparam int ROWS = 4;

  // Row source and byte of image row 4*g + offset
  function automatic int source_of(int offset);
    if (offset < 0)
      return 0;
    else if (offset < 4)
      return 1;
    else
      return 2;
  endfunction

  function automatic int byte_of(int offset);
    if (offset < 0)
      return offset + 4;
    else if (offset < 4)
      return offset;
    else
      return offset - 4;
  endfunction

  function automatic logic [24:0] majority(logic [24:0] a, logic [24:0] b, logic [24:0] c);
    return (a & b) | (c & (a | b));
  endfunction

  logic                       mac_delayed;
  logic                       first_delayed;
  logic [3:0]                 last_delayed;
  logic                       multiply;
  logic                       rotate;
  logic                       restart;
  logic [17:0]                weight_select;
  logic [8:0]                 activation_select;
  logic [ROWS-1:0][2:0]       ifm_hit;
  logic [8:0]                 flt_hit;
  logic [ROWS-1:0][143:0]     flt_bytes;
  logic [ROWS-1:0][COLS+1:0]  window_write;
  logic [7:0]                 window_byte [ROWS][COLS+2];
  logic [23:0]                window [ROWS][COLS+2];
  logic [ROWS-1:0][1:0][7:0]  edge_shadow;
  logic [ROWS-1:0][1:0][23:0] edge_window;
  logic                       edge_gclk;
  logic [23:0]                psum [ROWS][COLS];
  logic [COLS-1:0][25:0]      partial_sum;
  logic [COLS-1:0][25:0]      partial_carry;
  logic                       compress_gclk;
  logic                       sum_load;
  logic                       sum_gclk;

  // Delay the MAC controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_delayed <= 1'b0;
      first_delayed <= 1'b0;
      last_delayed <= '0;
      rotate <= 1'b0;
      restart <= 1'b0;
    end else begin
      mac_delayed <= mac_valid;
      first_delayed <= mac_pair == 2'd0 && mac_tap == 2'd0;
      last_delayed <= {last_delayed[2:0], mac_valid && mac_last};
      rotate <= mac_delayed || last_delayed[1];
      restart <= first_delayed;
    end
  end

  assign multiply = mac_valid || mac_delayed;

  // Decode the operand position once for every PE
  for (genvar t = 0; t < 18; t++) begin : g_weight_select
    assign weight_select[t] = mac_pair == 2'(t / 6) && mac_tap == 2'((t % 6) / 2) && mac_och == 1'(t % 2);
  end

  for (genvar i = 0; i < 9; i++) begin : g_activation_select
    assign activation_select[i] = mac_pair == 2'(i / 3) && mac_tap == 2'(i % 3);
  end

  // Each PE keeps the window of its own image row (4*g + j) and reads those of
  // its two neighbours, so every image row is held once. The array keeps the
  // rows just above and below the group itself.
  for (genvar r = 0; r < ROWS; r++) begin : g_window_row
    for (genvar s = 0; s < 3; s++) begin : g_source
      assign ifm_hit[r][s] = ifm_valid && ifm_tag == 4'(4*s + r);
    end

    for (genvar i = 0; i < COLS + 2; i++) begin : g_window
      assign window_write[r][i] = ifm_hit[r][source_of(i - 1)];
      assign window_byte[r][i] = ifm_data[8*byte_of(i - 1) +: 8];
    end
  end

  // Decode the filter word
  for (genvar k = 0; k < 9; k++) begin : g_filter_word
    assign flt_hit[k] = flt_valid && flt_index == 4'(k);
  end

  // Give each PE row its 18 filter bytes
  for (genvar r = 0; r < ROWS; r++) begin : g_filter_row
    for (genvar s = 0; s < 18; s++) begin : g_filter_byte
      assign flt_bytes[r][8*s +: 8] = flt_data[8*((18*r + s) % 8) +: 8];
    end
  end

  // Hold the rows above and below the group
  clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (win_shift || win_clear || !rst_n),
    .test_mode (test_mode),
    .gclk      (edge_gclk)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_edge
    for (genvar e = 0; e < 2; e++) begin : g_side
      logic shadow_gclk;

      clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    (window_write[r][e*(COLS+1)] || win_clear || !rst_n),
        .test_mode (test_mode),
        .gclk      (shadow_gclk)
      );

      always_ff @(posedge shadow_gclk) begin
        if (!rst_n || win_clear)
          edge_shadow[r][e] <= '0;
        else
          edge_shadow[r][e] <= window_byte[r][e*(COLS+1)];
      end

      always_ff @(posedge edge_gclk) begin
        if (!rst_n || win_clear)
          edge_window[r][e] <= '0;
        else
          edge_window[r][e] <= {edge_shadow[r][e], edge_window[r][e][23:8]};
      end
    end
  end

  // Place the PEs
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign window[r][0] = edge_window[r][0];
    assign window[r][COLS+1] = edge_window[r][1];

    for (genvar j = 0; j < COLS; j++) begin : g_column
      pe #(.FIRST_LANE((18*r) % 8)) u_pe (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .multiply          (multiply),
        .weight_select     (weight_select),
        .activation_select (activation_select),
        .rotate            (rotate),
        .restart           (restart),
        .win_clear         (win_clear),
        .win_shift         (win_shift),
        .ifm_write         (window_write[r][j+1]),
        .ifm_byte          (window_byte[r][j+1]),
        .flt_write         (flt_hit[(18*r)/8 +: 3]),
        .flt_bytes         (flt_bytes[r]),
        .flt_swap          (flt_swap),
        .window_above      (window[r][j]),
        .window_below      (window[r][j+2]),
        .window            (window[r][j+1]),
        .psum              (psum[r][j])
      );
    end
  end

  // Compress the four rows of each column into a sum and a carry word
  clock_gate u_compress_gate (
    .clk       (clk),
    .enable    (last_delayed[2] || last_delayed[3] || !rst_n),
    .test_mode (test_mode),
    .gclk      (compress_gclk)
  );

  for (genvar j = 0; j < COLS; j++) begin : g_compress
    logic [25:0] row [4];
    logic [25:0] first_sum;
    logic [25:0] first_carry;

    for (genvar r = 0; r < ROWS; r++) begin : g_extend
      assign row[r] = 26'(signed'(psum[r][j]));
    end

    assign first_sum = row[0] ^ row[1] ^ row[2];
    assign first_carry = {majority(row[0][24:0], row[1][24:0], row[2][24:0]), 1'b0};

    always_ff @(posedge compress_gclk) begin
      if (!rst_n) begin
        partial_sum[j] <= '0;
        partial_carry[j] <= '0;
      end else begin
        partial_sum[j] <= first_sum ^ first_carry ^ row[3];
        partial_carry[j] <= {majority(first_sum[24:0], first_carry[24:0], row[3][24:0]), 1'b0};
      end
    end
  end

  // Channel 0 sums leave 5 cycles after the mac_last cycle and channel 1 sums
  // one cycle later. The front partial sums hold each channel for exactly the
  // cycle in which the compressor takes it.
  assign sum_load = last_delayed[3] || (sum_valid && !sum_och);

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load || !rst_n),
    .test_mode (test_mode),
    .gclk      (sum_gclk)
  );

  for (genvar j = 0; j < COLS; j++) begin : g_column_sum
    always_ff @(posedge sum_gclk) begin
      if (!rst_n)
        sum_data[32*j +: 32] <= '0;
      else
        sum_data[32*j +: 32] <= 32'(signed'(partial_sum[j] + partial_carry[j]));
    end
  end

  // Present the channels in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_och <= 1'b0;
      sum_tag <= '0;
    end else begin
      sum_valid <= sum_load;
      sum_och <= sum_valid && !sum_och;
      if (mac_valid && mac_last)
        sum_tag <= mac_tag;
    end
  end

  // Check the command order that the pipeline relies on
  assert property (@(posedge clk) disable iff (!rst_n) !(mac_valid && win_shift));
  assert property (@(posedge clk) disable iff (!rst_n) !(ifm_valid && win_clear));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(mac_valid && mac_last) || (mac_pair == 2'd2 && mac_tap == 2'd2 && mac_och));

endmodule
