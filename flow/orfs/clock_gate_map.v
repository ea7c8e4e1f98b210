// moc_clock_gate as the kit's integrated clock gate, for synthesis only
(* techmap_celltype = "moc_clock_gate" *)
module moc_clock_gate_map (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
