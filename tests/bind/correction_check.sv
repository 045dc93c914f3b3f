// Correction port check

module correction_check (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            win_clear,
  input  logic [2:0]      kpairs,
  input  logic            ram_ce,
  input  logic            ram_we,
  input  logic [7:0]      ram_addr,
  input  logic [31:0]     ram_wdata,
  input  logic            capture_valid,
  input  logic            capture_bank,
  input  logic [2:0]      capture_index,
  input  logic [1:0][4:0] bank_tag,
  input  logic [31:0]     read_data
);

  logic [31:0] shadow [256];
  logic [255:0] fresh;

  logic        pending;
  logic [7:0]  pending_address;
  logic [31:0] pending_word;
  logic        pending_fresh;
  logic [2:0]  pending_kpairs;

  int unsigned checked;
  int unsigned misses;

  logic read;
  assign read = ram_ce && !ram_we;

  // Follow the write port
  // A write in a clear cycle still lands in the SRAM, but the clear drops its
  // done bit, so the word is not fresh.
  always_ff @(posedge clk) begin
    if (ram_ce && ram_we)
      shadow[ram_addr] <= ram_wdata;

    if (capture_valid && pending)
      fresh[pending_address] <= 1'b0;
    if (ram_ce && ram_we)
      fresh[ram_addr] <= 1'b1;
    if (!rst_n || win_clear)
      fresh <= '0;
  end

  // Record each granted read
  // The fold registers a grant only outside reset and clear, and the wrapper
  // returns the word one cycle after the grant.
  always_ff @(posedge clk) begin
    pending <= read && rst_n && !win_clear;
    pending_address <= ram_addr;
    pending_word <= shadow[ram_addr];
    pending_fresh <= fresh[ram_addr];
    pending_kpairs <= kpairs;
  end

  // Check the word that the fold takes
  always_ff @(posedge clk) begin
    if (capture_valid && !pending) begin
      misses++;
      $error("correction check: fold took a word with no read granted in the cycle before");
    end else if (pending && !capture_valid) begin
      misses++;
      $error("correction check: read of address 0x%02h was not taken by the fold", pending_address);
    end else if (capture_valid) begin
      checked++;

      if (pending_address[5:3] > pending_kpairs) begin
        misses++;
        $error("correction check: read of address 0x%02h outside the layer (pair %0d, last pair %0d)",
               pending_address, pending_address[5:3], pending_kpairs);
      end else if (!pending_fresh) begin
        misses++;
        $error("correction check: read of address 0x%02h, not written since the last clear or read",
               pending_address);
      end

      if ({bank_tag[capture_bank], capture_index} != pending_address) begin
        misses++;
        $error("correction check: read of address 0x%02h goes to step 0x%02h slot %0d",
               pending_address, bank_tag[capture_bank], capture_index);
      end

      if (read_data != pending_word) begin
        misses++;
        $error("correction check: fold took 0x%08h from address 0x%02h, shadow holds 0x%08h",
               read_data, pending_address, pending_word);
      end
    end
  end

  // Report the count
  final begin
    $display("correction check %m: %0d reads checked, %0d misses", checked, misses);
    if (checked == 0)
      $error("correction check: no read checked");
  end

endmodule
