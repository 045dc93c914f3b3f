// Correction store

module correction_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_clear,
  input  logic [2:0]  kpairs,
  input  logic [1:0]  x_slot,
  input  logic [1:0]  lane_ready,
  input  logic [31:0] lane0_data,
  input  logic [31:0] lane1_data,
  output logic [2:0]  lane_index,
  output logic        lane_take,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [31:0] read_data,
  output logic [31:0] done,
  input  logic        done_clear,
  input  logic [4:0]  done_clear_tag,
  output logic [3:0]  backlog,
  output logic        busy
);

  logic        fetch;
  logic        fetch_next;
  logic        started;
  logic        write_valid;
  logic        write_go;
  logic        write_last;
  logic [2:0]  write_index;
  logic [31:0] write_data;
  logic [1:0]  slot;
  logic [2:0]  kp;
  logic [1:0]  ahead;

  // Add the two partial corrections
  // Both lanes finish pairs in the same order, so the store counts the
  // column slot and pair itself.
  assign fetch_next = fetch && (!write_valid || write_go);
  assign lane_take = fetch_next && lane_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || win_clear) begin
      fetch <= 1'b0;
      lane_index <= '0;
    end else if (!fetch) begin
      fetch <= &lane_ready;
    end else if (fetch_next) begin
      fetch <= lane_index != 3'd7;
      lane_index <= lane_index + 3'd1;
    end
  end

  // Write the pair
  // The first write of a pair waits while the fold reads, because lanes a
  // column ahead would otherwise take the port from the step that the array
  // needs next. Once started, the eight writes go first.
  assign write_go = write_valid && (started || !read_request);
  assign write_last = write_go && write_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || win_clear) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_data <= '0;
      started <= 1'b0;
    end else begin
      write_valid <= fetch_next || (write_valid && !write_go);
      if (fetch_next) begin
        write_index <= lane_index;
        write_data <= lane0_data + lane1_data;
      end
      started <= write_go && !write_last || (started && !write_go);
    end
  end

  // Advance after the eighth write
  always_ff @(posedge clk) begin
    if (!rst_n || win_clear) begin
      slot <= '0;
      kp <= '0;
    end else if (write_last) begin
      if (kp == kpairs) begin
        slot <= slot + 2'd1;
        kp <= '0;
      end else begin
        kp <= kp + 3'd1;
      end
    end
  end

  // Arbitrate the SRAM port
  assign read_grant = read_request && !write_go;

  sram_256x32 u_ram (
    .clk   (clk),
    .ce    (write_go || read_request),
    .we    (write_go),
    .addr  (write_go ? {slot, kp, write_index} : read_address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // Mark finished steps
  always_ff @(posedge clk) begin
    if (!rst_n || win_clear) begin
      done <= '0;
    end else begin
      if (write_last)
        done[{slot, kp}] <= 1'b1;
      if (done_clear)
        done[done_clear_tag] <= 1'b0;
    end
  end

  // Count unfinished pairs
  assign ahead = slot - x_slot;
  assign backlog = ahead == 2'd0 ? 4'(kpairs) + 4'd1 - 4'(kp) : 4'd0;

  assign busy = fetch || write_valid;

endmodule
