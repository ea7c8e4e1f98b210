// Primitive staging
//
// Takes one triangle beat a cycle, drops the culled triangles and packs the
// survivors into rows of four for the two staging macros, one row a cycle. Up
// to four survivors wait as a residue, since a full row is written only once
// it is known not to be the workgroup's last; a last beat that still makes two
// rows takes a second cycle. The 128 rows form a circular buffer that is freed
// row by row as rewrite reads it.
module moc_tstage
  import moc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_tree_n,

  // triangle queue head
  input  logic                   queue_valid,
  input  logic [LANES*TRI_W-1:0] queue_idx,
  input  logic [LANES-1:0]       queue_survivors,
  input  logic                   queue_first,
  input  logic                   queue_last,
  input  logic [SEQ_W-1:0]       queue_seq,
  input  logic [1:0]             queue_rpv,
  input  logic                   queue_restart,
  input  logic [7:0]             queue_base,
  output logic                   queue_pop,

  // workgroup admission
  input  logic [SLOTS-1:0]       slot_free,
  input  logic [1:0]             bm_free,
  output logic                   admit_valid,
  output logic [SEQ_W-1:0]       admit_seq,
  output logic [1:0]             admit_rpv,
  output logic                   admit_restart,
  output logic [7:0]             admit_base,

  // beats to the bitmap
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_done,
  output logic [SEQ_W-1:0]       beat_seq,
  output logic [LANES*TRI_W-1:0] beat_idx,
  output logic [LANES-1:0]       beat_survivors,

  // staging read, to rewrite
  input  logic                   stg_rd_req,
  output logic                   stg_rd_ok,
  output logic [STG_ROW_W-1:0]   stg_rd_row
);

  // leaf reset
  logic rst_leaf_n;

  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_tree_n;
  end

  // residue of the previous beats
  logic             second_pass;
  logic [2:0]       residue_count;
  logic [TRI_W-1:0] residue_word [LANES];

  // survivors of this pass, in lane order
  logic [LANES-1:0] survivors;
  logic [1:0]       survivor_rank [LANES];
  logic [2:0]       survivor_count;
  logic [TRI_W-1:0] survivor_word [LANES];

  assign survivors = second_pass ? '0 : queue_survivors;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      survivor_rank[i] = '0;
      for (int k = 0; k < i; k++) begin
        survivor_rank[i] = survivor_rank[i] + 2'(survivors[k]);
      end
    end
    survivor_count = '0;
    for (int i = 0; i < LANES; i++) begin
      survivor_count = survivor_count + 3'(survivors[i]);
    end
    for (int r = 0; r < LANES; r++) begin
      survivor_word[r] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (survivors[i] && survivor_rank[i] == 2'(r)) begin
          survivor_word[r] = survivor_word[r] | queue_idx[i*TRI_W +: TRI_W];
        end
      end
    end
  end

  // residue followed by survivors
  logic [3:0]       total;
  logic [TRI_W-1:0] packed_word [2*LANES];

  assign total = 4'(residue_count) + 4'(survivor_count);

  always_comb begin
    for (int p = 0; p < 2 * LANES; p++) begin
      packed_word[p] = '0;
      if (p < LANES && 3'(p) < residue_count) begin
        packed_word[p] = residue_word[p];
      end else begin
        for (int r = 0; r < LANES; r++) begin
          if (p == r + int'(residue_count)) begin
            packed_word[p] = survivor_word[r];
          end
        end
      end
    end
  end

  // this pass; a workgroup's first beat also needs its slot and bitmap
  logic two_rows;
  logic emit;
  logic row_last;
  logic admit_needed;
  logic admit_ok;
  logic space_ok;
  logic go;

  logic [7:0] stg_allocated;
  logic [7:0] stg_read;
  logic [7:0] stg_written;
  logic [7:0] stg_used;

  assign two_rows = queue_last && !second_pass && (total > 4'd4);
  assign emit = (total > 4'd4) || queue_last;
  assign row_last = queue_last && !two_rows;
  assign admit_needed = queue_first && !second_pass;
  assign admit_ok = slot_free[queue_seq] && bm_free[queue_seq[0]];
  assign stg_used = stg_allocated - stg_read;
  assign space_ok = (stg_used < 8'(STG_ROWS));
  assign go = queue_valid && (!admit_needed || admit_ok) && (!emit || space_ok);
  assign queue_pop = go && !two_rows;

  assign admit_valid = go && admit_needed;
  assign admit_seq = queue_seq;
  assign admit_rpv = queue_rpv;
  assign admit_restart = queue_restart;
  assign admit_base = queue_base;

  assign beat_valid = go;
  assign beat_first = admit_needed;
  assign beat_done = row_last;
  assign beat_seq = queue_seq;
  assign beat_idx = queue_idx;
  assign beat_survivors = survivors;

  // residue update
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      second_pass <= 1'b0;
      residue_count <= '0;
    end else if (go) begin
      second_pass <= two_rows;
      if (row_last) begin
        residue_count <= '0;
      end else if (emit) begin
        residue_count <= 3'(total - 4'd4);
      end else begin
        residue_count <= total[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      for (int q = 0; q < LANES; q++) begin
        residue_word[q] <= emit ? packed_word[q + 4] : packed_word[q];
      end
    end
  end

  // row write register
  logic                  write_valid;
  logic [STG_ADDR_W-1:0] write_addr;
  logic [STG_ROW_W-1:0]  write_row;
  logic [STG_ROW_W-1:0]  row;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      row[p*STG_WORD_W +: STG_WORD_W] = {4'b0, queue_seq, row_last, (4'(p) < total), packed_word[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      stg_allocated <= '0;
    end else begin
      write_valid <= go && emit;
      if (go && emit) begin
        write_addr <= stg_allocated[STG_ADDR_W-1:0];
        stg_allocated <= stg_allocated + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go && emit) begin
      write_row <= row;
    end
  end

  // read side; a row is readable from the edge after its write
  logic       read_now;
  logic [7:0] stg_written_next;
  logic [7:0] stg_read_next;

  assign read_now = stg_rd_req && stg_rd_ok;
  assign stg_written_next = stg_written + 8'(write_valid);
  assign stg_read_next = stg_read + 8'(read_now);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      stg_written <= '0;
      stg_read <= '0;
      stg_rd_ok <= 1'b0;
    end else begin
      stg_written <= stg_written_next;
      stg_read <= stg_read_next;
      stg_rd_ok <= (stg_written_next != stg_read_next);
    end
  end

  // staging macros: lanes 0 and 1 in the low one, 2 and 3 in the high one
  moc_sram_stage u_stage_low (
    .clk     (clk),
    .scan_en (scan_en),
    .rclk_en (stg_rd_req),
    .ren     (read_now),
    .raddr   (stg_read[STG_ADDR_W-1:0]),
    .rdata   (stg_rd_row[63:0]),
    .wclk_en (write_valid),
    .wen     (write_valid),
    .waddr   (write_addr),
    .wdata   (write_row[63:0])
  );

  moc_sram_stage u_stage_high (
    .clk     (clk),
    .scan_en (scan_en),
    .rclk_en (stg_rd_req),
    .ren     (read_now),
    .raddr   (stg_read[STG_ADDR_W-1:0]),
    .rdata   (stg_rd_row[127:64]),
    .wclk_en (write_valid),
    .wen     (write_valid),
    .waddr   (write_addr),
    .wdata   (write_row[127:64])
  );

endmodule
