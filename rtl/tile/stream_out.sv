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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        done <= 1'b1;
      end else if (clear) begin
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

  logic [3:0]   queue_valid;
  logic [127:0] queue_data [4];
  logic         queue_last [4];
  logic [5:0]   occupied;
  logic [3:0]   queue_fill;

  // Find the entry that takes a returned beat
  assign occupied = {1'b0, queue_valid, 1'b1};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (accept) begin
        queue_fill[i] = drain_return_valid && occupied[i + 1] && !occupied[i + 2];
      end else begin
        queue_fill[i] = drain_return_valid && occupied[i] && !occupied[i + 1];
      end
    end
  end

  // Queue the returned beats, with entry 0 driving the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      for (int i = 0; i < 4; i++) begin
        queue_data[i] <= '0;
        queue_last[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (queue_fill[i]) begin
          queue_valid[i] <= 1'b1;
          queue_data[i] <= drain_return_data;
          queue_last[i] <= last_return;
        end else if (accept) begin
          queue_valid[i] <= occupied[i + 2];
          if (i < 3) begin
            queue_data[i] <= queue_data[i + 1];
            queue_last[i] <= queue_last[i + 1];
          end
        end
      end
    end
  end

  assign wr_valid = queue_valid[0];
  assign wr_data = queue_data[0];
  assign wr_last = queue_last[0];
  assign finish = accept && wr_last;

endmodule
