// Ring read select of one bank pair: its own copy of the select register and the muxes of its two banks
module moc_ring_select #(
  parameter int PAIR = 0
) (
  input  logic                       clk,
  input  logic [1:0]                 select_next,
  input  logic [moc_pkg::REC_W-1:0]  west_rdata,
  input  logic [moc_pkg::REC_W-1:0]  east_rdata,
  output logic [moc_pkg::REC_W-1:0]  low_part,
  output logic [moc_pkg::REC_W-1:0]  high_part
);

  // the bank bits of the beat's first slot, and of the slot after it
  logic [1:0] select;
  logic [1:0] second;

  always_ff @(posedge clk) begin
    select <= select_next;
  end

  assign second = select + 2'd1;
  assign low_part = (select[1] == 1'(PAIR)) ? (select[0] ? east_rdata : west_rdata) : '0;
  assign high_part = (second[1] == 1'(PAIR)) ? (second[0] ? east_rdata : west_rdata) : '0;

endmodule
