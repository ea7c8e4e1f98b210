// Port trace probe, bound into moc: at every rising clk edge it writes one line, the edge number and every port of
// moc in hex in the header's order, as seen at the edge before that edge's updates (read in the edge's active
// region, before its non-blocking updates; clk itself reads 1). Every port is also captured at the falling edge
// before, and an edge whose ports differ from that capture counts as unstable, which the runner does not accept.
module moc_trace_probe
  import moc_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   exp_valid,
  input logic                   exp_ready,
  input logic                   exp_cfg,
  input logic [LANES*TRI_W-1:0] exp_tri_idx,
  input logic [LANES-1:0]       exp_tri_vld,
  input logic [LANES-1:0]       exp_tri_cull,
  input logic                   exp_tri_last,
  input logic [LANES*REC_W-1:0] exp_vtx_data,
  input logic [LANES-1:0]       exp_vtx_vld,
  input logic                   exp_vtx_last,
  input logic                   clip_tri_valid,
  input logic                   clip_tri_ready,
  input logic [LANES*TRI_W-1:0] clip_tri_idx,
  input logic [LANES-1:0]       clip_tri_vld,
  input logic                   clip_tri_last,
  input logic                   clip_rec_valid,
  input logic                   clip_rec_ready,
  input logic [2*REC_W-1:0]     clip_rec_data,
  input logic [1:0]             clip_rec_vld,
  input logic [7:0]             clip_rec_slot,
  input logic [1:0]             clip_rec_rpv,
  input logic                   clip_rec_last,
  input logic                   scan_en,
  input logic [15:0]            scan_in,
  input logic [15:0]            scan_out
);

  // all ports but clk, in header order
  localparam int PORTS_W = 1 + 1 + 1 + 1 + LANES*TRI_W + LANES + LANES + 1 + LANES*REC_W + LANES + 1
                           + 1 + 1 + LANES*TRI_W + LANES + 1 + 1 + 1 + 2*REC_W + 2 + 8 + 2 + 1 + 1 + 16 + 16;

  logic [PORTS_W-1:0] at_fall;
  bit                 fall_seen;
  int                 fd;
  string              path;
  longint unsigned    edges;
  longint unsigned    unstable;

  function automatic logic [PORTS_W-1:0] pack();
    return {rst_n, exp_valid, exp_ready, exp_cfg, exp_tri_idx, exp_tri_vld, exp_tri_cull, exp_tri_last,
            exp_vtx_data, exp_vtx_vld, exp_vtx_last, clip_tri_valid, clip_tri_ready, clip_tri_idx,
            clip_tri_vld, clip_tri_last, clip_rec_valid, clip_rec_ready, clip_rec_data, clip_rec_vld,
            clip_rec_slot, clip_rec_rpv, clip_rec_last, scan_en, scan_in, scan_out};
  endfunction

  initial begin
    fd = 0;
    edges = 0;
    unstable = 0;
    fall_seen = 0;
    if ($value$plusargs("trace_file=%s", path)) fd = $fopen(path, "w");
    if (fd == 0) begin
      $display("TRACE_PROBE_ERROR %m cannot open a trace file (+trace_file=PATH)");
    end else begin
      $fwrite(fd, "# moc port trace, one line per rising clk edge: edge number, then the ports\n");
      $fwrite(fd, "# ports clk:%0d rst_n:%0d exp_valid:%0d exp_ready:%0d exp_cfg:%0d exp_tri_idx:%0d",
              $bits(clk), $bits(rst_n), $bits(exp_valid), $bits(exp_ready), $bits(exp_cfg), $bits(exp_tri_idx));
      $fwrite(fd, " exp_tri_vld:%0d exp_tri_cull:%0d exp_tri_last:%0d exp_vtx_data:%0d exp_vtx_vld:%0d",
              $bits(exp_tri_vld), $bits(exp_tri_cull), $bits(exp_tri_last), $bits(exp_vtx_data), $bits(exp_vtx_vld));
      $fwrite(fd, " exp_vtx_last:%0d clip_tri_valid:%0d clip_tri_ready:%0d clip_tri_idx:%0d clip_tri_vld:%0d",
              $bits(exp_vtx_last), $bits(clip_tri_valid), $bits(clip_tri_ready), $bits(clip_tri_idx),
              $bits(clip_tri_vld));
      $fwrite(fd, " clip_tri_last:%0d clip_rec_valid:%0d clip_rec_ready:%0d clip_rec_data:%0d clip_rec_vld:%0d",
              $bits(clip_tri_last), $bits(clip_rec_valid), $bits(clip_rec_ready), $bits(clip_rec_data),
              $bits(clip_rec_vld));
      $fwrite(fd, " clip_rec_slot:%0d clip_rec_rpv:%0d clip_rec_last:%0d scan_en:%0d scan_in:%0d scan_out:%0d\n",
              $bits(clip_rec_slot), $bits(clip_rec_rpv), $bits(clip_rec_last), $bits(scan_en), $bits(scan_in),
              $bits(scan_out));
    end
  end

  always @(negedge clk) begin
    at_fall = pack();
    fall_seen = 1;
  end

  always @(posedge clk) begin
    edges++;
    if (fall_seen && pack() != at_fall) unstable++;
    if (fd != 0) begin
      $fwrite(fd, "%0d %h %h %h %h %h %h %h %h %h %h %h %h", edges, clk, rst_n, exp_valid, exp_ready, exp_cfg,
              exp_tri_idx, exp_tri_vld, exp_tri_cull, exp_tri_last, exp_vtx_data, exp_vtx_vld, exp_vtx_last);
      $fwrite(fd, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", clip_tri_valid, clip_tri_ready, clip_tri_idx,
              clip_tri_vld, clip_tri_last, clip_rec_valid, clip_rec_ready, clip_rec_data, clip_rec_vld,
              clip_rec_slot, clip_rec_rpv, clip_rec_last, scan_en, scan_in, scan_out);
    end
  end

  final begin
    if (fd != 0) begin
      $fwrite(fd, "# end %0d edges\n", edges);
      $fclose(fd);
    end
    $display("TRACE_PROBE %m edges=%0d unstable=%0d", edges, unstable);
  end

endmodule
