// Staging macro wrapper: one fakeregfile_128x64, whole-word writes, each clock pin gated by its port's use
module moc_sram_stage (
  input  logic        clk,
  input  logic        scan_en,

  // read port
  input  logic        rclk_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // write port
  input  logic        wclk_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic rclk;
  logic wclk;

  moc_clock_gate u_rclk_gate (.clk(clk), .en(rclk_en), .test_en(scan_en), .gclk(rclk));
  moc_clock_gate u_wclk_gate (.clk(clk), .en(wclk_en), .test_en(scan_en), .gclk(wclk));

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

  // a port used while its clock is gated off would lose a write or return stale data
  always_ff @(posedge clk) begin
    if (ren) begin
      assert (rclk_en) else $error("moc_sram_stage: read enable without the read clock enable");
    end
    if (wen) begin
      assert (wclk_en) else $error("moc_sram_stage: write enable without the write clock enable");
    end
  end

endmodule
