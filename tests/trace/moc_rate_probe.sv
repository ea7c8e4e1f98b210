// Enable-rate probe, bound into every moc_clock_gate. It counts the rising clk edges at which moc's rst_n port is
// high (sampled at the edge, before the edge's updates, as the trace probe samples), those of them with en high,
// with test_en high and with either, and the rising edges of gclk in the same window; all_edges counts every edge.
// At the end of the run it prints one line, RATE_PROBE, with the gate's hierarchical name, which the script reads.
module moc_rate_probe (
  input logic clk,
  input logic en,
  input logic test_en,
  input logic gclk,
  input logic rst_n
);

  longint unsigned all_edges;
  longint unsigned edges;
  longint unsigned en_edges;
  longint unsigned test_edges;
  longint unsigned open_edges;
  longint unsigned gclk_edges;

  initial begin
    all_edges = 0;
    edges = 0;
    en_edges = 0;
    test_edges = 0;
    open_edges = 0;
    gclk_edges = 0;
  end

  always @(posedge clk) begin
    all_edges++;
    if (rst_n) begin
      edges++;
      if (en) en_edges++;
      if (test_en) test_edges++;
      if (en || test_en) open_edges++;
    end
  end

  always @(posedge gclk) begin
    if (rst_n) gclk_edges++;
  end

  final begin
    $display("RATE_PROBE %m edges=%0d en=%0d test_en=%0d open=%0d gclk=%0d all_edges=%0d",
             edges, en_edges, test_edges, open_edges, gclk_edges, all_edges);
  end

endmodule
