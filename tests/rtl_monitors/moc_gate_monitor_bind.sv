// Attaches the gate monitor to every moc_clock_gate.
bind moc_clock_gate moc_gate_monitor u_gate_monitor (
  .clk(clk),
  .en(en),
  .test_en(test_en),
  .gclk(gclk)
);
