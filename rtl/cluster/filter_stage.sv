// Filter staging

module filter_stage (
  input  logic        clk,
  input  logic        rst_n,
  // The stage has no clock gate, so test_mode is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        load_valid,
  input  logic [7:0]  load_addr,
  input  logic [63:0] load_data,
  input  logic        prime,
  input  logic [2:0]  kpairs,
  input  logic        mac_valid,
  input  logic [1:0]  mac_pair,
  input  logic [1:0]  mac_tap,
  input  logic        mac_och,
  input  logic [2:0]  mac_kp,
  input  logic        mac_last,
  output logic        flt_valid,
  output logic [3:0]  flt_index,
  output logic [63:0] flt_data,
  output logic        flt_swap
);

  logic [4:0] step_index;
  logic [2:0] next_pair;
  logic [7:0] mac_address;
  logic       mac_read;
  logic [3:0] prime_count;
  logic       prime_read;
  logic       prime_swap;
  logic       read;
  logic [7:0] address;

  // Read the next pair during the first nine MAC cycles
  assign step_index = 5'(mac_pair) * 5'd6 + 5'(mac_tap) * 5'd2 + 5'(mac_och);
  assign next_pair = (mac_kp == kpairs) ? 3'd0 : mac_kp + 3'd1;
  assign mac_address = 8'(next_pair) * 8'd9 + 8'(step_index);
  assign mac_read = mac_valid && step_index < 5'd9;

  // Count the prime reads
  always_ff @(posedge clk) begin
    if (!rst_n)
      prime_count <= 4'd15;
    else if (prime)
      prime_count <= '0;
    else if (prime_count != 4'd15)
      prime_count <= prime_count + 4'd1;
  end

  assign prime_read = prime_count < 4'd9;
  assign prime_swap = prime_count == 4'd10;

  // Give a load write the port
  assign read = mac_read || prime_read;
  assign address = load_valid ? load_addr : (prime_read ? 8'(prime_count) : mac_address);

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (read || load_valid),
    .we    (load_valid),
    .addr  (address),
    .wdata (load_data),
    .rdata (flt_data)
  );

  // Present the word with its index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flt_valid <= 1'b0;
      flt_index <= '0;
    end else begin
      flt_valid <= read && !load_valid;
      flt_index <= prime_read ? prime_count : step_index[3:0];
    end
  end

  assign flt_swap = (mac_valid && mac_last) || prime_swap;

endmodule
