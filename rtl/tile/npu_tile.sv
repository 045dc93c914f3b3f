// Convolution tile

module npu_tile (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // Fabric read stream
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic         rd_last,

  // Fabric write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,
  output logic         wr_last,

  // AXI4-Lite slave
  // Protection, strobes and the byte offset are accepted and ignored, because every write updates a whole register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // Scan
  // Chains 0 to 3 pass the four partitions here. Chains 4 to 7 are stitched through the tile's own flops
  // after placement, so scan_in[7:4] is unread in the RTL.
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic core_reset_n;
  logic cfg_reset_n;
  logic core_in_reset;
  logic cfg_in_reset;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_reset_n)
  );

  assign core_in_reset = !core_reset_n;
  assign cfg_in_reset = !cfg_reset_n;

  // Tie off the own chains
  // Stitching after placement replaces these ties with the chains of the tile's own flops.
  assign scan_out[7:4] = 4'd0;

  logic        layer_cmd_toggle;
  logic        layer_clear_toggle;
  logic        layer_cmd_seen;
  logic        layer_busy;
  logic        layer_done;
  logic [31:0] layer_cycles;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_row_groups;
  logic [2:0]  cfg_out_pairs;
  logic [10:3] cfg_ifmap_base;
  logic [10:0] cfg_ofmap_base;
  logic [15:0] cfg_scale;
  logic [4:0]  cfg_shift;
  logic        cfg_relu;
  logic        load_cmd_toggle;
  logic        load_clear_toggle;
  logic        load_cmd_seen;
  logic        load_busy;
  logic        load_busy_partition;
  logic        load_done;
  logic [1:0]  load_target;
  logic [1:0]  load_partition;
  logic [10:0] load_address;
  logic        drain_cmd_toggle;
  logic        drain_clear_toggle;
  logic        drain_cmd_seen;
  logic        drain_busy;
  logic        drain_done;
  logic [10:0] drain_address;
  logic [9:0]  drain_beats_m1;
  logic [3:0]  part_ready;
  logic [3:0]  part_error;

  axil_regs u_regs (
    .clk                (cfg_clk),
    .rst_n              (cfg_reset_n),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr[11:2]),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata[26:0]),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr[11:2]),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .irq                (irq),
    .core_in_reset      (core_in_reset),
    .part_ready         (part_ready),
    .part_error         (part_error),
    .layer_cycles       (layer_cycles),
    .layer_cmd_toggle   (layer_cmd_toggle),
    .layer_clear_toggle (layer_clear_toggle),
    .layer_cmd_seen     (layer_cmd_seen),
    .layer_busy         (layer_busy),
    .layer_done         (layer_done),
    .layer_width        (cfg_width),
    .layer_row_groups   (cfg_row_groups),
    .layer_out_pairs    (cfg_out_pairs),
    .ifmap_base         (cfg_ifmap_base),
    .ofmap_base         (cfg_ofmap_base),
    .requant_scale      (cfg_scale),
    .requant_shift      (cfg_shift),
    .requant_relu       (cfg_relu),
    .load_cmd_toggle    (load_cmd_toggle),
    .load_clear_toggle  (load_clear_toggle),
    .load_cmd_seen      (load_cmd_seen),
    .load_busy          (load_busy),
    .load_busy_partition (load_busy_partition),
    .load_done          (load_done),
    .load_target        (load_target),
    .load_partition     (load_partition),
    .load_address       (load_address),
    .drain_cmd_toggle   (drain_cmd_toggle),
    .drain_clear_toggle (drain_clear_toggle),
    .drain_cmd_seen     (drain_cmd_seen),
    .drain_busy         (drain_busy),
    .drain_done         (drain_done),
    .drain_address      (drain_address),
    .drain_beats_m1     (drain_beats_m1)
  );

  logic        layer_start;
  logic [10:0] layer_ofmap_base;
  logic [15:0] layer_scale;
  logic [4:0]  layer_shift;
  logic        layer_relu;
  logic        word_written;
  logic        ifr_valid;
  logic [10:0] ifr_addr;
  logic        ifr_zero;
  logic [2:0]  ifr_cp;
  logic [1:0]  ifr_rowsrc;
  logic        ifr_grant;
  logic        cluster_rst_n;
  logic [3:0]  sts_ready;
  logic [3:0]  sts_error;
  logic [3:0]  sts_hold;
  logic [2:0]  seq_kpairs;
  logic        seq_clear;
  logic        seq_shift;
  logic        seq_col_ready;
  logic        seq_prime;
  logic        seq_mac;
  logic [1:0]  seq_pair;
  logic [1:0]  seq_tap;
  logic        seq_och;
  logic [2:0]  seq_kp;
  logic        seq_last;

  tile_seq u_seq (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cmd_toggle       (layer_cmd_toggle),
    .clear_toggle     (layer_clear_toggle),
    .cfg_in_reset     (cfg_in_reset),
    .cmd_seen         (layer_cmd_seen),
    .busy             (layer_busy),
    .done             (layer_done),
    .layer_cycles     (layer_cycles),
    .cfg_width        (cfg_width),
    .cfg_row_groups   (cfg_row_groups),
    .cfg_out_pairs    (cfg_out_pairs),
    .cfg_ifmap_base   (cfg_ifmap_base),
    .cfg_ofmap_base   (cfg_ofmap_base),
    .cfg_scale        (cfg_scale),
    .cfg_shift        (cfg_shift),
    .cfg_relu         (cfg_relu),
    .layer_start      (layer_start),
    .layer_ofmap_base (layer_ofmap_base),
    .layer_scale      (layer_scale),
    .layer_shift      (layer_shift),
    .layer_relu       (layer_relu),
    .word_written     (word_written),
    .ifr_valid        (ifr_valid),
    .ifr_addr         (ifr_addr),
    .ifr_zero         (ifr_zero),
    .ifr_cp           (ifr_cp),
    .ifr_rowsrc       (ifr_rowsrc),
    .ifr_grant        (ifr_grant),
    .cluster_rst_n    (cluster_rst_n),
    .sts_ready        (sts_ready),
    .sts_error        (sts_error),
    .sts_hold         (sts_hold),
    .part_ready       (part_ready),
    .part_error       (part_error),
    .seq_kpairs       (seq_kpairs),
    .seq_clear        (seq_clear),
    .seq_shift        (seq_shift),
    .seq_col_ready    (seq_col_ready),
    .seq_prime        (seq_prime),
    .seq_mac          (seq_mac),
    .seq_pair         (seq_pair),
    .seq_tap          (seq_tap),
    .seq_och          (seq_och),
    .seq_kp           (seq_kp),
    .seq_last         (seq_last)
  );

  logic         load_write_valid;
  logic [10:1]  load_write_address;
  logic [127:0] load_write_data;
  logic         load_write_grant;
  logic         load_feed_valid;
  logic [1:0]   load_feed_partition;
  logic [1:0]   load_feed_kind;
  logic [7:0]   load_feed_tag;
  logic [63:0]  load_feed_data;
  logic         load_feed_grant;

  stream_in u_stream_in (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .cmd_toggle          (load_cmd_toggle),
    .clear_toggle        (load_clear_toggle),
    .cfg_in_reset        (cfg_in_reset),
    .cmd_seen            (load_cmd_seen),
    .busy                (load_busy),
    .busy_partition      (load_busy_partition),
    .done                (load_done),
    .load_target         (load_target),
    .load_partition      (load_partition),
    .load_address        (load_address),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_data             (rd_data),
    .rd_last             (rd_last),
    .load_write_valid    (load_write_valid),
    .load_write_address  (load_write_address),
    .load_write_data     (load_write_data),
    .load_write_grant    (load_write_grant),
    .load_feed_valid     (load_feed_valid),
    .load_feed_partition (load_feed_partition),
    .load_feed_kind      (load_feed_kind),
    .load_feed_tag       (load_feed_tag),
    .load_feed_data      (load_feed_data),
    .load_feed_grant     (load_feed_grant)
  );

  logic         drain_read_valid;
  logic [10:1]  drain_read_address;
  logic         drain_read_grant;
  logic         drain_return_valid;
  logic [127:0] drain_return_data;

  stream_out u_stream_out (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .cmd_toggle         (drain_cmd_toggle),
    .clear_toggle       (drain_clear_toggle),
    .cfg_in_reset       (cfg_in_reset),
    .cmd_seen           (drain_cmd_seen),
    .busy               (drain_busy),
    .done               (drain_done),
    .drain_address      (drain_address),
    .drain_beats_m1     (drain_beats_m1),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_data            (wr_data),
    .wr_last            (wr_last),
    .drain_read_valid   (drain_read_valid),
    .drain_read_address (drain_read_address),
    .drain_read_grant   (drain_read_grant),
    .drain_return_valid (drain_return_valid),
    .drain_return_data  (drain_return_data)
  );

  logic         reduce_valid;
  logic [10:0]  reduce_address;
  logic [63:0]  reduce_data;
  logic [3:0]   col_valid;
  logic [3:0]   col_och;
  logic [511:0] col_data;

  reduce_tree u_reduce (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .layer_start    (layer_start),
    .ofmap_base     (layer_ofmap_base),
    .scale          (layer_scale),
    .shift          (layer_shift),
    .relu           (layer_relu),
    .col_valid      (col_valid),
    .col_och        (col_och),
    .col_data       (col_data),
    .reduce_valid   (reduce_valid),
    .reduce_address (reduce_address),
    .reduce_data    (reduce_data),
    .word_written   (word_written)
  );

  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_row;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata;
  logic [3:0]   xb_valid;
  logic [7:0]   xb_kind;
  logic [31:0]  xb_tag;
  logic [255:0] xb_data;

  bank_xbar u_xbar (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .reduce_valid        (reduce_valid),
    .reduce_address      (reduce_address),
    .reduce_data         (reduce_data),
    .ifr_valid           (ifr_valid),
    .ifr_addr            (ifr_addr),
    .ifr_zero            (ifr_zero),
    .ifr_cp              (ifr_cp),
    .ifr_rowsrc          (ifr_rowsrc),
    .ifr_grant           (ifr_grant),
    .load_write_valid    (load_write_valid),
    .load_write_address  (load_write_address),
    .load_write_data     (load_write_data),
    .load_write_grant    (load_write_grant),
    .load_feed_valid     (load_feed_valid),
    .load_feed_partition (load_feed_partition),
    .load_feed_kind      (load_feed_kind),
    .load_feed_tag       (load_feed_tag),
    .load_feed_data      (load_feed_data),
    .load_feed_grant     (load_feed_grant),
    .drain_read_valid    (drain_read_valid),
    .drain_read_address  (drain_read_address),
    .drain_read_grant    (drain_read_grant),
    .drain_return_valid  (drain_return_valid),
    .drain_return_data   (drain_return_data),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_row            (bank_row),
    .bank_wdata          (bank_wdata),
    .bank_rdata          (bank_rdata),
    .xb_valid            (xb_valid),
    .xb_kind             (xb_kind),
    .xb_tag              (xb_tag),
    .xb_data             (xb_data)
  );

  // Connect the eight banks
  glb_bank u_bank0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .row       (bank_row[7:0]),
    .wdata     (bank_wdata[63:0]),
    .rdata     (bank_rdata[63:0])
  );

  glb_bank u_bank1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .row       (bank_row[15:8]),
    .wdata     (bank_wdata[127:64]),
    .rdata     (bank_rdata[127:64])
  );

  glb_bank u_bank2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[2]),
    .we        (bank_we[2]),
    .row       (bank_row[23:16]),
    .wdata     (bank_wdata[191:128]),
    .rdata     (bank_rdata[191:128])
  );

  glb_bank u_bank3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[3]),
    .we        (bank_we[3]),
    .row       (bank_row[31:24]),
    .wdata     (bank_wdata[255:192]),
    .rdata     (bank_rdata[255:192])
  );

  glb_bank u_bank4 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[4]),
    .we        (bank_we[4]),
    .row       (bank_row[39:32]),
    .wdata     (bank_wdata[319:256]),
    .rdata     (bank_rdata[319:256])
  );

  glb_bank u_bank5 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[5]),
    .we        (bank_we[5]),
    .row       (bank_row[47:40]),
    .wdata     (bank_wdata[383:320]),
    .rdata     (bank_rdata[383:320])
  );

  glb_bank u_bank6 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[6]),
    .we        (bank_we[6]),
    .row       (bank_row[55:48]),
    .wdata     (bank_wdata[447:384]),
    .rdata     (bank_rdata[447:384])
  );

  glb_bank u_bank7 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .ce        (bank_ce[7]),
    .we        (bank_we[7]),
    .row       (bank_row[63:56]),
    .wdata     (bank_wdata[511:448]),
    .rdata     (bank_rdata[511:448])
  );

  logic [3:0] cluster0_scan_out;
  logic [3:0] cluster1_scan_out;
  logic [3:0] cluster2_scan_out;

  // Connect the four partitions
  // Each of chains 0 to 3 runs from scan_in through the partitions in name order to scan_out.
  // Busy and backlog have no reader in the tile.
  /* verilator lint_off PINCONNECTEMPTY */
  pe_cluster u_cluster0 (
    .core_clk      (core_clk),
    .rst_n         (cluster_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (cluster0_scan_out),
    .xb_valid      (xb_valid[0]),
    .xb_kind       (xb_kind[1:0]),
    .xb_tag        (xb_tag[7:0]),
    .xb_data       (xb_data[63:0]),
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
    .col_valid     (col_valid[0]),
    .col_och       (col_och[0]),
    .col_data      (col_data[127:0]),
    .sts_ready     (sts_ready[0]),
    .sts_busy      (),
    .sts_hold      (sts_hold[0]),
    .sts_backlog   (),
    .sts_error     (sts_error[0])
  );

  pe_cluster u_cluster1 (
    .core_clk      (core_clk),
    .rst_n         (cluster_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (cluster0_scan_out),
    .scan_out      (cluster1_scan_out),
    .xb_valid      (xb_valid[1]),
    .xb_kind       (xb_kind[3:2]),
    .xb_tag        (xb_tag[15:8]),
    .xb_data       (xb_data[127:64]),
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
    .col_valid     (col_valid[1]),
    .col_och       (col_och[1]),
    .col_data      (col_data[255:128]),
    .sts_ready     (sts_ready[1]),
    .sts_busy      (),
    .sts_hold      (sts_hold[1]),
    .sts_backlog   (),
    .sts_error     (sts_error[1])
  );

  pe_cluster u_cluster2 (
    .core_clk      (core_clk),
    .rst_n         (cluster_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (cluster1_scan_out),
    .scan_out      (cluster2_scan_out),
    .xb_valid      (xb_valid[2]),
    .xb_kind       (xb_kind[5:4]),
    .xb_tag        (xb_tag[23:16]),
    .xb_data       (xb_data[191:128]),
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
    .col_valid     (col_valid[2]),
    .col_och       (col_och[2]),
    .col_data      (col_data[383:256]),
    .sts_ready     (sts_ready[2]),
    .sts_busy      (),
    .sts_hold      (sts_hold[2]),
    .sts_backlog   (),
    .sts_error     (sts_error[2])
  );

  pe_cluster u_cluster3 (
    .core_clk      (core_clk),
    .rst_n         (cluster_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (cluster2_scan_out),
    .scan_out      (scan_out[3:0]),
    .xb_valid      (xb_valid[3]),
    .xb_kind       (xb_kind[7:6]),
    .xb_tag        (xb_tag[31:24]),
    .xb_data       (xb_data[255:192]),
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
    .col_valid     (col_valid[3]),
    .col_och       (col_och[3]),
    .col_data      (col_data[511:384]),
    .sts_ready     (sts_ready[3]),
    .sts_busy      (),
    .sts_hold      (sts_hold[3]),
    .sts_backlog   (),
    .sts_error     (sts_error[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
