// Lane activation window

module lane_window (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      ifm_valid,
  input  logic [3:0]                ifm_tag,
  input  logic [31:0]               ifm_data,
  input  logic                      win_clear,
  input  logic                      win_shift,
  input  logic [1:0]                x_slot,
  output logic [3:0][3:0][5:0][7:0] activation
);

  logic            gclk;
  logic [1:0]      fill_slot;
  logic [5:0]      row_write;
  logic [5:0][7:0] row_byte;

  // Gate the clock
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ifm_valid || win_clear || !rst_n),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Map ifmap bytes to rows
  // A word in the shift cycle already belongs to the new column.
  assign fill_slot = x_slot + 2'd2 + 2'(win_shift);
  assign row_write[0] = ifm_valid && ifm_tag[3:2] == 2'd0;
  assign row_byte[0] = ifm_data[31:24];
  assign row_write[5] = ifm_valid && ifm_tag[3:2] == 2'd2;
  assign row_byte[5] = ifm_data[7:0];

  for (genvar r = 1; r < 5; r++) begin : g_own_rows
    assign row_write[r] = ifm_valid && ifm_tag[3:2] == 2'd1;
    assign row_byte[r] = ifm_data[8*(r-1) +: 8];
  end

  // Fill the window
  // Clear zeroes only slot 3, which holds column -1. The other slots are
  // written in full before a lane reads them.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < 4; s++) begin
      for (int m = 0; m < 4; m++) begin
        for (int r = 0; r < 6; r++) begin
          if (!rst_n || (win_clear && s == 3))
            activation[s][m][r] <= '0;
          else if (row_write[r] && fill_slot == 2'(s) && ifm_tag[1:0] == 2'(m))
            activation[s][m][r] <= row_byte[r];
        end
      end
    end
  end

endmodule
