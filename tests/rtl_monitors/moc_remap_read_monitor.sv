// Remap read clock monitor: a bank's read clock enable is high only for an unanswered lookup of that bank
module moc_remap_read_monitor #(
  parameter int LOOKUPS = 12,
  parameter int BANKS = 8,
  parameter int BANK_BITS = 3
) (
  input logic                                clk,
  input logic                                rst_leaf_n,
  input logic                                q_valid,
  input logic [LOOKUPS-1:0]                  q_done,
  input logic [LOOKUPS-1:0][BANK_BITS-1:0]   q_bank,
  input logic [BANKS-1:0]                    remap_rclk_en
);

  bit              reset_seen;
  longint unsigned judged;

  initial begin
    reset_seen = 0;
    judged = 0;
  end

  // Every request register that holds a lookup not yet answered names its bank; an enable beyond those
  // clocks a macro for nothing, which changes power alone, so no port shows it. Judged from the first
  // reset on, outside reset.
  always @(posedge clk) begin
    logic [BANKS-1:0] wanted;
    if (!rst_leaf_n) reset_seen = 1;
    wanted = '0;
    if (q_valid) begin
      for (int i = 0; i < LOOKUPS; i++) begin
        if (!q_done[i]) wanted[q_bank[i]] = 1'b1;
      end
    end
    if (reset_seen && rst_leaf_n && remap_rclk_en != '0) judged++;
    if (reset_seen && rst_leaf_n && (remap_rclk_en & ~wanted) != '0)
      $error("moc_remap_read_monitor: remap read clock enable %b with unanswered lookups only in banks %b (%m)",
             remap_rclk_en, wanted);
  end

  // judged cycles, for the script
  final $display("REMAP_READ_MONITOR %m judged=%0d", judged);

endmodule
