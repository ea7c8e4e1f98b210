// Attaches the enable-rate probe to every moc_clock_gate, with the bench's moc rst_n port as its window,
// and a tag to every macro wrapper.
bind moc_clock_gate moc_rate_probe u_rate_probe (
  .clk(clk),
  .en(en),
  .test_en(test_en),
  .gclk(gclk),
  .rst_n(moc_tb.dut.rst_n)
);
bind moc_sram_remap moc_rate_tag #(.KIND("moc_sram_remap")) u_rate_tag ();
bind moc_sram_stage moc_rate_tag #(.KIND("moc_sram_stage")) u_rate_tag ();
bind moc_sram_ring moc_rate_tag #(.KIND("moc_sram_ring")) u_rate_tag ();
