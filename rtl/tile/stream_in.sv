// Read stream engine

module stream_in (
  input  logic         clk,
  input  logic         rst_n,

  // Command handshake
  input  logic         cmd_toggle,
  input  logic         clear_toggle,
  input  logic         cfg_in_reset,
  output logic         cmd_seen,
  output logic         busy,
  output logic         busy_partition,
  output logic         done,

  // Load configuration
  input  logic [1:0]   load_target,
  input  logic [1:0]   load_partition,
  input  logic [10:0]  load_address,

  // Read stream pins
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic         rd_last,

  // Bank pair write
  output logic         load_write_valid,
  output logic [10:1]  load_write_address,
  output logic [127:0] load_write_data,
  input  logic         load_write_grant,

  // Partition word
  output logic         load_feed_valid,
  output logic [1:0]   load_feed_partition,
  output logic [1:0]   load_feed_kind,
  output logic [7:0]   load_feed_tag,
  output logic [63:0]  load_feed_data,
  input  logic         load_feed_grant
);

  logic       clear_seen;
  logic       start;
  logic       clear;
  logic       just_done;
  logic       finish;
  logic [1:0] target;
  logic [1:0] partition;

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

  // Latch the load configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
      partition <= '0;
    end else if (start) begin
      target <= load_target;
      partition <= load_partition;
    end
  end

  // Flag a running load into a partition
  // The latched target survives a register reset, so the register block's command rule reads it here.
  assign busy_partition = busy && target != 2'd0;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  // Capture the read stream pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= rd_valid && rd_ready;
      beat_data <= rd_data;
      beat_last <= rd_last;
    end
  end

  logic [2:0]   queue_valid;
  logic [2:0]   queue_valid_next;
  logic [127:0] queue_data [3];
  logic         queue_last [3];
  logic [4:0]   occupied;
  logic [2:0]   queue_fill;
  logic         head_valid;
  logic         pop;

  // Find the entry that takes the pin register's beat
  // Three entries keep a bank load at one beat a cycle although rd_ready comes from a register.
  assign occupied = {1'b0, queue_valid, 1'b1};
  assign head_valid = queue_valid[0];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (pop) begin
        queue_fill[i] = beat_valid && occupied[i + 1] && !occupied[i + 2];
        queue_valid_next[i] = queue_fill[i] || occupied[i + 2];
      end else begin
        queue_fill[i] = beat_valid && occupied[i] && !occupied[i + 1];
        queue_valid_next[i] = queue_fill[i] || queue_valid[i];
      end
    end
  end

  // Queue the beats behind the pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        queue_data[i] <= '0;
        queue_last[i] <= 1'b0;
      end
    end else begin
      queue_valid <= queue_valid_next;
      for (int i = 0; i < 3; i++) begin
        if (queue_fill[i]) begin
          queue_data[i] <= beat_data;
          queue_last[i] <= beat_last;
        end else if (pop && i < 2) begin
          queue_data[i] <= queue_data[i + 1];
          queue_last[i] <= queue_last[i + 1];
        end
      end
    end
  end

  logic last_taken;
  logic last_taken_next;
  logic busy_next;
  logic room;

  // Open rd_ready only with room for the beat in flight and the one that it admits
  // The pin term closes rd_ready right after the last beat, so the next load's first beat is never taken.
  assign busy_next = start || (busy && !finish);
  assign last_taken_next = !start && (last_taken || (beat_valid && beat_last));
  assign room = rd_ready ? !queue_valid_next[1] : !queue_valid_next[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
      rd_ready <= 1'b0;
    end else begin
      last_taken <= last_taken_next;
      rd_ready <= busy_next
                  && !last_taken_next
                  && room
                  && !(rd_valid && rd_ready && rd_last);
    end
  end

  logic [9:0] position;
  logic       filter_half;
  logic       clear_pending;
  logic [3:0] slot_open;
  logic [3:0] slot_done;
  logic [1:0] slot;
  logic       slot_single;
  logic       lane_target;

  // Find the next valid lane slot
  assign lane_target = target[1];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      slot_open[n] = queue_data[0][32*n + 31] && !slot_done[n];
    end
    slot = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (slot_open[n]) begin
        slot = 2'(n);
      end
    end
  end

  assign slot_single = slot_open != 4'd0 && (slot_open & (slot_open - 4'd1)) == 4'd0;

  // Drive the bank pair write
  assign load_write_valid = head_valid && target == 2'd0;
  assign load_write_address = position;
  assign load_write_data = queue_data[0];

  // Drive the partition word
  assign load_feed_partition = partition;
  assign load_feed_kind = target;

  always_comb begin
    load_feed_valid = 1'b0;
    load_feed_tag = position[7:0];
    load_feed_data = '0;
    if (target == 2'd1) begin
      load_feed_valid = head_valid;
      load_feed_data = filter_half ? queue_data[0][127:64] : queue_data[0][63:0];
    end else if (lane_target && clear_pending) begin
      load_feed_valid = 1'b1;
      load_feed_tag = 8'd0;
    end else if (lane_target) begin
      load_feed_valid = head_valid && slot_open != 4'd0;
      load_feed_data = {32'd0, queue_data[0][32*slot +: 32]};
    end
  end

  // Retire the head beat when its last word is granted
  always_comb begin
    if (target == 2'd0) begin
      pop = load_write_grant;
    end else if (target == 2'd1) begin
      pop = load_feed_grant && filter_half;
    end else begin
      pop = head_valid && !clear_pending && (slot_open == 4'd0 || (slot_single && load_feed_grant));
    end
  end

  assign finish = pop && queue_last[0];

  logic [9:0] start_position;

  // Start at the bank pair, the filter word or entry 0
  always_comb begin
    case (load_target)
      2'd0: start_position = load_address[10:1];
      2'd1: start_position = {2'd0, load_address[7:0]};
      default: start_position = '0;
    endcase
  end

  // Step the address or entry number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start) begin
      position <= start_position;
    end else if (target == 2'd0 && pop) begin
      position <= position + 10'd1;
    end else if (target == 2'd1 && load_feed_grant) begin
      position <= position + 10'd1;
    end else if (lane_target && load_feed_grant && !clear_pending && position[7:0] != 8'hff) begin
      position <= position + 10'd1;
    end
  end

  // Track the filter half, the clear word and the used slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_half <= 1'b0;
      clear_pending <= 1'b0;
      slot_done <= '0;
    end else begin
      if (start) begin
        filter_half <= 1'b0;
      end else if (target == 2'd1 && load_feed_grant) begin
        filter_half <= !filter_half;
      end
      if (start) begin
        clear_pending <= load_target[1];
      end else if (load_feed_grant) begin
        clear_pending <= 1'b0;
      end
      if (start || pop) begin
        slot_done <= '0;
      end else if (lane_target && load_feed_grant && !clear_pending) begin
        slot_done[slot] <= 1'b1;
      end
    end
  end

endmodule
