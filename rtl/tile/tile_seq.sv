// Layer sequencer

module tile_seq (
  input  logic        clk,
  input  logic        rst_n,

  // Command handshake
  input  logic        cmd_toggle,
  input  logic        clear_toggle,
  input  logic        cfg_in_reset,
  output logic        cmd_seen,
  output logic        busy,
  output logic        done,
  output logic [31:0] layer_cycles,

  // Layer registers
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_row_groups,
  input  logic [2:0]  cfg_out_pairs,
  input  logic [10:3] cfg_ifmap_base,
  input  logic [10:0] cfg_ofmap_base,
  input  logic [15:0] cfg_scale,
  input  logic [4:0]  cfg_shift,
  input  logic        cfg_relu,

  // Reduction
  output logic        layer_start,
  output logic [10:0] layer_ofmap_base,
  output logic [15:0] layer_scale,
  output logic [4:0]  layer_shift,
  output logic        layer_relu,
  input  logic        word_written,

  // Ifmap reads
  output logic        ifr_valid,
  output logic [10:0] ifr_addr,
  output logic        ifr_zero,
  output logic [2:0]  ifr_cp,
  output logic [1:0]  ifr_rowsrc,
  input  logic        ifr_grant,

  // Partition reset and status
  output logic        cluster_rst_n,
  input  logic [3:0]  sts_ready,
  input  logic [3:0]  sts_error,
  input  logic [3:0]  sts_hold,
  output logic [3:0]  part_ready,
  output logic [3:0]  part_error,

  // Step commands to every partition
  output logic [2:0]  seq_kpairs,
  output logic        seq_clear,
  output logic        seq_shift,
  output logic        seq_col_ready,
  output logic        seq_prime,
  output logic        seq_mac,
  output logic [1:0]  seq_pair,
  output logic [1:0]  seq_tap,
  output logic        seq_och,
  output logic [2:0]  seq_kp,
  output logic        seq_last
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_CLEAR,
    PHASE_LOAD,
    PHASE_MAC,
    PHASE_FINISH
  } phase_t;

  phase_t phase;

  // Drive the partition reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_rst_n <= 1'b0;
    end else begin
      cluster_rst_n <= 1'b1;
    end
  end

  logic [3:0] hold_seen;
  logic       hold_any;

  // Capture the partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ready <= '0;
      part_error <= '0;
      hold_seen <= '0;
    end else begin
      part_ready <= sts_ready;
      part_error <= sts_error;
      hold_seen <= sts_hold;
    end
  end

  assign hold_any = hold_seen != 4'd0;

  logic clear_seen;
  logic start;
  logic clear;
  logic just_done;

  // Follow the toggles
  // Both copies track their toggle in reset too, so a toggle seen in reset is dropped.
  assign start = !cfg_in_reset && cmd_toggle != cmd_seen;
  assign clear = !cfg_in_reset && clear_toggle != clear_seen;

  always_ff @(posedge clk) begin
    cmd_seen <= cmd_toggle;
    clear_seen <= clear_toggle;
  end

  logic [7:0] width;

  // Latch the layer configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= '0;
      seq_kpairs <= '0;
      layer_ofmap_base <= '0;
      layer_scale <= '0;
      layer_shift <= '0;
      layer_relu <= 1'b0;
      layer_start <= 1'b0;
    end else begin
      if (start) begin
        width <= cfg_width;
        seq_kpairs <= cfg_out_pairs;
        layer_ofmap_base <= cfg_ofmap_base;
        layer_scale <= cfg_scale;
        layer_shift <= cfg_shift;
        layer_relu <= cfg_relu;
      end
      layer_start <= start;
    end
  end

  logic       column_waiting;
  logic [1:0] settle;
  logic       column_arrived;
  logic       col_ready_sent;
  logic       x_done;
  logic [8:0] columns_left;
  logic       first_column_in;
  logic       beyond_image;
  logic       load_shift;
  logic       mac_col_ready;
  logic       mac_shift;
  logic       group_end;
  logic       first_group;
  logic [7:0] groups_left;

  // Decide the column commands
  // The column count runs from W at column 0 down to -1 at column W+1, the last one fetched in a group.
  assign column_arrived = column_waiting && settle == 2'd0;
  assign load_shift = phase == PHASE_LOAD && column_arrived;
  assign mac_col_ready = phase == PHASE_MAC && column_arrived && !col_ready_sent;
  assign mac_shift = phase == PHASE_MAC && x_done && col_ready_sent;
  assign group_end = mac_shift && columns_left[8];
  assign beyond_image = columns_left == 9'd0 || columns_left[8];

  logic at_step_end;
  logic mac_issue;
  logic step_issued;

  // Decide the MAC cycle
  // The position registers hold the last MAC issued, and the next one advances from them.
  assign at_step_end = seq_pair == 2'd2 && seq_tap == 2'd2 && !seq_och;
  assign mac_issue = phase == PHASE_MAC && !x_done && !hold_any;
  assign step_issued = mac_issue && at_step_end;

  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       layer_end;

  // Track the words still to be written
  assign outstanding_next = outstanding + 4'(step_issued) - 4'(word_written);
  assign layer_end = phase == PHASE_FINISH && (outstanding == 4'd0 || (outstanding == 4'd1 && word_written));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Step through the layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      seq_prime <= 1'b0;
      seq_clear <= 1'b0;
      seq_shift <= 1'b0;
      seq_col_ready <= 1'b0;
      columns_left <= '0;
      first_column_in <= 1'b0;
      col_ready_sent <= 1'b0;
      x_done <= 1'b0;
      first_group <= 1'b0;
      groups_left <= '0;
    end else begin
      seq_prime <= 1'b0;
      seq_clear <= 1'b0;
      seq_shift <= 1'b0;
      seq_col_ready <= 1'b0;
      if (start) begin
        phase <= PHASE_WAIT;
        first_group <= 1'b1;
        groups_left <= cfg_row_groups - 8'd1;
      end
      case (phase)
        PHASE_WAIT: begin
          if (part_ready == 4'hf) begin
            seq_prime <= 1'b1;
            phase <= PHASE_CLEAR;
          end
        end
        PHASE_CLEAR: begin
          seq_clear <= 1'b1;
          columns_left <= {1'b0, width};
          first_column_in <= 1'b0;
          phase <= PHASE_LOAD;
        end
        PHASE_FINISH: begin
          if (layer_end) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (mac_col_ready) begin
        seq_col_ready <= 1'b1;
        col_ready_sent <= 1'b1;
      end
      if (step_issued && seq_kp == seq_kpairs) begin
        x_done <= 1'b1;
      end
      if (load_shift || mac_shift) begin
        seq_shift <= 1'b1;
        columns_left <= columns_left - 9'd1;
        first_column_in <= 1'b1;
        col_ready_sent <= 1'b0;
        x_done <= 1'b0;
      end
      if (load_shift && first_column_in) begin
        phase <= PHASE_MAC;
      end
      if (group_end) begin
        first_group <= 1'b0;
        groups_left <= groups_left - 8'd1;
        if (groups_left == 8'd0)
          phase <= PHASE_FINISH;
        else
          phase <= PHASE_CLEAR;
      end
    end
  end

  // Issue the MAC cycles
  // Start from the last position of a step so that the first MAC cycle wraps to pair 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_mac <= 1'b0;
      seq_last <= 1'b0;
      seq_pair <= '0;
      seq_tap <= '0;
      seq_och <= 1'b0;
      seq_kp <= '0;
    end else begin
      seq_mac <= mac_issue;
      seq_last <= step_issued;
      if (start) begin
        seq_pair <= 2'd2;
        seq_tap <= 2'd2;
        seq_och <= 1'b1;
        seq_kp <= cfg_out_pairs;
      end else if (mac_issue) begin
        seq_och <= !seq_och;
        if (seq_och) begin
          if (seq_tap != 2'd2) begin
            seq_tap <= seq_tap + 2'd1;
          end else begin
            seq_tap <= 2'd0;
            if (seq_pair != 2'd2) begin
              seq_pair <= seq_pair + 2'd1;
            end else begin
              seq_pair <= 2'd0;
              seq_kp <= (seq_kp == seq_kpairs) ? 3'd0 : seq_kp + 3'd1;
            end
          end
        end
      end
    end
  end

  logic [10:0] column_address;
  logic [10:0] stride;
  logic        fetch_start;
  logic        fetch_beyond;
  logic        last_group;

  // Place the column in the ifmap
  // The group's last shift steps back one column instead of forward, which lands on column 0 of the next group.
  assign stride = {width, 3'b000};
  assign fetch_start = seq_clear || (seq_shift && (phase == PHASE_LOAD || phase == PHASE_MAC));
  assign last_group = groups_left == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_address <= '0;
    end else begin
      if (start) begin
        column_address <= {cfg_ifmap_base, 3'b000};
      end else if (group_end) begin
        column_address <= column_address - 11'd8;
      end else if (load_shift || mac_shift) begin
        column_address <= column_address + 11'd8;
      end
    end
  end

  // Request the 24 words of a column
  // Rows above the first group, below the last group and columns past the image are zero words. A column counts as arrived three cycles after its last grant, so that its col_ready or shift comes four cycles after that grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifr_valid <= 1'b0;
      ifr_addr <= '0;
      ifr_zero <= 1'b0;
      ifr_cp <= '0;
      ifr_rowsrc <= '0;
      fetch_beyond <= 1'b0;
      column_waiting <= 1'b0;
      settle <= '0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (load_shift || mac_col_ready) begin
        column_waiting <= 1'b0;
      end
      if (fetch_start) begin
        ifr_valid <= 1'b1;
        ifr_addr <= column_address - stride;
        ifr_zero <= first_group || beyond_image;
        ifr_cp <= '0;
        ifr_rowsrc <= '0;
        fetch_beyond <= beyond_image;
      end else if (ifr_valid && ifr_grant) begin
        if (ifr_cp != 3'd7) begin
          ifr_cp <= ifr_cp + 3'd1;
          ifr_addr <= ifr_addr + 11'd1;
        end else if (ifr_rowsrc != 2'd2) begin
          ifr_cp <= '0;
          ifr_rowsrc <= ifr_rowsrc + 2'd1;
          ifr_addr <= ifr_addr + stride - 11'd7;
          ifr_zero <= fetch_beyond || (ifr_rowsrc == 2'd1 && last_group);
        end else begin
          ifr_valid <= 1'b0;
          column_waiting <= 1'b1;
          settle <= 2'd2;
        end
      end
    end
  end

  logic [15:0] cycle_low;
  logic [15:0] cycle_high;
  logic        low_wraps;

  // Count the layer cycles
  // The count starts at 2 to include the start cycle and the current one. The upper half steps on a carry registered a cycle ahead, which keeps the adder short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_low <= '0;
      cycle_high <= '0;
      low_wraps <= 1'b0;
    end else if (start) begin
      cycle_low <= 16'd2;
      cycle_high <= '0;
      low_wraps <= 1'b0;
    end else if (busy) begin
      cycle_low <= cycle_low + 16'd1;
      low_wraps <= cycle_low == 16'hfffe;
      if (low_wraps) begin
        cycle_high <= cycle_high + 16'd1;
      end
    end
  end

  // Report busy, done and the layer time
  // A clear that arrives in the cycle after done was set comes from a W1C applied at that
  // same edge, which read the earlier event, so it is dropped to keep the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      just_done <= 1'b0;
      layer_cycles <= '0;
    end else begin
      just_done <= layer_end;
      if (start) begin
        busy <= 1'b1;
      end else if (layer_end) begin
        busy <= 1'b0;
      end
      if (layer_end) begin
        layer_cycles <= {cycle_high, cycle_low};
      end
      if (layer_end) begin
        done <= 1'b1;
      end else if (clear && !just_done) begin
        done <= 1'b0;
      end
    end
  end

  logic ifr_granted;

  assign ifr_granted = ifr_valid && ifr_grant;

  // Check the command rules
  assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));
  assert property (@(posedge clk) disable iff (!rst_n) !$past(hold_any) || !seq_mac);
  assert property (@(posedge clk) disable iff (!rst_n) !(seq_shift && seq_mac));
  assert property (@(posedge clk) disable iff (!rst_n) !(word_written && outstanding == 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(seq_shift || seq_col_ready)
                   || !(ifr_granted || $past(ifr_granted, 1) || $past(ifr_granted, 2) || $past(ifr_granted, 3)));

  /* verilator lint_off TICKCOUNT */
  for (genvar delay = 1; delay <= 14; delay++) begin : g_prime_gap
    assert property (@(posedge clk) disable iff (!rst_n) !seq_mac || !$past(seq_prime, delay));
  end
  /* verilator lint_on TICKCOUNT */

endmodule
