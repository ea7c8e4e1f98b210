// Macro clock gate monitor: gclk rises only with clk, after a low phase of clk that ended with en or test_en high
module moc_gate_monitor (
  input logic clk,
  input logic en,
  input logic test_en,
  input logic gclk
);

  // Enables come from registers or settle early in the cycle, so their value at the falling edge is the one
  // that the gate's latch holds at the next rising edge.
  bit              sampled;
  bit              open_low;
  longint unsigned judged;

  initial begin
    sampled = 0;
    open_low = 0;
    judged = 0;
  end

  always @(negedge clk) begin
    sampled = 1;
    open_low = en || test_en;
  end

  always @(posedge gclk) begin
    if (sampled) begin
      judged++;
      if (!open_low) $error("moc_gate_monitor: gclk rose after a low phase with en and test_en low (%m)");
    end
    if (!clk) $error("moc_gate_monitor: gclk rose while clk is low (%m)");
  end

  // judged edges, for the script
  final $display("GATE_MONITOR %m judged=%0d", judged);

endmodule
