// Register block

module axil_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [26:0] s_axil_wdata,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:2] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // Core status
  input  logic        core_in_reset,
  input  logic [3:0]  part_ready,
  input  logic [3:0]  part_error,
  input  logic [31:0] layer_cycles,

  // Layer command
  output logic        layer_cmd_toggle,
  output logic        layer_clear_toggle,
  input  logic        layer_cmd_seen,
  input  logic        layer_busy,
  input  logic        layer_done,
  output logic [7:0]  layer_width,
  output logic [7:0]  layer_row_groups,
  output logic [2:0]  layer_out_pairs,
  output logic [10:3] ifmap_base,
  output logic [10:0] ofmap_base,
  output logic [15:0] requant_scale,
  output logic [4:0]  requant_shift,
  output logic        requant_relu,

  // Load command
  output logic        load_cmd_toggle,
  output logic        load_clear_toggle,
  input  logic        load_cmd_seen,
  input  logic        load_busy,
  input  logic        load_busy_partition,
  input  logic        load_done,
  output logic [1:0]  load_target,
  output logic [1:0]  load_partition,
  output logic [10:0] load_address,

  // Drain command
  output logic        drain_cmd_toggle,
  output logic        drain_clear_toggle,
  input  logic        drain_cmd_seen,
  input  logic        drain_busy,
  input  logic        drain_done,
  output logic [10:0] drain_address,
  output logic [9:0]  drain_beats_m1
);

  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CTRL = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_IRQ_ENABLE = 4'd3;
  localparam logic [3:0] ADDR_LAYER_SHAPE = 4'd4;
  localparam logic [3:0] ADDR_IFMAP_BASE = 4'd5;
  localparam logic [3:0] ADDR_OFMAP_BASE = 4'd6;
  localparam logic [3:0] ADDR_REQUANT = 4'd7;
  localparam logic [3:0] ADDR_LOAD_CTRL = 4'd8;
  localparam logic [3:0] ADDR_DRAIN_CTRL = 4'd9;
  localparam logic [3:0] ADDR_LAYER_CYCLES = 4'd10;
  localparam logic [3:0] ADDR_PARTITION_STATUS = 4'd11;

  localparam logic [31:0] ID_VALUE = 32'h4E505531;

  logic        write_ready;
  logic        write_go;
  logic [11:2] write_address;
  logic [26:0] write_data;

  // Take one write at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_go <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && !write_go && !s_axil_bvalid;
      write_go <= write_ready;
    end
  end

  // Capture the write address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else if (write_ready) begin
      write_address <= s_axil_awaddr;
      write_data <= s_axil_wdata;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  logic        read_ready;
  logic        read_go;
  logic [11:2] read_address;

  // Take one read at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_go <= 1'b0;
      read_address <= '0;
    end else begin
      read_ready <= s_axil_arvalid && !read_ready && !read_go && !s_axil_rvalid;
      read_go <= read_ready;
      if (read_ready) begin
        read_address <= s_axil_araddr;
      end
    end
  end

  assign s_axil_arready = read_ready;

  logic write_listed;
  logic write_ctrl;
  logic write_status;

  // Decode the write address
  assign write_listed = write_go && write_address[11:6] == 6'd0;
  assign write_ctrl = write_listed && write_address[5:2] == ADDR_CTRL;
  assign write_status = write_listed && write_address[5:2] == ADDR_STATUS;

  logic layer_active;
  logic load_pending;
  logic load_active;
  logic drain_active;

  // Count a pending command as busy
  assign layer_active = layer_busy || layer_cmd_toggle != layer_cmd_seen;
  assign load_pending = load_cmd_toggle != load_cmd_seen;
  assign load_active = load_busy || load_pending;
  assign drain_active = drain_busy || drain_cmd_toggle != drain_cmd_seen;

  logic       load_to_partition;
  logic [2:0] command;
  logic       layer_refused;
  logic       load_refused;
  logic       drain_refused;
  logic       command_refused;
  logic       layer_accepted;
  logic       load_accepted;
  logic       drain_accepted;

  // Check the command rules
  // A running load's target comes from the core, since a register reset clears load_to_partition mid-load.
  assign command = write_data[2:0];
  assign layer_refused = core_in_reset || layer_active || (load_pending && load_to_partition) || load_busy_partition ||
                         part_error != 4'd0;
  assign load_refused = core_in_reset || load_active || (load_target != 2'd0 && layer_active);
  assign drain_refused = core_in_reset || drain_active;

  always_comb begin
    case (command)
      3'b000: command_refused = 1'b0;
      3'b001: command_refused = layer_refused;
      3'b010: command_refused = load_refused;
      3'b100: command_refused = drain_refused;
      default: command_refused = 1'b1;
    endcase
  end

  assign layer_accepted = write_ctrl && command == 3'b001 && !layer_refused;
  assign load_accepted = write_ctrl && command == 3'b010 && !load_refused;
  assign drain_accepted = write_ctrl && command == 3'b100 && !drain_refused;

  // Toggle the accepted command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_cmd_toggle <= 1'b0;
      load_cmd_toggle <= 1'b0;
      drain_cmd_toggle <= 1'b0;
      load_to_partition <= 1'b0;
    end else begin
      if (layer_accepted) begin
        layer_cmd_toggle <= !layer_cmd_toggle;
      end
      if (load_accepted) begin
        load_cmd_toggle <= !load_cmd_toggle;
        load_to_partition <= load_target != 2'd0;
      end
      if (drain_accepted) begin
        drain_cmd_toggle <= !drain_cmd_toggle;
      end
    end
  end

  // Answer the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= 2'b00;
    end else begin
      if (write_go) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= (write_ctrl && command_refused) ? 2'b10 : 2'b00;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  logic [10:0] ifmap_word_address;

  // Store the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_width <= '0;
      layer_row_groups <= '0;
      layer_out_pairs <= '0;
      ifmap_word_address <= '0;
      ofmap_base <= '0;
      requant_scale <= '0;
      requant_shift <= '0;
      requant_relu <= 1'b0;
      load_target <= '0;
      load_partition <= '0;
      load_address <= '0;
      drain_address <= '0;
      drain_beats_m1 <= '0;
    end else if (write_listed) begin
      case (write_address[5:2])
        ADDR_LAYER_SHAPE: begin
          layer_width <= write_data[7:0];
          layer_row_groups <= write_data[15:8];
          layer_out_pairs <= write_data[18:16];
        end
        ADDR_IFMAP_BASE: begin
          ifmap_word_address <= write_data[10:0];
        end
        ADDR_OFMAP_BASE: begin
          ofmap_base <= write_data[10:0];
        end
        ADDR_REQUANT: begin
          requant_scale <= write_data[15:0];
          requant_shift <= write_data[20:16];
          requant_relu <= write_data[24];
        end
        ADDR_LOAD_CTRL: begin
          load_target <= write_data[1:0];
          load_partition <= write_data[5:4];
          load_address <= write_data[26:16];
        end
        ADDR_DRAIN_CTRL: begin
          drain_address <= write_data[10:0];
          drain_beats_m1 <= write_data[25:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Pass on the ifmap base without bits [2:0]
  assign ifmap_base = ifmap_word_address[10:3];

  logic [4:0] irq_enable;

  // Keep the five interrupt enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_listed && write_address[5:2] == ADDR_IRQ_ENABLE) begin
      irq_enable <= {write_data[8], write_data[6], write_data[4], write_data[2], write_data[1]};
    end
  end

  logic [3:0] part_error_seen;
  logic       list_error;
  logic       list_error_set;
  logic       start_error;

  // Set the register-side status bits
  // A list error is flagged when a partition's error rises, so that a clear holds while the error stays.
  assign list_error_set = (part_error & ~part_error_seen) != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_error_seen <= '0;
      list_error <= 1'b0;
      start_error <= 1'b0;
    end else begin
      part_error_seen <= part_error;
      if (list_error_set) begin
        list_error <= 1'b1;
      end else if (write_status && write_data[2]) begin
        list_error <= 1'b0;
      end
      if (write_ctrl && command_refused) begin
        start_error <= 1'b1;
      end else if (write_status && write_data[8]) begin
        start_error <= 1'b0;
      end
    end
  end

  // Clear the done levels in the core
  // A toggle flips only while its done bit reads 1. The core drops a clear that follows the edge at
  // which it set done, so a done that rises as the write lands stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_clear_toggle <= 1'b0;
      load_clear_toggle <= 1'b0;
      drain_clear_toggle <= 1'b0;
    end else if (write_status) begin
      if (write_data[1] && layer_done) begin
        layer_clear_toggle <= !layer_clear_toggle;
      end
      if (write_data[4] && load_done) begin
        load_clear_toggle <= !load_clear_toggle;
      end
      if (write_data[6] && drain_done) begin
        drain_clear_toggle <= !drain_clear_toggle;
      end
    end
  end

  logic [8:0] status;
  logic [8:0] irq_mask;

  // Assemble the status word
  // Busy bits are masked in core reset because the core flops clear one cycle after the synchronizer output falls.
  assign status = {start_error,
                   core_in_reset,
                   drain_done,
                   drain_active && !core_in_reset,
                   load_done,
                   load_active && !core_in_reset,
                   list_error,
                   layer_done,
                   layer_active && !core_in_reset};

  assign irq_mask = {irq_enable[4], 1'b0, irq_enable[3], 1'b0, irq_enable[2], 1'b0, irq_enable[1], irq_enable[0], 1'b0};

  // Raise the interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (status & irq_mask) != 9'd0;
    end
  end

  logic [31:0] read_value;

  // Select the read data
  always_comb begin
    read_value = '0;
    if (read_address[11:6] == 6'd0) begin
      case (read_address[5:2])
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = {23'd0, status};
        ADDR_IRQ_ENABLE: read_value = {23'd0, irq_mask};
        ADDR_LAYER_SHAPE: read_value = {13'd0, layer_out_pairs, layer_row_groups, layer_width};
        ADDR_IFMAP_BASE: read_value = {21'd0, ifmap_word_address};
        ADDR_OFMAP_BASE: read_value = {21'd0, ofmap_base};
        ADDR_REQUANT: read_value = {7'd0, requant_relu, 3'd0, requant_shift, requant_scale};
        ADDR_LOAD_CTRL: read_value = {5'd0, load_address, 10'd0, load_partition, 2'd0, load_target};
        ADDR_DRAIN_CTRL: read_value = {6'd0, drain_beats_m1, 5'd0, drain_address};
        ADDR_LAYER_CYCLES: read_value = layer_cycles;
        ADDR_PARTITION_STATUS: read_value = {24'd0, part_error, part_ready};
        default: read_value = '0;
      endcase
    end
  end

  // Return the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      if (read_go) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Reads always answer OKAY
  assign s_axil_rresp = 2'b00;

  // Check the one-at-a-time rule
  assert property (@(posedge clk) disable iff (!rst_n) !(write_ready && s_axil_bvalid));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_ready && s_axil_rvalid));

endmodule
