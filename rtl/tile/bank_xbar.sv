// Bank crossbar

module bank_xbar (
  input  logic         clk,
  input  logic         rst_n,

  // Reduction write, never refused
  input  logic         reduce_valid,
  input  logic [10:0]  reduce_address,
  input  logic [63:0]  reduce_data,

  // Ifmap read
  input  logic         ifr_valid,
  input  logic [10:0]  ifr_addr,
  input  logic         ifr_zero,
  input  logic [2:0]   ifr_cp,
  input  logic [1:0]   ifr_rowsrc,
  output logic         ifr_grant,

  // Stream load, two words into one bank pair
  input  logic         load_write_valid,
  input  logic [10:1]  load_write_address,
  input  logic [127:0] load_write_data,
  output logic         load_write_grant,

  // Stream load, one word to a partition
  input  logic         load_feed_valid,
  input  logic [1:0]   load_feed_partition,
  input  logic [1:0]   load_feed_kind,
  input  logic [7:0]   load_feed_tag,
  input  logic [63:0]  load_feed_data,
  output logic         load_feed_grant,

  // Stream drain, two words from one bank pair
  input  logic         drain_read_valid,
  input  logic [10:1]  drain_read_address,
  output logic         drain_read_grant,
  output logic         drain_return_valid,
  output logic [127:0] drain_return_data,

  // Banks, bank b in slice b
  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_row,
  output logic [511:0] bank_wdata,
  input  logic [511:0] bank_rdata,

  // Partitions, partition p in slice p
  output logic [3:0]   xb_valid,
  output logic [7:0]   xb_kind,
  output logic [31:0]  xb_tag,
  output logic [255:0] xb_data
);

  logic [7:0] reduce_hit;
  logic [7:0] ifmap_hit;
  logic [7:0] load_hit;
  logic [7:0] drain_hit;
  logic [7:0] taken_high;
  logic [7:0] taken_load;

  // Serve each bank in fixed order
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reduce_hit[b] = reduce_valid && reduce_address[2:0] == 3'(b);
      ifmap_hit[b] = ifr_valid && !ifr_zero && ifr_addr[2:0] == 3'(b) && !reduce_hit[b];
    end
    taken_high = reduce_hit | ifmap_hit;
  end

  assign ifr_grant = ifr_valid && (ifr_zero || !reduce_hit[ifr_addr[2:0]]);

  // Grant a stream load only when both banks of its pair are free
  assign load_write_grant = load_write_valid
                            && !taken_high[{load_write_address[2:1], 1'b0}]
                            && !taken_high[{load_write_address[2:1], 1'b1}];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      load_hit[b] = load_write_grant && load_write_address[2:1] == 2'(b / 2);
    end
    taken_load = taken_high | load_hit;
  end

  assign drain_read_grant = drain_read_valid
                            && !taken_load[{drain_read_address[2:1], 1'b0}]
                            && !taken_load[{drain_read_address[2:1], 1'b1}];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      drain_hit[b] = drain_read_grant && drain_read_address[2:1] == 2'(b / 2);
    end
  end

  // Register the bank inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= taken_load | drain_hit;
      bank_we <= reduce_hit | load_hit;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_row[8*b +: 8] <= '0;
        bank_wdata[64*b +: 64] <= '0;
      end else begin
        if (reduce_hit[b]) begin
          bank_row[8*b +: 8] <= reduce_address[10:3];
          bank_wdata[64*b +: 64] <= reduce_data;
        end else if (ifmap_hit[b]) begin
          bank_row[8*b +: 8] <= ifr_addr[10:3];
        end else if (load_hit[b]) begin
          bank_row[8*b +: 8] <= load_write_address[10:3];
          bank_wdata[64*b +: 64] <= load_write_data[64*(b%2) +: 64];
        end else if (drain_hit[b]) begin
          bank_row[8*b +: 8] <= drain_read_address[10:3];
        end
      end
    end
  end

  logic       ifmap_access_valid;
  logic       ifmap_access_zero;
  logic [2:0] ifmap_access_bank;
  logic       ifmap_access_pair;
  logic [3:0] ifmap_access_tag;
  logic [1:0] ifmap_return_valid;
  logic [7:0] ifmap_return_select [2];
  logic [3:0] ifmap_return_tag;

  // Follow an ifmap read through the bank access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifmap_access_valid <= 1'b0;
      ifmap_access_zero <= 1'b0;
      ifmap_access_bank <= '0;
      ifmap_access_pair <= 1'b0;
      ifmap_access_tag <= '0;
    end else begin
      ifmap_access_valid <= ifr_grant;
      ifmap_access_zero <= ifr_zero;
      ifmap_access_bank <= ifr_addr[2:0];
      ifmap_access_pair <= ifr_cp[0];
      ifmap_access_tag <= {ifr_rowsrc, ifr_cp[2:1]};
    end
  end

  // Decode the bank select for each partition pair
  for (genvar k = 0; k < 2; k++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ifmap_return_valid[k] <= 1'b0;
        ifmap_return_select[k] <= '0;
      end else begin
        ifmap_return_valid[k] <= ifmap_access_valid && ifmap_access_pair == k[0];
        ifmap_return_select[k] <= (ifmap_access_valid && !ifmap_access_zero && ifmap_access_pair == k[0]) ? 8'(1 << ifmap_access_bank) : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifmap_return_tag <= '0;
    end else begin
      ifmap_return_tag <= ifmap_access_tag;
    end
  end

  logic [3:0] feed_take;

  // Give a partition its load word when no ifmap word lands there
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      feed_take[p] = load_feed_valid && load_feed_partition == 2'(p) && !ifmap_return_valid[p / 2];
    end
  end

  assign load_feed_grant = |feed_take;

  // Select the partition's channel bytes into its registers
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [31:0] bank_channel;

    // An AND-OR select leaves zero when no bank is selected, which gives the padding word
    always_comb begin
      bank_channel = '0;
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < 4; r++) begin
          bank_channel[8*r +: 8] = bank_channel[8*r +: 8] | ({8{ifmap_return_select[p / 2][b]}} & bank_rdata[64*b + 16*r + 8*(p%2) +: 8]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xb_valid[p] <= 1'b0;
        xb_kind[2*p +: 2] <= '0;
        xb_tag[8*p +: 8] <= '0;
        xb_data[64*p +: 64] <= '0;
      end else begin
        xb_valid[p] <= ifmap_return_valid[p / 2] || feed_take[p];
        xb_kind[2*p +: 2] <= feed_take[p] ? load_feed_kind : 2'd0;
        xb_tag[8*p +: 8] <= feed_take[p] ? load_feed_tag : {4'd0, ifmap_return_tag};
        xb_data[64*p +: 32] <= bank_channel | (feed_take[p] ? load_feed_data[31:0] : 32'd0);
        xb_data[64*p+32 +: 32] <= feed_take[p] ? load_feed_data[63:32] : 32'd0;
      end
    end
  end

  logic       drain_access_valid;
  logic [1:0] drain_access_pair;
  logic [3:0] drain_return_select;

  // Follow a drain read through the bank access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_access_valid <= 1'b0;
      drain_access_pair <= '0;
      drain_return_valid <= 1'b0;
      drain_return_select <= '0;
    end else begin
      drain_access_valid <= drain_read_grant;
      drain_access_pair <= drain_read_address[2:1];
      drain_return_valid <= drain_access_valid;
      drain_return_select <= drain_access_valid ? 4'(1 << drain_access_pair) : 4'd0;
    end
  end

  // Select the bank pair for the drain
  always_comb begin
    drain_return_data = '0;
    for (int k = 0; k < 4; k++) begin
      drain_return_data = drain_return_data | ({128{drain_return_select[k]}} & bank_rdata[128*k +: 128]);
    end
  end

endmodule
