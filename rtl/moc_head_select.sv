// Record-head select of one slice of the queue head
//
// The slice keeps its own one-hot copy of the queue's read pointer, so that
// each select bit drives only this slice's gates, through one designed buffer.
// The copy resets to entry 0 and rotates on every pop; it is clocked through a
// gate enabled by the pop, which therefore loads one gate enable here and not
// the copy's flop enables (its enable, pop or reset, is formed once in
// moc_xbus for all slices). The slice's head bits are an AND-OR over the
// storage entries.
module moc_head_select #(
  parameter int WIDTH = 128
) (
  input  logic                                    clk,
  input  logic                                    rst_leaf_n,
  input  logic                                    scan_en,
  input  logic                                    load,
  input  logic [moc_pkg::RQ_BEATS-3:0][WIDTH-1:0] entries,
  output logic [WIDTH-1:0]                        head,
  output logic [moc_pkg::RQ_BEATS-3:0]            pointer
);

  localparam int STORE = moc_pkg::RQ_BEATS - 2;

  // The copy of the read pointer, loaded on a pop or in reset (load). It is held
  // active low: the kit's flops have only an inverted output, which then
  // drives the select buffer with no inverter between them.
  logic             gclk;
  logic [STORE-1:0] pointer_n;

  moc_clock_gate u_gate (.clk(clk), .en(load), .test_en(scan_en), .gclk(gclk));

  always_ff @(posedge gclk) begin
    if (!rst_leaf_n) begin
      pointer_n <= ~STORE'(1);
    end else begin
      pointer_n <= {pointer_n[STORE-2:0], pointer_n[STORE-1]};
    end
  end

  assign pointer = ~pointer_n;

  // one buffer per select bit, then the select
  logic [STORE-1:0] select;

  for (genvar e = 0; e < STORE; e++) begin : g_select
    moc_select_buffer u_buffer (.a(pointer[e]), .y(select[e]));
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < STORE; e++) begin
      head = head | (entries[e] & {WIDTH{select[e]}});
    end
  end

endmodule
