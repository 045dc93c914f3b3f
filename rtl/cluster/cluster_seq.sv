// Partition sequencer

module cluster_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] seq_kpairs,
  input  logic       seq_clear,
  input  logic       seq_shift,
  input  logic       seq_col_ready,
  input  logic       seq_prime,
  input  logic       seq_mac,
  input  logic [1:0] seq_pair,
  input  logic [1:0] seq_tap,
  input  logic       seq_och,
  input  logic [2:0] seq_kp,
  input  logic       seq_last,
  output logic       mac_valid,
  output logic       mac_last,
  output logic [1:0] mac_pair,
  output logic [1:0] mac_tap,
  output logic       mac_och,
  output logic [2:0] mac_kp,
  output logic [4:0] mac_tag,
  output logic       win_clear,
  output logic       win_shift,
  output logic       col_ready,
  output logic       prime,
  output logic [2:0] kpairs,
  output logic [1:0] x_slot,
  output logic [4:0] step_tag,
  input  logic       step_loaded,
  input  logic       step_done,
  input  logic       path_busy,
  input  logic [3:0] backlog,
  input  logic       list_error,
  output logic       sts_ready,
  output logic       sts_busy,
  output logic       sts_hold,
  output logic [3:0] sts_backlog,
  output logic       sts_error
);

  logic [4:0] last_tag;
  logic       paused_late;
  logic       late;
  logic       in_step;
  logic [1:0] steps_open;

  // Register the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_last <= 1'b0;
      mac_pair <= '0;
      mac_tap <= '0;
      mac_och <= 1'b0;
      mac_kp <= '0;
      win_clear <= 1'b0;
      win_shift <= 1'b0;
      col_ready <= 1'b0;
      prime <= 1'b0;
      kpairs <= '0;
    end else begin
      mac_valid <= seq_mac;
      mac_last <= seq_last;
      mac_pair <= seq_pair;
      mac_tap <= seq_tap;
      mac_och <= seq_och;
      mac_kp <= seq_kp;
      win_clear <= seq_clear;
      win_shift <= seq_shift;
      col_ready <= seq_col_ready;
      prime <= seq_prime;
      kpairs <= seq_kpairs;
    end
  end

  // Count columns
  // The count starts at -2 because two columns are preloaded before x = 0.
  always_ff @(posedge clk) begin
    if (!rst_n || win_clear)
      x_slot <= 2'd2;
    else if (win_shift)
      x_slot <= x_slot + 2'd1;
  end

  assign mac_tag = {x_slot, mac_kp};

  // Track the MAC step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tag <= '0;
      paused_late <= 1'b0;
    end else if (mac_valid) begin
      last_tag <= mac_tag;
      paused_late <= mac_pair[1] && !mac_last;
    end
  end

  // Raise hold from index 12
  // Index 12 and up is exactly kernel row 2. Three more MAC cycles can
  // arrive before the hold takes effect, so index 16 and 17 wait.
  assign step_tag = mac_valid ? mac_tag : last_tag;
  assign late = mac_valid ? mac_pair[1] && !mac_last : paused_late;

  // Count open steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_step <= 1'b0;
      steps_open <= '0;
    end else begin
      if (mac_valid)
        in_step <= !mac_last;
      steps_open <= steps_open + 2'(mac_valid && mac_last) - 2'(step_done);
    end
  end

  // Drive the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_busy <= 1'b0;
      sts_hold <= 1'b0;
      sts_backlog <= '0;
      sts_error <= 1'b0;
    end else begin
      sts_ready <= 1'b1;
      sts_busy <= path_busy || in_step || (steps_open != 2'd0);
      sts_hold <= late && !step_loaded;
      sts_backlog <= backlog;
      sts_error <= list_error;
    end
  end

  // Check the last MAC has its corrections
  assert property (@(posedge clk) disable iff (!rst_n) !(mac_valid && mac_last) || step_loaded);

endmodule
