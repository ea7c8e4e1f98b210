// Select buffer: one designed buffer between a pointer copy and its select gates, mapped to a kit buffer in synthesis
module moc_select_buffer (
  input  logic a,
  output logic y
);

  assign y = a;

endmodule
