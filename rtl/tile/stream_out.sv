// Write stream engine

module stream_out (
  input  logic         clk,
  input  logic         rst_n,

  // Command handshake
  input  logic         cmd_toggle,
  input  logic         clear_toggle,
  input  logic         cfg_in_reset,
  output logic         cmd_seen,
  output logic         busy,
  output logic         done,

  // Drain configuration, address bit 0 used as 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  drain_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   drain_beats_m1,

  // Write stream pins
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,
  output logic         wr_last,

  // Bank pair read
  output logic         drain_read_valid,
  output logic [10:1]  drain_read_address,
  input  logic         drain_read_grant,
  input  logic         drain_return_valid,
  input  logic [127:0] drain_return_data
);

  logic clear_seen;
  logic start;
  logic clear;
  logic just_done;
  logic finish;

  // Detect the command and done clear toggles
  assign start = !cfg_in_reset && cmd_toggle != cmd_seen && !busy;
  assign clear = !cfg_in_reset && clear_toggle != clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_in_reset) begin
      cmd_seen <= cmd_toggle;
      clear_seen <= clear_toggle;
    end else begin
      if (start) begin
        cmd_seen <= cmd_toggle;
      end
      clear_seen <= clear_toggle;
    end
  end

  // Track busy and done
  // A clear that arrives in the cycle after done was set comes from a W1C applied at that
  // same edge, which read the earlier event, so it is dropped to keep the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      just_done <= 1'b0;
    end else begin
      just_done <= finish;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        done <= 1'b1;
      end else if (clear && !just_done) begin
        done <= 1'b0;
      end
    end
  end

  logic       issuing;
  logic [9:0] remaining;
  logic [2:0] credit;
  logic       last_access;
  logic       last_return;
  logic       accept;

  // Read while the queue has room for every read in flight
  // Four entries cover the two-cycle bank read and the credit return, so a drain runs at one beat a cycle.
  assign drain_read_valid = issuing && credit != 3'd0;
  assign accept = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      remaining <= '0;
      drain_read_address <= '0;
      credit <= 3'd4;
      last_access <= 1'b0;
      last_return <= 1'b0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
        remaining <= drain_beats_m1;
        drain_read_address <= drain_address[10:1];
      end else if (drain_read_grant) begin
        issuing <= remaining != 10'd0;
        remaining <= remaining - 10'd1;
        drain_read_address <= drain_read_address + 10'd1;
      end
      credit <= credit - 3'(drain_read_grant) + 3'(accept);
      last_access <= drain_read_grant && remaining == 10'd0;
      last_return <= last_access;
    end
  end

  logic [127:0] queue_data [4];
  logic         queue_last [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queue_count;

  // Queue the returned beats in a ring of four
  // The credits keep a slot free for every read in flight, so a returned beat is always written.
  // wr_ready moves only the read pointer and the count, which keeps the input port off the data registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue_data[i] <= '0;
        queue_last[i] <= 1'b0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (drain_return_valid) begin
        queue_data[write_pointer] <= drain_return_data;
        queue_last[write_pointer] <= last_return;
        write_pointer <= write_pointer + 2'd1;
      end
      if (accept) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(drain_return_valid) - 3'(accept);
    end
  end

  // Drive the pins from the oldest entry
  assign wr_valid = queue_count != 3'd0;
  assign wr_data = queue_data[read_pointer];
  assign wr_last = queue_last[read_pointer];
  assign finish = accept && wr_last;

endmodule
