// Global buffer bank

module glb_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  row,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // Keep the clock running in reset
  clock_gate u_gate (
    .clk       (clk),
    .enable    (ce | !rst_n),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  sram_256x64 u_ram (
    .clk   (gclk),
    .ce    (ce),
    .we    (we),
    .addr  (row),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
