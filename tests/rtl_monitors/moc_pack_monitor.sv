// Packer monitor: a write group loads exactly one bank write register for each kept record
module moc_pack_monitor (
  input logic       clk,
  input logic       group_valid,
  input logic [3:0] group_bank_valid,
  input logic [2:0] kept_count
);

  longint unsigned judged;

  initial judged = 0;

  // The four banks take ranks 0 to 3 from the write slot, so the loaded banks are those of rank below the
  // kept count. An extra load writes a free slot that a later record overwrites, which no port shows.
  always @(posedge clk) begin
    if (group_valid) begin
      judged++;
      if ($countones(group_bank_valid) != int'(kept_count))
        $error("moc_pack_monitor: a write group loads %0d bank write registers for %0d kept records (%m)",
               $countones(group_bank_valid), kept_count);
    end
  end

  // judged groups, for the script
  final $display("PACK_MONITOR %m judged=%0d", judged);

endmodule
