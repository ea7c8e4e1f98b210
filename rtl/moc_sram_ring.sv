// Output ring bank wrapper: one fakeram7_64x256, its clock gated by the bank's use
module moc_sram_ring (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clk_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gclk;

  moc_clock_gate u_clk_gate (.clk(clk), .en(clk_en), .test_en(scan_en), .gclk(gclk));

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce),
    .wd_in   (wdata),
    .clk     (gclk)
  );

  // a bank used while its clock is gated off would lose a write or return stale data
  always_ff @(posedge clk) begin
    if (ce) begin
      assert (clk_en) else $error("moc_sram_ring: chip enable without the clock enable");
    end
  end

endmodule
