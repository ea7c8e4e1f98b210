// moc_select_buffer as the kit buffer of the record-head select (LVT BUFx12f), for synthesis only
(* techmap_celltype = "moc_select_buffer" *)
module moc_select_buffer_map (
  input  a,
  output y
);

  BUFx12f_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A (a),
    .Y (y)
  );

endmodule
