// Output ring
//
// 256 records in four single-port banks, slot t in bank t mod 4 at word t / 4.
// The reader decides its next beat a cycle ahead and issues it to two banks
// when no earlier beat still waiting in the macros' read data needs them;
// writes wait in one register per bank and drain into every bank that the
// read leaves free. A workgroup's final one or two records are held back until
// the packer closes its token, so they leave with clip_rec_last, and a
// workgroup that kept nothing gives one empty beat.
module moc_ring
  import moc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   rst_tree_n,

  // write group from the packer
  input  logic                                   group_valid,
  input  logic [RING_BANKS-1:0]                  group_bank_valid,
  input  logic [RING_BANKS-1:0][RING_ADDR_W-1:0] group_word,
  input  logic [RING_BANKS-1:0][REC_W-1:0]       group_data,
  input  logic [8:0]                             group_end,
  input  logic                                   group_restart,
  input  logic [7:0]                             group_base,
  output logic                                   write_free,
  output logic [8:0]                             ring_issued,

  // workgroup tokens from the packer
  input  logic                                   token_push,
  input  logic                                   token_close,
  input  logic                                   token_ended,
  input  logic [1:0]                             token_rpv,
  input  logic [10:0]                            token_count,
  output logic                                   token_full,

  // clip record stream
  output logic                                   clip_rec_valid,
  input  logic                                   clip_rec_ready,
  output logic [2*REC_W-1:0]                     clip_rec_data,
  output logic [1:0]                             clip_rec_vld,
  output logic [7:0]                             clip_rec_slot,
  output logic [1:0]                             clip_rec_rpv,
  output logic                                   clip_rec_last
);

  localparam int TOKENS = 4;
  localparam int READ_LAG = 16;

  // leaf reset
  logic rst_leaf_n;

  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_tree_n;
  end

  // pointers: allocation is the packer's, then written, decided, issued
  logic [8:0] written_end;
  logic [8:0] done;
  logic [8:0] decided;

  // workgroup tokens
  logic [1:0]  entry_rpv [TOKENS];
  logic        entry_ended [TOKENS];
  logic [10:0] entry_count [TOKENS];
  logic [2:0]  token_write;
  logic [2:0]  token_read;
  logic [10:0] head_read;
  logic        head_valid;
  logic [1:0]  head_rpv;
  logic        head_ended;
  logic [10:0] head_remaining;

  // Token updates are registered on entry to keep the packer's advance off
  // the token registers; the one in flight counts towards full.
  logic        push_held;
  logic        close_held;
  logic        ended_held;
  logic [1:0]  rpv_held;
  logic [10:0] count_held;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      push_held <= 1'b0;
      close_held <= 1'b0;
    end else begin
      push_held <= token_push;
      close_held <= token_close;
    end
  end

  always_ff @(posedge clk) begin
    ended_held <= token_ended;
    rpv_held <= token_rpv;
    count_held <= token_count;
  end

  assign token_full = (token_write - token_read + 3'(push_held)) >= 3'(TOKENS);
  assign head_valid = (token_write != token_read);
  assign head_rpv = entry_rpv[token_read[1:0]];
  assign head_ended = entry_ended[token_read[1:0]];
  assign head_remaining = entry_count[token_read[1:0]] - head_read;

  // next beat, decided one cycle ahead
  logic                  next_valid;
  logic [7:0]            next_slot;
  logic [1:0]            next_count;
  logic                  next_last;
  logic [1:0]            next_rpv;
  logic [RING_BANKS-1:0] next_banks;
  logic                  issue;
  logic [8:0]            available;
  logic                  decide;
  logic [1:0]            decide_count;
  logic                  decide_last;
  logic [RING_BANKS-1:0] decide_banks;
  logic [1:0]            decide_bank_second;

  assign available = done - decided;

  always_comb begin
    decide = 1'b0;
    decide_count = 2'd0;
    decide_last = 1'b0;
    if (head_valid && (!next_valid || issue)) begin
      if (!head_ended) begin
        // keep at least one record back until the workgroup is closed
        if (available >= 9'd3) begin
          decide = 1'b1;
          decide_count = 2'd2;
        end
      end else if (head_remaining <= 11'd2) begin
        if (available >= 9'(head_remaining)) begin
          decide = 1'b1;
          decide_count = 2'(head_remaining);
          decide_last = 1'b1;
        end
      end else if (available >= 9'd2) begin
        decide = 1'b1;
        decide_count = 2'd2;
      end
    end
    decide_bank_second = decided[1:0] + 2'd1;
    decide_banks = '0;
    if (decide_count != 2'd0) begin
      decide_banks[decided[1:0]] = 1'b1;
    end
    if (decide_count == 2'd2) begin
      decide_banks[decide_bank_second] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      next_valid <= 1'b0;
    end else if (decide) begin
      next_valid <= 1'b1;
    end else if (issue) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      next_slot <= decided[7:0];
      next_count <= decide_count;
      next_last <= decide_last;
      next_rpv <= head_rpv;
      next_banks <= decide_banks;
    end
  end

  // Issued beats wait in the macros' read data, which a write leaves
  // unchanged, so the ring needs no read buffer of its own.
  logic [7:0]            pending_slot [2];
  logic [1:0]            pending_count [2];
  logic                  pending_last [2];
  logic [1:0]            pending_rpv [2];
  logic [RING_BANKS-1:0] pending_entry_banks [2];
  logic [1:0]            pending_write;
  logic [1:0]            pending_read;
  logic [1:0]            pending_used;
  logic                  pending_full;
  logic [RING_BANKS-1:0] pending_banks;
  logic [5:0]            next_word_second;

  assign next_word_second = 6'((next_slot + 8'd1) >> 2);
  assign pending_used = pending_write - pending_read;

  // bank write registers
  logic [RING_BANKS-1:0]                  write_valid;
  logic [RING_BANKS-1:0][RING_ADDR_W-1:0] write_word;
  logic [RING_BANKS-1:0][REC_W-1:0]       write_data;
  logic [RING_BANKS-1:0]                  take;
  logic [RING_BANKS-1:0]                  drain;
  logic                                   ring_low;

  // While fewer than READ_LAG written records wait, a read gives way to
  // pending writes. A record burst then starts at four writes a cycle with the
  // reads behind it, which keeps the record queue from stalling the port.
  assign issue = next_valid
              && !pending_full
              && ((next_banks & pending_banks) == '0)
              && !(ring_low && (write_valid != '0));

  assign take = issue ? next_banks : '0;
  assign drain = write_valid & ~take;
  assign write_free = &(~write_valid | drain);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      write_valid <= '0;
    end else begin
      for (int b = 0; b < RING_BANKS; b++) begin
        if (group_valid && group_bank_valid[b]) begin
          write_valid[b] <= 1'b1;
        end else if (drain[b]) begin
          write_valid[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < RING_BANKS; b++) begin : g_write
    logic load;

    assign load = group_valid && group_bank_valid[b];

    always_ff @(posedge clk) begin
      if (load) begin
        write_word[b] <= group_word[b];
        write_data[b] <= group_data[b];
      end
    end
  end

  // banks
  logic [RING_BANKS-1:0][REC_W-1:0] bank_rdata;

  for (genvar b = 0; b < RING_BANKS; b++) begin : g_bank
    logic [RING_ADDR_W-1:0] read_word;

    assign read_word = (next_slot[1:0] == 2'(b)) ? next_slot[7:2] : next_word_second;

    // the clock runs for a waiting write or a read issued to this bank, both from registers
    moc_sram_ring u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .clk_en  (write_valid[b] || (issue && next_banks[b])),
      .ce      (take[b] || drain[b]),
      .we      (drain[b]),
      .addr    (take[b] ? read_word : write_word[b]),
      .wdata   (write_data[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // pointer and token updates
  logic output_load;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      written_end <= '0;
      done <= '0;
      decided <= '0;
      ring_issued <= '0;
      token_write <= '0;
      token_read <= '0;
      head_read <= '0;
      pending_write <= '0;
      pending_read <= '0;
      pending_banks <= '0;
      pending_full <= 1'b0;
      ring_low <= 1'b1;
    end else begin
      ring_low <= (done - ring_issued) < 9'(READ_LAG);

      if (group_valid) begin
        written_end <= group_end;
      end

      // a restart finds the ring empty, so nothing else moves in its cycle
      if (group_restart) begin
        done <= {1'b0, group_base};
        decided <= {1'b0, group_base};
        ring_issued <= {1'b0, group_base};
      end else begin
        if (write_free) begin
          done <= written_end;
        end
        if (decide) begin
          decided <= decided + 9'(decide_count);
        end
        if (issue) begin
          ring_issued <= ring_issued + 9'(next_count);
        end
      end

      if (push_held) begin
        token_write <= token_write + 3'd1;
      end
      if (decide && decide_last) begin
        token_read <= token_read + 3'd1;
        head_read <= '0;
      end else if (decide) begin
        head_read <= head_read + 11'(decide_count);
      end

      if (issue) begin
        pending_write <= pending_write + 2'd1;
      end
      if (output_load) begin
        pending_read <= pending_read + 2'd1;
      end
      pending_full <= (pending_used + 2'(issue) - 2'(output_load)) == 2'd2;
      pending_banks <= (pending_banks & ~(output_load ? pending_entry_banks[pending_read[0]] : '0))
                     | (issue ? next_banks : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (push_held) begin
      entry_rpv[token_write[1:0]] <= rpv_held;
      entry_ended[token_write[1:0]] <= ended_held;
      entry_count[token_write[1:0]] <= count_held;
    end else if (close_held) begin
      entry_ended[2'(token_write[1:0] - 2'd1)] <= 1'b1;
      entry_count[2'(token_write[1:0] - 2'd1)] <= count_held;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_slot[pending_write[0]] <= next_slot;
      pending_count[pending_write[0]] <= next_count;
      pending_last[pending_write[0]] <= next_last;
      pending_rpv[pending_write[0]] <= next_rpv;
      pending_entry_banks[pending_write[0]] <= next_banks;
    end
  end

  // output register
  logic [7:0] output_slot;

  assign output_load = (pending_used != 2'd0) && (!clip_rec_valid || clip_rec_ready);
  assign output_slot = pending_slot[pending_read[0]];

  // Read select per bank pair. Each pair's register holds the bank bits of the oldest pending beat's slot,
  // as pending_slot[pending_read[0]] will hold them in the next cycle, and its muxes select within its own
  // two banks, so no select net crosses between the pairs; the two halves of the beat are the OR of the
  // pairs' parts.
  logic                 read_next;
  logic [1:0]           select_next;
  logic [1:0][REC_W-1:0] low_part;
  logic [1:0][REC_W-1:0] high_part;

  assign read_next = pending_read[0] ^ output_load;
  assign select_next = (issue && (pending_write[0] == read_next)) ? next_slot[1:0] : pending_slot[read_next][1:0];

  for (genvar p = 0; p < RING_BANKS / 2; p++) begin : g_pair
    moc_ring_select #(.PAIR(p)) u_select (
      .clk         (clk),
      .select_next (select_next),
      .west_rdata  (bank_rdata[2*p]),
      .east_rdata  (bank_rdata[2*p + 1]),
      .low_part    (low_part[p]),
      .high_part   (high_part[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      clip_rec_valid <= 1'b0;
    end else if (output_load) begin
      clip_rec_valid <= 1'b1;
    end else if (clip_rec_ready) begin
      clip_rec_valid <= 1'b0;
    end
  end

  // control fields reset, so none is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      clip_rec_vld <= '0;
      clip_rec_slot <= '0;
      clip_rec_rpv <= '0;
      clip_rec_last <= 1'b0;
    end else if (output_load) begin
      clip_rec_vld <= {pending_count[pending_read[0]] == 2'd2, pending_count[pending_read[0]] != 2'd0};
      clip_rec_slot <= output_slot;
      clip_rec_rpv <= pending_rpv[pending_read[0]];
      clip_rec_last <= pending_last[pending_read[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      clip_rec_data <= {high_part[0] | high_part[1], low_part[0] | low_part[1]};
    end
  end

endmodule
