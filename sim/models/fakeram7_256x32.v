// Behavioural model of fakeram7_256x32

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];

  // A write replaces the word, and the read port returns the old word in a
  // write cycle. The output is unknown after a cycle without ce_in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
