// Mesh shader output compactor, top level
//
// Culls triangles, drops unreferenced vertices and renumbers the kept ones
// densely. Two paths leave the receiver: triangles go through staging, the
// vertex bitmaps, the prefix sum and the remap banks to the index rewrite,
// and records go through the crossing and the packer into the output ring.
module moc
  import moc_pkg::*;
(
  // clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // export port
  input  logic                   exp_valid,
  output logic                   exp_ready,
  input  logic                   exp_cfg,
  input  logic [LANES*TRI_W-1:0] exp_tri_idx,
  input  logic [LANES-1:0]       exp_tri_vld,
  input  logic [LANES-1:0]       exp_tri_cull,
  input  logic                   exp_tri_last,
  input  logic [LANES*REC_W-1:0] exp_vtx_data,
  input  logic [LANES-1:0]       exp_vtx_vld,
  input  logic                   exp_vtx_last,

  // clip triangle stream
  output logic                   clip_tri_valid,
  input  logic                   clip_tri_ready,
  output logic [LANES*TRI_W-1:0] clip_tri_idx,
  output logic [LANES-1:0]       clip_tri_vld,
  output logic                   clip_tri_last,

  // clip record stream
  output logic                   clip_rec_valid,
  input  logic                   clip_rec_ready,
  output logic [2*REC_W-1:0]     clip_rec_data,
  output logic [1:0]             clip_rec_vld,
  output logic [7:0]             clip_rec_slot,
  output logic [1:0]             clip_rec_rpv,
  output logic                   clip_rec_last,

  // scan, stitched in the layout; scan_en also opens the macro clock gates
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in reaches only the flops that the layout adds
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out
);

  // reset tree: entry register and second level; every unit registers its own leaf
  logic rst_tree_n;

  moc_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_tree_n (rst_tree_n)
  );

  // receiver
  logic                   queue_valid;
  logic [LANES*TRI_W-1:0] queue_idx;
  logic [LANES-1:0]       queue_survivors;
  logic                   queue_first;
  logic                   queue_last;
  logic [SEQ_W-1:0]       queue_seq;
  logic [1:0]             queue_rpv;
  logic                   queue_restart;
  logic [7:0]             queue_base;
  logic                   queue_pop;
  logic                   record_push;
  logic [LANES*REC_W-1:0] record_data;
  logic [LANES-1:0]       record_vld;
  logic [LANES*IDX_W-1:0] record_vertex;
  logic                   record_last;
  logic [SEQ_W-1:0]       record_seq;
  logic                   record_credit;
  logic [7:0]             watermark;

  moc_rx u_rx (
    .clk             (clk),
    .rst_tree_n      (rst_tree_n),
    .exp_valid       (exp_valid),
    .exp_ready       (exp_ready),
    .exp_cfg         (exp_cfg),
    .exp_tri_idx     (exp_tri_idx),
    .exp_tri_vld     (exp_tri_vld),
    .exp_tri_cull    (exp_tri_cull),
    .exp_tri_last    (exp_tri_last),
    .exp_vtx_data    (exp_vtx_data),
    .exp_vtx_vld     (exp_vtx_vld),
    .exp_vtx_last    (exp_vtx_last),
    .queue_valid     (queue_valid),
    .queue_idx       (queue_idx),
    .queue_survivors (queue_survivors),
    .queue_first     (queue_first),
    .queue_last      (queue_last),
    .queue_seq       (queue_seq),
    .queue_rpv       (queue_rpv),
    .queue_restart   (queue_restart),
    .queue_base      (queue_base),
    .queue_pop       (queue_pop),
    .record_push     (record_push),
    .record_data     (record_data),
    .record_vld      (record_vld),
    .record_vertex   (record_vertex),
    .record_last     (record_last),
    .record_seq      (record_seq),
    .record_credit   (record_credit),
    .watermark       (watermark)
  );

  // triangle path: staging, bitmaps, workgroup control
  logic [SLOTS-1:0]             slot_free;
  logic [1:0]                   bm_free;
  logic                         admit_valid;
  logic [SEQ_W-1:0]             admit_seq;
  logic [1:0]                   admit_rpv;
  logic                         admit_restart;
  logic [7:0]                   admit_base;
  logic                         beat_valid;
  logic                         beat_first;
  logic                         beat_done;
  logic [SEQ_W-1:0]             beat_seq;
  logic [LANES*TRI_W-1:0]       beat_idx;
  logic [LANES-1:0]             beat_survivors;
  logic                         stg_rd_req;
  logic                         stg_rd_ok;
  logic [STG_ROW_W-1:0]         stg_rd_row;
  logic [1:0][MAX_VERTICES-1:0] bm_bits;
  logic                         mark_done_valid;
  logic [SEQ_W-1:0]             mark_done_seq;

  moc_tstage u_tstage (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_tree_n      (rst_tree_n),
    .queue_valid     (queue_valid),
    .queue_idx       (queue_idx),
    .queue_survivors (queue_survivors),
    .queue_first     (queue_first),
    .queue_last      (queue_last),
    .queue_seq       (queue_seq),
    .queue_rpv       (queue_rpv),
    .queue_restart   (queue_restart),
    .queue_base      (queue_base),
    .queue_pop       (queue_pop),
    .slot_free       (slot_free),
    .bm_free         (bm_free),
    .admit_valid     (admit_valid),
    .admit_seq       (admit_seq),
    .admit_rpv       (admit_rpv),
    .admit_restart   (admit_restart),
    .admit_base      (admit_base),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_done       (beat_done),
    .beat_seq        (beat_seq),
    .beat_idx        (beat_idx),
    .beat_survivors  (beat_survivors),
    .stg_rd_req      (stg_rd_req),
    .stg_rd_ok       (stg_rd_ok),
    .stg_rd_row      (stg_rd_row)
  );

  moc_bitmap u_bitmap (
    .clk             (clk),
    .rst_tree_n      (rst_tree_n),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_done       (beat_done),
    .beat_seq        (beat_seq),
    .beat_idx        (beat_idx),
    .beat_survivors  (beat_survivors),
    .bm_bits         (bm_bits),
    .mark_done_valid (mark_done_valid),
    .mark_done_seq   (mark_done_seq)
  );

  logic                   psum_done_valid;
  logic [SEQ_W-1:0]       psum_done_seq;
  logic                   rw_release_valid;
  logic [SEQ_W-1:0]       rw_release_seq;
  logic [SLOTS-1:0]       remap_ready;
  logic                   copy_valid;
  logic [SEQ_W-1:0]       copy_seq;
  logic [SLOTS-1:0]       seq_marked;
  logic [SLOTS-1:0][1:0]  wg_rpv;
  logic [SLOTS-1:0]       wg_restart;
  logic [SLOTS-1:0][7:0]  wg_base;

  moc_wgctl u_wgctl (
    .clk              (clk),
    .rst_tree_n       (rst_tree_n),
    .slot_free        (slot_free),
    .bm_free          (bm_free),
    .admit_valid      (admit_valid),
    .admit_seq        (admit_seq),
    .admit_rpv        (admit_rpv),
    .admit_restart    (admit_restart),
    .admit_base       (admit_base),
    .mark_done_valid  (mark_done_valid),
    .mark_done_seq    (mark_done_seq),
    .psum_done_valid  (psum_done_valid),
    .psum_done_seq    (psum_done_seq),
    .rw_release_valid (rw_release_valid),
    .rw_release_seq   (rw_release_seq),
    .remap_ready      (remap_ready),
    .copy_valid       (copy_valid),
    .copy_seq         (copy_seq),
    .seq_marked       (seq_marked),
    .wg_rpv           (wg_rpv),
    .wg_restart       (wg_restart),
    .wg_base          (wg_base)
  );

  // prefix sum, remap banks and index rewrite
  logic [REMAP_BANKS-1:0]                   remap_wen;
  logic [REMAP_ADDR_W-1:0]                  remap_waddr;
  logic [REMAP_BANKS-1:0][REMAP_W-1:0]      remap_wdata;
  logic [REMAP_BANKS-1:0]                   remap_ren;
  logic [REMAP_BANKS-1:0]                   remap_rclk_en;
  logic [REMAP_BANKS-1:0][REMAP_ADDR_W-1:0] remap_raddr;
  logic [REMAP_BANKS-1:0][REMAP_W-1:0]      remap_rdata;

  moc_psum u_psum (
    .clk             (clk),
    .rst_n           (rst_tree_n),
    .bm_bits         (bm_bits),
    .mark_done_valid (mark_done_valid),
    .mark_done_seq   (mark_done_seq),
    .remap_wen       (remap_wen),
    .remap_waddr     (remap_waddr),
    .remap_wdata     (remap_wdata),
    .psum_done_valid (psum_done_valid),
    .psum_done_seq   (psum_done_seq)
  );

  for (genvar b = 0; b < REMAP_BANKS; b++) begin : g_remap_bank
    moc_sram_remap u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .rclk_en (remap_rclk_en[b]),
      .ren     (remap_ren[b]),
      .raddr   (remap_raddr[b]),
      .rdata   (remap_rdata[b]),
      .wclk_en (remap_wen[b]),
      .wen     (remap_wen[b]),
      .waddr   (remap_waddr),
      .wdata   (remap_wdata[b])
    );
  end

  moc_rewrite u_rewrite (
    .clk              (clk),
    .rst_n            (rst_tree_n),
    .stg_rd_req       (stg_rd_req),
    .stg_rd_ok        (stg_rd_ok),
    .stg_rd_row       (stg_rd_row),
    .remap_ready      (remap_ready),
    .rw_release_valid (rw_release_valid),
    .rw_release_seq   (rw_release_seq),
    .remap_ren        (remap_ren),
    .remap_rclk_en    (remap_rclk_en),
    .remap_raddr      (remap_raddr),
    .remap_rdata      (remap_rdata),
    .clip_tri_valid   (clip_tri_valid),
    .clip_tri_ready   (clip_tri_ready),
    .clip_tri_idx     (clip_tri_idx),
    .clip_tri_vld     (clip_tri_vld),
    .clip_tri_last    (clip_tri_last)
  );

  // record path: crossing and queue, packer, ring
  logic                   head_valid;
  logic [LANES*REC_W-1:0] head_data;
  logic [LANES-1:0]       head_vld;
  logic [LANES*IDX_W-1:0] head_vertex;
  logic                   head_last;
  logic [SEQ_W-1:0]       head_seq;
  logic                   head_pop;

  moc_xbus u_xbus (
    .clk           (clk),
    .rst_tree_n    (rst_tree_n),
    .scan_en       (scan_en),
    .record_push   (record_push),
    .record_data   (record_data),
    .record_vld    (record_vld),
    .record_vertex (record_vertex),
    .record_last   (record_last),
    .record_seq    (record_seq),
    .record_credit (record_credit),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_vld      (head_vld),
    .head_vertex   (head_vertex),
    .head_last     (head_last),
    .head_seq      (head_seq),
    .head_pop      (head_pop)
  );

  logic [8:0]                             ring_issued;
  logic                                   write_free;
  logic                                   token_full;
  logic                                   group_valid;
  logic [RING_BANKS-1:0]                  group_bank_valid;
  logic [RING_BANKS-1:0][RING_ADDR_W-1:0] group_word;
  logic [RING_BANKS-1:0][REC_W-1:0]       group_data;
  logic [8:0]                             group_end;
  logic                                   group_restart;
  logic [7:0]                             group_base;
  logic                                   token_push;
  logic                                   token_close;
  logic                                   token_ended;
  logic [1:0]                             token_rpv;
  logic [10:0]                            token_count;

  moc_pack u_pack (
    .clk              (clk),
    .rst_tree_n       (rst_tree_n),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_vld         (head_vld),
    .head_vertex      (head_vertex),
    .head_last        (head_last),
    .head_seq         (head_seq),
    .head_pop         (head_pop),
    .bm_bits          (bm_bits),
    .seq_marked       (seq_marked),
    .mark_done_valid  (mark_done_valid),
    .mark_done_seq    (mark_done_seq),
    .wg_rpv           (wg_rpv),
    .wg_restart       (wg_restart),
    .wg_base          (wg_base),
    .copy_valid       (copy_valid),
    .copy_seq         (copy_seq),
    .watermark        (watermark),
    .ring_issued      (ring_issued),
    .write_free       (write_free),
    .token_full       (token_full),
    .group_valid      (group_valid),
    .group_bank_valid (group_bank_valid),
    .group_word       (group_word),
    .group_data       (group_data),
    .group_end        (group_end),
    .group_restart    (group_restart),
    .group_base       (group_base),
    .token_push       (token_push),
    .token_close      (token_close),
    .token_ended      (token_ended),
    .token_rpv        (token_rpv),
    .token_count      (token_count)
  );

  moc_ring u_ring (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_tree_n       (rst_tree_n),
    .group_valid      (group_valid),
    .group_bank_valid (group_bank_valid),
    .group_word       (group_word),
    .group_data       (group_data),
    .group_end        (group_end),
    .group_restart    (group_restart),
    .group_base       (group_base),
    .write_free       (write_free),
    .ring_issued      (ring_issued),
    .token_push       (token_push),
    .token_close      (token_close),
    .token_ended      (token_ended),
    .token_rpv        (token_rpv),
    .token_count      (token_count),
    .token_full       (token_full),
    .clip_rec_valid   (clip_rec_valid),
    .clip_rec_ready   (clip_rec_ready),
    .clip_rec_data    (clip_rec_data),
    .clip_rec_vld     (clip_rec_vld),
    .clip_rec_slot    (clip_rec_slot),
    .clip_rec_rpv     (clip_rec_rpv),
    .clip_rec_last    (clip_rec_last)
  );

  // scan chains are stitched in the layout, which replaces this tie
  assign scan_out = '0;

endmodule
