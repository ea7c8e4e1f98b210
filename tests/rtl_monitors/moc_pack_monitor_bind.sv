// Attaches the packer monitor to moc_pack.
bind moc_pack moc_pack_monitor u_pack_monitor (
  .clk(clk),
  .group_valid(group_valid),
  .group_bank_valid(group_bank_valid),
  .kept_count(kept_count)
);
