// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  // Sample the pin through two flops
  // These two flops have no reset of their own because the pin is their data.
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    rst_out_n <= stage;
  end

endmodule
