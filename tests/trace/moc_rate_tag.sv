// Names the module of the instance it is bound into, so that the enable-rate script can class each clock gate.
module moc_rate_tag #(
  parameter string KIND = ""
) ();

  final $display("RATE_TAG %m %s", KIND);

endmodule
