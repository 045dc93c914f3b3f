// Column fold

module column_fold #(
  parameter int COLS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               win_clear,
  input  logic [2:0]         kpairs,
  input  logic [4:0]         step_tag,
  output logic               step_loaded,
  input  logic [31:0]        done,
  output logic               done_clear,
  output logic [4:0]         done_clear_tag,
  output logic               read_request,
  output logic [7:0]         read_address,
  input  logic               read_grant,
  input  logic [31:0]        read_data,
  input  logic               sum_valid,
  input  logic               sum_och,
  input  logic [4:0]         sum_tag,
  input  logic [COLS*32-1:0] sum_data,
  output logic               col_valid,
  output logic               col_och,
  output logic [COLS*32-1:0] col_data,
  output logic               busy
);

  logic [1:0]                  bank_used;
  logic [1:0]                  bank_full;
  logic [1:0][4:0]             bank_tag;
  logic [31:0]                 correction [2][8];
  logic                        current;
  logic                        free_bank;
  logic                        keep;
  logic                        release_bank;

  logic                        load_active;
  logic                        load_bank;
  logic [2:0]                  load_index;
  logic [4:0]                  next_tag;
  logic                        load_start;
  logic                        load_last;
  logic                        capture_valid;
  logic                        capture_bank;
  logic [2:0]                  capture_index;

  // Pick the bank to load
  // Banks are used in load order, so the free bank is the current one only
  // when both are free.
  assign free_bank = bank_used[current] ? !current : current;
  assign load_start = !load_active && !bank_used[free_bank] && done[next_tag];
  assign load_last = load_active && read_grant && load_index == 3'd7;
  assign release_bank = sum_valid && sum_och;

  // Decide what a clear keeps
  // A clear can come before the last step of the row group has left the
  // array, so the bank of that step stays.
  assign keep = bank_full[current] && bank_tag[current] == step_tag && !release_bank;

  // Read the next step
  always_ff @(posedge clk) begin
    if (!rst_n || win_clear) begin
      load_active <= 1'b0;
      load_bank <= 1'b0;
      load_index <= '0;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_bank <= free_bank;
      load_index <= '0;
    end else if (load_active && read_grant) begin
      load_active <= !load_last;
      load_index <= load_index + 3'd1;
    end
  end

  assign read_request = load_active;
  assign read_address = {next_tag, load_index};
  assign done_clear = load_last;
  assign done_clear_tag = next_tag;

  // Advance the step tag
  always_ff @(posedge clk) begin
    if (!rst_n || win_clear)
      next_tag <= '0;
    else if (load_last && next_tag[2:0] == kpairs)
      next_tag <= {next_tag[4:3] + 2'd1, 3'd0};
    else if (load_last)
      next_tag <= next_tag + 5'd1;
  end

  // Capture the read data
  always_ff @(posedge clk) begin
    if (!rst_n || win_clear) begin
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      capture_index <= '0;
    end else begin
      capture_valid <= load_active && read_grant;
      capture_bank <= load_bank;
      capture_index <= load_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (!rst_n)
          correction[b][i] <= '0;
        else if (capture_valid && capture_bank == 1'(b) && capture_index == 3'(i))
          correction[b][i] <= read_data;
      end
    end
  end

  // Track the two banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_used <= '0;
      bank_full <= '0;
      bank_tag <= '0;
      current <= 1'b0;
    end else begin
      if (load_start && !win_clear) begin
        bank_used[free_bank] <= 1'b1;
        bank_tag[free_bank] <= next_tag;
      end
      if (capture_valid && capture_index == 3'd7 && !win_clear)
        bank_full[capture_bank] <= 1'b1;
      if (release_bank) begin
        bank_used[current] <= 1'b0;
        bank_full[current] <= 1'b0;
        current <= !current;
      end
      if (win_clear) begin
        bank_used[!current] <= 1'b0;
        bank_full[!current] <= 1'b0;
        if (!keep) begin
          bank_used[current] <= 1'b0;
          bank_full[current] <= 1'b0;
        end
      end
    end
  end

  // Report the loaded step
  assign step_loaded = (bank_full[0] && bank_tag[0] == step_tag)
                    || (bank_full[1] && bank_tag[1] == step_tag);

  // Fold in the corrections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_och <= 1'b0;
      col_data <= '0;
    end else begin
      col_valid <= sum_valid;
      col_och <= sum_och;
      for (int j = 0; j < COLS; j++)
        col_data[32*j +: 32] <= sum_data[32*j +: 32] + correction[current][{2'(j), sum_och}];
    end
  end

  assign busy = load_active || capture_valid || col_valid;

  // Check the corrections are loaded
  assert property (@(posedge clk) disable iff (!rst_n)
    !sum_valid || (bank_full[current] && bank_tag[current] == sum_tag));

endmodule
