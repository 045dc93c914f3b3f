// Correction port check in every partition

bind pe_cluster correction_check u_correction_check (
  .clk           (core_clk),
  .rst_n         (rst_q),
  .win_clear     (win_clear),
  .kpairs        (kpairs),
  .ram_ce        (u_store.u_ram.ce),
  .ram_we        (u_store.u_ram.we),
  .ram_addr      (u_store.u_ram.addr),
  .ram_wdata     (u_store.u_ram.wdata),
  .capture_valid (u_fold.capture_valid),
  .capture_bank  (u_fold.capture_bank),
  .capture_index (u_fold.capture_index),
  .bank_tag      (u_fold.bank_tag),
  .read_data     (u_fold.read_data)
);
