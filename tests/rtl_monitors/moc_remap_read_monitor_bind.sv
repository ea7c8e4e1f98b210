// Attaches the remap read clock monitor to moc_rewrite.
bind moc_rewrite moc_remap_read_monitor #(.LOOKUPS(LOOKUPS), .BANKS(BANKS), .BANK_BITS(BANK_BITS)) u_remap_read_monitor (
  .clk(clk),
  .rst_leaf_n(rst_leaf_n),
  .q_valid(q_valid),
  .q_done(q_done),
  .q_bank(q_bank),
  .remap_rclk_en(remap_rclk_en)
);
