// Tile unknown-output check

`timescale 1ns / 1ps

module npu_tile_xcheck_tb;

  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] IRQ_ENABLE = 12'h00C;
  localparam [11:0] LAYER_SHAPE = 12'h010;
  localparam [11:0] IFMAP_BASE = 12'h014;
  localparam [11:0] OFMAP_BASE = 12'h018;
  localparam [11:0] REQUANT = 12'h01C;
  localparam [11:0] LOAD_CTRL = 12'h020;
  localparam [11:0] DRAIN_CTRL = 12'h024;
  localparam [11:0] LAYER_CYCLES = 12'h028;
  localparam [11:0] PARTITION_STATUS = 12'h02C;
  localparam [31:0] LAYER_START = 32'h001;
  localparam [31:0] LOAD_START = 32'h002;
  localparam [31:0] DRAIN_START = 32'h004;
  localparam [31:0] LAYER_DONE = 32'h002;
  localparam [31:0] LOAD_DONE = 32'h010;
  localparam [31:0] DRAIN_DONE = 32'h040;
  localparam integer WATCHDOG_CYCLES = 20000;
  localparam integer REPORTS_PER_SIGNAL = 5;
  localparam integer SIGNALS = 14;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rd_valid;
  logic rd_ready;
  logic [127:0] rd_data;
  logic rd_last;
  logic wr_valid;
  logic wr_ready;
  logic [127:0] wr_data;
  logic wr_last;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  npu_tile dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  integer core_cycle;
  integer checked_cycles;
  integer unknown_samples;
  integer unknown_count [0:SIGNALS-1];
  integer drained_beats;
  logic checking;
  integer seed;
  logic [127:0] beats [0:15];
  logic [31:0] read_value;
  logic [1:0] response;

  // Generate both clocks from one time base
  initial begin
    core_cycle = 0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.469;
      core_cycle = core_cycle + 1;
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #0.468;
      core_clk = 1'b0;
    end
  end

  // Report one unknown sample
  task automatic report(input integer index, input [8*16-1:0] name, input [127:0] value);
    unknown_samples = unknown_samples + 1;
    unknown_count[index] = unknown_count[index] + 1;
    if (unknown_count[index] <= REPORTS_PER_SIGNAL) begin
      $display("XCHECK UNKNOWN %0s = %h at %0.3f ns (core cycle %0d)", name, value, $realtime, core_cycle);
    end
  endtask

  // Sample the outputs between rising edges
  // Payloads count only while their valid is high. The rest count in every cycle.
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^rd_ready === 1'bx) report(0, "rd_ready", rd_ready);
      if (^wr_valid === 1'bx) report(1, "wr_valid", wr_valid);
      if (^wr_last === 1'bx) report(2, "wr_last", wr_last);
      if (^s_axil_awready === 1'bx) report(3, "s_axil_awready", s_axil_awready);
      if (^s_axil_wready === 1'bx) report(4, "s_axil_wready", s_axil_wready);
      if (^s_axil_bvalid === 1'bx) report(5, "s_axil_bvalid", s_axil_bvalid);
      if (^s_axil_bresp === 1'bx) report(6, "s_axil_bresp", s_axil_bresp);
      if (^s_axil_arready === 1'bx) report(7, "s_axil_arready", s_axil_arready);
      if (^s_axil_rvalid === 1'bx) report(8, "s_axil_rvalid", s_axil_rvalid);
      if (^s_axil_rresp === 1'bx) report(9, "s_axil_rresp", s_axil_rresp);
      if (^irq === 1'bx) report(10, "irq", irq);
      if (^scan_out === 1'bx) report(11, "scan_out", scan_out);
      if (wr_valid === 1'b1 && ^wr_data === 1'bx) report(12, "wr_data", wr_data);
      if (s_axil_rvalid === 1'b1 && ^s_axil_rdata === 1'bx) report(13, "s_axil_rdata", s_axil_rdata);
    end
  end

  // Stop a run that hangs
  always @(posedge core_clk) begin
    if (core_cycle > WATCHDOG_CYCLES) begin
      $display("XCHECK FAIL watchdog: still running after %0d core cycles, %0d unknown samples", WATCHDOG_CYCLES,
               unknown_samples);
      $finish;
    end
  end

  // Write a register
  task automatic axi_write(input [11:0] address, input [31:0] data);
    @(negedge core_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    @(posedge cfg_clk);
    while (s_axil_awready !== 1'b1) @(posedge cfg_clk);
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'hxxx;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'hxxxx_xxxx;
    s_axil_bready = 1'b1;
    @(posedge cfg_clk);
    while (s_axil_bvalid !== 1'b1) @(posedge cfg_clk);
    response = s_axil_bresp;
    @(negedge core_clk);
    s_axil_bready = 1'b0;
  endtask

  // Read a register
  task automatic axi_read(input [11:0] address);
    @(negedge core_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    @(posedge cfg_clk);
    while (s_axil_arready !== 1'b1) @(posedge cfg_clk);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'hxxx;
    s_axil_rready = 1'b1;
    @(posedge cfg_clk);
    while (s_axil_rvalid !== 1'b1) @(posedge cfg_clk);
    read_value = s_axil_rdata;
    @(negedge core_clk);
    s_axil_rready = 1'b0;
  endtask

  // Poll STATUS for a done bit and clear it
  task automatic wait_done(input [31:0] bit_mask, input [8*24-1:0] what);
    read_value = 32'h0;
    while ((read_value & bit_mask) !== bit_mask) axi_read(STATUS);
    axi_write(STATUS, bit_mask);
    $display("xcheck: %0s done at core cycle %0d", what, core_cycle);
  endtask

  // Offer the staged beats on the read stream
  // Idle read-stream inputs are left unknown, because the tile must not depend on them.
  task automatic feed(input integer count);
    for (integer i = 0; i < count; i = i + 1) begin
      @(negedge core_clk);
      rd_valid = 1'b1;
      rd_data = beats[i];
      rd_last = i == count - 1;
      @(posedge core_clk);
      while (rd_ready !== 1'b1) @(posedge core_clk);
    end
    @(negedge core_clk);
    rd_valid = 1'b0;
    rd_data = {128{1'bx}};
    rd_last = 1'bx;
  endtask

  task automatic load(input [31:0] control, input integer count);
    axi_write(LOAD_CTRL, control);
    axi_write(CTRL, LOAD_START);
    feed(count);
    wait_done(LOAD_DONE, "load");
  endtask

  // Drive the fabric's wr_ready with gaps
  always @(negedge core_clk) begin
    wr_ready = ($random(seed) & 3) != 0;
  end

  // Count the drained beats
  always @(posedge core_clk) begin
    if (wr_valid === 1'b1 && wr_ready === 1'b1) drained_beats = drained_beats + 1;
  end

  initial begin
    integer entry;
    seed = 7;
    checking = 1'b0;
    checked_cycles = 0;
    unknown_samples = 0;
    drained_beats = 0;
    for (integer i = 0; i < SIGNALS; i = i + 1) unknown_count[i] = 0;

    // Hold both resets with the inputs idle
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rd_valid = 1'b0;
    rd_data = {128{1'bx}};
    rd_last = 1'bx;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'hxxx;
    s_axil_awprot = 3'bxxx;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'hxxxx_xxxx;
    s_axil_wstrb = 4'hx;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'hxxx;
    s_axil_arprot = 3'bxxx;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    repeat (8) @(posedge cfg_clk);

    // Release both resets and wait for the synchronizers
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    @(negedge core_clk);
    checking = 1'b1;
    $display("xcheck: resets released and synchronized at core cycle %0d, checking from here", core_cycle);

    // Load a 2 x 4 ifmap
    for (integer i = 0; i < 8; i = i + 1) beats[i] = {$random(seed), $random(seed), $random(seed), $random(seed)};
    load(32'h0000_0000, 8);

    // Load the filter rows of one output-channel pair into every partition
    for (integer p = 0; p < 4; p = p + 1) begin
      for (integer i = 0; i < 5; i = i + 1) beats[i] = {$random(seed), $random(seed), $random(seed), $random(seed)};
      load(32'h1 | (p << 4), 5);
    end

    // Give lane 0 of partition 1 two outliers
    entry = (1 << 31) | (1 << 24) | (5 << 20) | (2 << 18) | (1 << 16) | 16'd1500;
    beats[0] = {32'h0, entry, 32'h0, entry ^ 32'h0107_0000};
    load(32'h2 | (1 << 4), 1);

    // Run a layer of two columns, K = 2
    axi_write(LAYER_SHAPE, (0 << 16) | (1 << 8) | 2);
    axi_write(IFMAP_BASE, 32'h0);
    axi_write(OFMAP_BASE, 32'h40);
    axi_write(REQUANT, (8 << 16) | 1);
    axi_write(IRQ_ENABLE, LAYER_DONE);
    axi_write(CTRL, LAYER_START);
    $display("xcheck: layer started at core cycle %0d", core_cycle);
    while (irq !== 1'b1) @(posedge cfg_clk);
    wait_done(LAYER_DONE, "layer");
    axi_read(LAYER_CYCLES);
    $display("xcheck: LAYER_CYCLES reads %0d", read_value);

    // Drain the two ofmap words
    axi_write(DRAIN_CTRL, 32'h40);
    axi_write(CTRL, DRAIN_START);
    wait_done(DRAIN_DONE, "drain");
    $display("xcheck: %0d write-stream beat taken", drained_beats);
    axi_read(PARTITION_STATUS);
    repeat (16) @(posedge core_clk);

    // Report
    if (unknown_samples == 0) begin
      $display("XCHECK PASS no unknown control output in %0d core cycles", checked_cycles);
    end else begin
      $display("XCHECK FAIL %0d unknown samples in %0d core cycles", unknown_samples, checked_cycles);
    end
    $finish;
  end

endmodule
