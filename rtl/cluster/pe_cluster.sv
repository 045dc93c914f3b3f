// PE cluster partition

module pe_cluster #(
  parameter int COLS = 4
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out,
  input  logic               xb_valid,
  input  logic [1:0]         xb_kind,
  input  logic [7:0]         xb_tag,
  input  logic [63:0]        xb_data,
  input  logic [2:0]         seq_kpairs,
  input  logic               seq_clear,
  input  logic               seq_shift,
  input  logic               seq_col_ready,
  input  logic               seq_prime,
  input  logic               seq_mac,
  input  logic [1:0]         seq_pair,
  input  logic [1:0]         seq_tap,
  input  logic               seq_och,
  input  logic [2:0]         seq_kp,
  input  logic               seq_last,
  output logic               col_valid,
  output logic               col_och,
  output logic [32*COLS-1:0] col_data,
  output logic               sts_ready,
  output logic               sts_busy,
  output logic               sts_hold,
  output logic [3:0]         sts_backlog,
  output logic               sts_error
);

  logic               rst_q;
  logic               xb_q_valid;
  logic [1:0]         xb_q_kind;
  logic [7:0]         xb_q_tag;
  logic [63:0]        xb_q_data;
  logic               ifm_valid;
  logic               flt_load;
  logic [1:0]         list_valid;

  logic               mac_valid;
  logic               mac_last;
  logic [1:0]         mac_pair;
  logic [1:0]         mac_tap;
  logic               mac_och;
  logic [2:0]         mac_kp;
  logic [4:0]         mac_tag;
  logic               win_clear;
  logic               win_shift;
  logic               col_ready;
  logic               prime;
  logic [2:0]         kpairs;
  logic [1:0]         x_slot;

  logic               flt_valid;
  logic [3:0]         flt_index;
  logic [63:0]        flt_data;
  logic               flt_swap;
  logic               sum_valid;
  logic               sum_och;
  logic [4:0]         sum_tag;
  logic [COLS*32-1:0] sum_data;

  logic [1:0]         result_ready;
  logic [1:0][31:0]   result_data;
  logic [2:0]         result_index;
  logic               result_take;
  logic [1:0]         lane_busy;
  logic [1:0]         lane_error;
  logic               read_request;
  logic [7:0]         read_address;
  logic               read_grant;
  logic [31:0]        read_data;
  logic [31:0]        done;
  logic               done_clear;
  logic [4:0]         done_clear_tag;
  logic [3:0]         backlog;
  logic               store_busy;
  logic               fold_busy;
  logic [4:0]         step_tag;
  logic               step_loaded;

  // Tie off scan outputs
  assign scan_out = '0;

  // Register the reset
  always_ff @(posedge core_clk)
    rst_q <= rst_n;

  // Register the crossbar word
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      xb_q_valid <= 1'b0;
      xb_q_kind <= '0;
      xb_q_tag <= '0;
      xb_q_data <= '0;
    end else begin
      xb_q_valid <= xb_valid;
      xb_q_kind <= xb_kind;
      xb_q_tag <= xb_tag;
      xb_q_data <= xb_data;
    end
  end

  // Decode the word kind
  assign ifm_valid = xb_q_valid && xb_q_kind == 2'd0;
  assign flt_load = xb_q_valid && xb_q_kind == 2'd1;
  assign list_valid[0] = xb_q_valid && xb_q_kind == 2'd2;
  assign list_valid[1] = xb_q_valid && xb_q_kind == 2'd3;

  // Sequence the partition
  cluster_seq u_seq (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .seq_kpairs    (seq_kpairs),
    .seq_clear     (seq_clear),
    .seq_shift     (seq_shift),
    .seq_col_ready (seq_col_ready),
    .seq_prime     (seq_prime),
    .seq_mac       (seq_mac),
    .seq_pair      (seq_pair),
    .seq_tap       (seq_tap),
    .seq_och       (seq_och),
    .seq_kp        (seq_kp),
    .seq_last      (seq_last),
    .mac_valid     (mac_valid),
    .mac_last      (mac_last),
    .mac_pair      (mac_pair),
    .mac_tap       (mac_tap),
    .mac_och       (mac_och),
    .mac_kp        (mac_kp),
    .mac_tag       (mac_tag),
    .win_clear     (win_clear),
    .win_shift     (win_shift),
    .col_ready     (col_ready),
    .prime         (prime),
    .kpairs        (kpairs),
    .x_slot        (x_slot),
    .step_tag      (step_tag),
    .step_loaded   (step_loaded),
    .step_done     (sum_valid && sum_och),
    .path_busy     ((|lane_busy) || store_busy || fold_busy),
    .backlog       (backlog),
    .list_error    (|lane_error),
    .sts_ready     (sts_ready),
    .sts_busy      (sts_busy),
    .sts_hold      (sts_hold),
    .sts_backlog   (sts_backlog),
    .sts_error     (sts_error)
  );

  // Stage filter rows
  filter_stage u_filter (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .test_mode  (test_mode),
    .load_valid (flt_load),
    .load_addr  (xb_q_tag),
    .load_data  (xb_q_data),
    .prime      (prime),
    .kpairs     (kpairs),
    .mac_valid  (mac_valid),
    .mac_pair   (mac_pair),
    .mac_tap    (mac_tap),
    .mac_och    (mac_och),
    .mac_kp     (mac_kp),
    .mac_last   (mac_last),
    .flt_valid  (flt_valid),
    .flt_index  (flt_index),
    .flt_data   (flt_data),
    .flt_swap   (flt_swap)
  );

  // Place the array
  pe_array #(
    .COLS (COLS)
  ) u_array (
    .clk       (core_clk),
    .rst_n     (rst_q),
    .test_mode (test_mode),
    .mac_valid (mac_valid),
    .mac_pair  (mac_pair),
    .mac_tap   (mac_tap),
    .mac_och   (mac_och),
    .mac_last  (mac_last),
    .mac_tag   (mac_tag),
    .win_clear (win_clear),
    .win_shift (win_shift),
    .ifm_valid (ifm_valid),
    .ifm_tag   (xb_q_tag[3:0]),
    .ifm_data  (xb_q_data[31:0]),
    .flt_valid (flt_valid),
    .flt_index (flt_index),
    .flt_data  (flt_data),
    .flt_swap  (flt_swap),
    .sum_valid (sum_valid),
    .sum_och   (sum_och),
    .sum_tag   (sum_tag),
    .sum_data  (sum_data)
  );

  logic [3:0][3:0][5:0][7:0] lane_activation;

  // Hold one activation window for both lanes
  // Both lanes capture the same ifmap words into the same slots, so they share one copy.
  lane_window u_window (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .test_mode  (test_mode),
    .ifm_valid  (ifm_valid),
    .ifm_tag    (xb_q_tag[3:0]),
    .ifm_data   (xb_q_data[31:0]),
    .win_clear  (win_clear),
    .win_shift  (win_shift),
    .x_slot     (x_slot),
    .activation (lane_activation)
  );

  // Place the outlier lanes
  for (genvar n = 0; n < 2; n++) begin : g_lane
    outlier_lane u_lane (
      .clk              (core_clk),
      .rst_n            (rst_q),
      .test_mode        (test_mode),
      .list_valid       (list_valid[n]),
      .list_tag         (xb_q_tag),
      .list_entry_valid (xb_q_data[31]),
      .list_entry       (xb_q_data[27:0]),
      .activation       (lane_activation),
      .win_clear        (win_clear),
      .win_shift        (win_shift),
      .col_ready        (col_ready),
      .kpairs           (kpairs),
      .x_slot           (x_slot),
      .result_index     (result_index),
      .result_take      (result_take),
      .result_ready     (result_ready[n]),
      .result_data      (result_data[n]),
      .busy             (lane_busy[n]),
      .list_error       (lane_error[n])
    );
  end

  // Store corrections
  correction_store u_store (
    .clk            (core_clk),
    .rst_n          (rst_q),
    .win_clear      (win_clear),
    .kpairs         (kpairs),
    .x_slot         (x_slot),
    .lane_ready     (result_ready),
    .lane0_data     (result_data[0]),
    .lane1_data     (result_data[1]),
    .lane_index     (result_index),
    .lane_take      (result_take),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .done           (done),
    .done_clear     (done_clear),
    .done_clear_tag (done_clear_tag),
    .backlog        (backlog),
    .busy           (store_busy)
  );

  // Fold corrections into the sums
  column_fold #(
    .COLS (COLS)
  ) u_fold (
    .clk            (core_clk),
    .rst_n          (rst_q),
    .win_clear      (win_clear),
    .kpairs         (kpairs),
    .step_tag       (step_tag),
    .step_loaded    (step_loaded),
    .done           (done),
    .done_clear     (done_clear),
    .done_clear_tag (done_clear_tag),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .sum_valid      (sum_valid),
    .sum_och        (sum_och),
    .sum_tag        (sum_tag),
    .sum_data       (sum_data),
    .col_valid      (col_valid),
    .col_och        (col_och),
    .col_data       (col_data),
    .busy           (fold_busy)
  );

endmodule
