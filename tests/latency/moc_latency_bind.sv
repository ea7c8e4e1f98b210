// Attaches the latency probe to every moc_rewrite instance.
bind moc_rewrite moc_latency_probe #(
  .LANES(LANES),
  .TRACK(TRACK),
  .TRACK_W(TRACK_W),
  .COUNT_W(COUNT_W),
  .RTL_LATENCY(LATENCY)
) u_latency_probe (
  .clk(clk),
  .rst_leaf_n(rst_leaf_n),
  .clip_tri_valid(clip_tri_valid),
  .clip_tri_ready(clip_tri_ready),
  .clip_tri_vld(clip_tri_vld),
  .check_cycle(check_cycle),
  .check_stamp(check_stamp),
  .check_marked(check_marked),
  .check_count(check_count),
  .check_head(check_head),
  .check_used(check_used),
  .check_head_next(check_head_next),
  .check_used_next(check_used_next),
  .check_late(check_late)
);
