// Index rewrite: replaces the old indices of every surviving triangle with new ones from the remap banks and
// sends the triangles to the clip unit, four a beat. Staging rows are cut into groups of TL triangles, and a
// group stays in the request registers while each bank grants its oldest request, with same-word requests
// sharing the read and losers retrying. Read data is merged in order into the output queue. An uncontended
// triangle leaves at most six cycles after its staging read (five at TL = 4); a row is read only when it can.
module moc_rewrite #(
  parameter int TL = moc_pkg::TL
) (
  input  logic clk,
  input  logic rst_n,

  // staging read
  output logic stg_rd_req,
  input  logic stg_rd_ok,
  input  logic [moc_pkg::STG_ROW_W-1:0] stg_rd_row,

  // remap slots
  input  logic [moc_pkg::SLOTS-1:0] remap_ready,
  output logic rw_release_valid,
  output logic [moc_pkg::SEQ_W-1:0] rw_release_seq,

  // remap bank read ports
  output logic [moc_pkg::REMAP_BANKS-1:0] remap_ren,
  output logic [moc_pkg::REMAP_BANKS-1:0] remap_rclk_en,
  output logic [moc_pkg::REMAP_BANKS-1:0][moc_pkg::REMAP_ADDR_W-1:0] remap_raddr,
  input  logic [moc_pkg::REMAP_BANKS-1:0][moc_pkg::REMAP_W-1:0] remap_rdata,

  // clip triangle port
  output logic clip_tri_valid,
  input  logic clip_tri_ready,
  output logic [moc_pkg::LANES*moc_pkg::TRI_W-1:0] clip_tri_idx,
  output logic [moc_pkg::LANES-1:0] clip_tri_vld,
  output logic clip_tri_last
);

  localparam int LANES = moc_pkg::LANES;
  localparam int IDX_W = moc_pkg::IDX_W;
  localparam int TRI_W = moc_pkg::TRI_W;
  localparam int SEQ_W = moc_pkg::SEQ_W;
  localparam int SLOTS = moc_pkg::SLOTS;
  localparam int WORD_W = moc_pkg::STG_WORD_W;
  localparam int BANKS = moc_pkg::REMAP_BANKS;
  localparam int ENTRY_W = moc_pkg::REMAP_ENTRY_W;
  localparam int LOOKUPS = 3 * TL;
  localparam int ENTRY_BITS = 2;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WORD_ROW_W = IDX_W - ENTRY_BITS - BANK_BITS;
  localparam int ADDR_W = SEQ_W + WORD_ROW_W;
  localparam int LANE_W = $clog2(LANES);
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int GROUP_W = $clog2(TL + 1);

  // At TL = 4 groups and beats coincide with staging rows, so there is no lane offset.
  localparam bit ALIGNED = (TL == LANES);

  // Narrow groups run on into the next workgroup. Stopping at a workgroup end would cost a last row two
  // issue edges, and a row read behind it could then miss the latency bound.
  localparam bit MIXED = (TL < LANES);

  // staging read to clip transfer, uncontended; the issue edges that leaves for a row after its read
  localparam int LATENCY = 6;
  localparam int ISSUE_EDGES = LATENCY - 3;

  // The output queue holds a row draining to the output register, a row being filled, and the rows that
  // the group behind can open.
  localparam int PB_ROWS = MIXED ? 3 : 2;
  localparam int GROUP_ROWS = ALIGNED ? 1 : (2 * LANES - 2 + TL) / LANES;
  localparam int MAX_NEW = MIXED ? 2 : (TL + LANES - 1) / LANES;
  localparam int OQ_ROWS = 2 + MAX_NEW;
  localparam int PB_IDX_W = $clog2(PB_ROWS);
  localparam int PB_CNT_W = $clog2(PB_ROWS + 1);
  localparam int OQ_IDX_W = $clog2(OQ_ROWS);
  localparam int OQ_CNT_W = $clog2(OQ_ROWS + 1);

  // reset leaf
  logic rst_leaf_n;

  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_n;
  end

  // Staging row. A row without triangles is a workgroup without survivors; it holds one marker entry,
  // which becomes that workgroup's empty last beat.

  logic read_now;
  logic arriving;
  logic [LANES-1:0][TRI_W-1:0] arr_tri;
  logic [LANES-1:0] arr_valid;
  logic [COUNT_W-1:0] arr_count;
  logic arr_last;
  logic [SEQ_W-1:0] arr_seq;

  assign read_now = stg_rd_req && stg_rd_ok;
  assign arr_last = stg_rd_row[moc_pkg::STG_LAST];
  assign arr_seq = stg_rd_row[moc_pkg::STG_SEQ_LSB +: SEQ_W];

  // Valid lanes are packed from lane 0, so the count needs no adder.
  function automatic logic [COUNT_W-1:0] entries_of(input logic [LANES-1:0] valid);
    entries_of = COUNT_W'(1);
    for (int l = 1; l < LANES; l++) begin
      if (valid[l]) begin
        entries_of = COUNT_W'(l + 1);
      end
    end
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arr_tri[l] = stg_rd_row[l*WORD_W +: TRI_W];
      arr_valid[l] = stg_rd_row[l*WORD_W + moc_pkg::STG_VALID];
    end
    arr_count = arr_valid[0] ? entries_of(arr_valid) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= read_now;
    end
  end

  // Prefetch buffer. Every arriving row is written at the tail, even when a group takes it at once,
  // and the read rule keeps a row free for it.
  logic [PB_ROWS-1:0][LANES-1:0][TRI_W-1:0] pb_tri;
  logic [PB_ROWS-1:0][LANES-1:0] pb_valid;
  logic [PB_ROWS-1:0] pb_last;
  logic [PB_ROWS-1:0][SEQ_W-1:0] pb_seq;
  logic [PB_IDX_W-1:0] pb_head;
  logic [PB_CNT_W-1:0] pb_rows;
  logic [LANE_W-1:0] rd_off;
  logic [LANE_W-1:0] rd_pos;
  logic [PB_IDX_W-1:0] pb_tail;

  assign rd_pos = ALIGNED ? '0 : rd_off;

  always_comb begin
    pb_tail = PB_IDX_W'((int'(pb_head) + int'(pb_rows)) % PB_ROWS);
  end

  // window: stored rows, then the arriving row
  logic [GROUP_ROWS-1:0] win_avail;
  logic [GROUP_ROWS-1:0][LANES-1:0][TRI_W-1:0] win_tri;
  logic [GROUP_ROWS-1:0][LANES-1:0] win_valid;
  logic [GROUP_ROWS-1:0] win_last;
  logic [GROUP_ROWS-1:0][SEQ_W-1:0] win_seq;

  always_comb begin
    for (int k = 0; k < GROUP_ROWS; k++) begin
      int slot;
      slot = (int'(pb_head) + k) % PB_ROWS;
      win_avail[k] = 1'b0;
      win_tri[k] = arr_tri;
      win_valid[k] = arr_valid;
      win_last[k] = arr_last;
      win_seq[k] = arr_seq;
      if (k < int'(pb_rows)) begin
        win_avail[k] = 1'b1;
        win_tri[k] = pb_tri[slot];
        win_valid[k] = pb_valid[slot];
        win_last[k] = pb_last[slot];
        win_seq[k] = pb_seq[slot];
      end else if (k == int'(pb_rows)) begin
        win_avail[k] = arriving;
      end
    end
  end

  // Next group: up to TL entries from the read offset. A wide group ends at a workgroup end. A mixed group
  // takes a later workgroup's entries only once that slot is ready, so no workgroup waits for the next, and
  // holds two workgroup ends at most, so it opens two output rows at most.
  logic [TL-1:0][TRI_W-1:0] grp_tri;
  logic [TL-1:0][SEQ_W-1:0] grp_seq;
  logic [TL-1:0] grp_last;
  logic [TL-1:0] grp_marker;
  logic [GROUP_W-1:0] grp_count;
  logic [GROUP_W-1:0] grp_ends;
  logic grp_cut;
  logic grp_ready;
  logic [PB_CNT_W-1:0] grp_rows;
  logic [LANE_W-1:0] grp_next_off;

  always_comb begin
    int row_first [GROUP_ROWS];
    int first;
    int ends_before;
    int end_row;
    logic end_closes;
    logic open;
    // First entry of each window row, as a group lane. Only mixed groups see rows that are not full.
    first = -int'(rd_pos);
    for (int k = 0; k < GROUP_ROWS; k++) begin
      row_first[k] = MIXED ? first : LANES * k - int'(rd_pos);
      first = first + int'(entries_of(win_valid[k]));
    end
    open = 1'b1;
    ends_before = 0;
    end_row = 0;
    end_closes = 1'b0;
    grp_next_off = '0;
    grp_count = '0;
    grp_cut = 1'b0;
    for (int j = 0; j < TL; j++) begin
      int k;
      int l;
      logic [LANES-1:0][TRI_W-1:0] row_tri;
      logic [LANES-1:0] row_valid;
      logic found;
      logic closes;
      logic take;
      // available rows are a prefix of the window
      k = 0;
      found = 1'b0;
      for (int n = 0; n < GROUP_ROWS; n++) begin
        if (win_avail[n] && (j >= row_first[n])) begin
          k = n;
          found = 1'b1;
        end
      end
      l = (j - row_first[k]) % LANES;
      // Rows are copied out before a lane is selected here and below, since Icarus selects inside an
      // array element only when the element's index is constant.
      row_tri = win_tri[k];
      row_valid = win_valid[k];
      found = found && (j - row_first[k] < LANES) && (row_valid[l] || (row_valid == '0 && l == 0));
      closes = (l == LANES - 1) || !row_valid[(l + 1) % LANES];
      grp_tri[j] = row_tri[l];
      grp_seq[j] = win_seq[k];
      grp_marker[j] = (row_valid == '0);
      grp_last[j] = win_last[k] && closes;
      take = open && found;
      if (MIXED && (j > 0) && (grp_seq[j] != grp_seq[0]) && !remap_ready[grp_seq[j]]) begin
        grp_cut = grp_cut || take;
        take = 1'b0;
      end
      if (MIXED && ends_before > 1) begin
        take = 1'b0;
      end
      if (take) begin
        grp_count = GROUP_W'(j + 1);
        end_row = k;
        end_closes = closes;
        grp_next_off = LANE_W'(l + 1);
        ends_before = ends_before + int'(grp_last[j]);
      end
      open = take && (MIXED || !grp_last[j]);
    end
    grp_ends = GROUP_W'(ends_before);
    grp_ready = (grp_count != '0);
    grp_rows = PB_CNT_W'(end_row + int'(end_closes));
    if (end_closes) begin
      grp_next_off = '0;
    end
  end

  // Pairs of lookups in one bank on different words, found at issue. The remaining lookups all win in a
  // cycle exactly when no such pair is left among them, so the group moves on without waiting for that
  // cycle's arbitration.
  logic [LOOKUPS-1:0][LOOKUPS-1:0] grp_split;

  always_comb begin
    for (int h = 0; h < LOOKUPS; h++) begin
      logic [TRI_W-1:0] older_tri;
      logic [LOOKUPS-1:0] split_row;
      older_tri = grp_tri[h / 3];
      for (int i = 0; i < LOOKUPS; i++) begin
        logic [TRI_W-1:0] younger_tri;
        logic [BANK_BITS+WORD_ROW_W-1:0] older;
        logic [BANK_BITS+WORD_ROW_W-1:0] younger;
        younger_tri = grp_tri[i / 3];
        older = older_tri[(h % 3)*IDX_W + ENTRY_BITS +: BANK_BITS + WORD_ROW_W];
        younger = younger_tri[(i % 3)*IDX_W + ENTRY_BITS +: BANK_BITS + WORD_ROW_W];
        split_row[i] = (h < i)
                       && (older[BANK_BITS-1:0] == younger[BANK_BITS-1:0])
                       && ({grp_seq[h / 3], older[BANK_BITS +: WORD_ROW_W]} != {grp_seq[i / 3], younger[BANK_BITS +: WORD_ROW_W]});
      end
      grp_split[h] = split_row;
    end
  end

  // request registers

  logic q_valid;
  logic [GROUP_W-1:0] q_count;
  logic [TL-1:0][TRI_W-1:0] q_tri;
  logic [TL-1:0][SEQ_W-1:0] q_seq;
  logic [TL-1:0] q_last;
  logic [TL-1:0] q_marker;
  logic [LOOKUPS-1:0] q_done;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] q_split;
  logic [LOOKUPS-1:0] q_fresh;
  logic [LOOKUPS-1:0][IDX_W-1:0] q_res;

  logic issue;
  logic q_free;
  logic q_move;
  logic ds_ok;
  logic [TL-1:0] lane_on;
  logic [TL-1:0] lane_ready;
  logic slots_ready;

  logic [LOOKUPS-1:0][BANK_BITS-1:0] q_bank;
  logic [LOOKUPS-1:0][ADDR_W-1:0] q_addr;
  logic [LOOKUPS-1:0][ENTRY_BITS-1:0] q_entry;
  logic [LOOKUPS-1:0] req;
  logic [LOOKUPS-1:0] winner;
  logic [LOOKUPS-1:0] grant;
  logic split_left;

  always_comb begin
    for (int j = 0; j < TL; j++) begin
      lane_on[j] = (j < int'(q_count));
      lane_ready[j] = remap_ready[q_seq[j]];
    end
    slots_ready = &(lane_ready | ~lane_on);
    for (int i = 0; i < LOOKUPS; i++) begin
      logic [TRI_W-1:0] lane_tri;
      logic [IDX_W-1:0] vertex;
      lane_tri = q_tri[i / 3];
      vertex = lane_tri[(i % 3)*IDX_W +: IDX_W];
      q_entry[i] = vertex[ENTRY_BITS-1:0];
      q_bank[i] = vertex[ENTRY_BITS +: BANK_BITS];
      q_addr[i] = {q_seq[i / 3], vertex[IDX_W-1 -: WORD_ROW_W]};
      req[i] = q_valid && lane_ready[i / 3] && !q_done[i];
    end
  end

  // Per-bank arbitration, oldest request first. The winner drives the bank's address pins, and every
  // request for the same word is granted with it.
  always_comb begin
    for (int i = 0; i < LOOKUPS; i++) begin
      logic older_in_bank;
      logic older_split;
      older_in_bank = 1'b0;
      older_split = 1'b0;
      for (int h = 0; h < i; h++) begin
        older_in_bank = older_in_bank || (req[h] && (q_bank[h] == q_bank[i]));
      end
      winner[i] = req[i] && !older_in_bank;
      for (int h = 0; h < i; h++) begin
        logic [LOOKUPS-1:0] split_row;
        split_row = q_split[h];
        older_split = older_split || (winner[h] && split_row[i]);
      end
      grant[i] = req[i] && !older_split;
    end
    for (int b = 0; b < BANKS; b++) begin
      remap_ren[b] = 1'b0;
      remap_raddr[b] = '0;
      for (int i = 0; i < LOOKUPS; i++) begin
        if (int'(q_bank[i]) == b) begin
          remap_ren[b] = remap_ren[b] || req[i];
          remap_raddr[b] = remap_raddr[b] | (winner[i] ? q_addr[i] : '0);
        end
      end
    end
  end

  // Read clock enables: every valid request register naming the bank, won or lost and whether or not its
  // slot is ready, so that no grant and no arbitration reaches a clock gate (a superset of remap_ren).
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      remap_rclk_en[b] = 1'b0;
      for (int i = 0; i < LOOKUPS; i++) begin
        remap_rclk_en[b] = remap_rclk_en[b] || (q_valid && !q_done[i] && (int'(q_bank[i]) == b));
      end
    end
  end

  always_comb begin
    split_left = 1'b0;
    for (int h = 0; h < LOOKUPS; h++) begin
      logic [LOOKUPS-1:0] split_row;
      split_row = q_split[h];
      for (int i = 0; i < LOOKUPS; i++) begin
        split_left = split_left || (!q_done[h] && !q_done[i] && split_row[i]);
      end
    end
  end

  assign q_move = q_valid && slots_ready && !split_left && ds_ok;
  assign q_free = !q_valid || q_move;
  assign issue = q_free && grp_ready;

  // Result stage. Read data arrives in the cycle after the grant, while the group is either still in the
  // request registers or has just moved here, never both.

  logic r_valid;
  logic [GROUP_W-1:0] r_count;
  logic [TL-1:0] r_last;
  logic [TL-1:0] r_marker;
  logic [LOOKUPS-1:0] r_fresh;
  logic [LOOKUPS-1:0][IDX_W-1:0] r_res;
  logic [LOOKUPS-1:0][BANK_BITS-1:0] r_bank;
  logic [LOOKUPS-1:0][ENTRY_BITS-1:0] r_entry;

  logic [LOOKUPS-1:0][IDX_W-1:0] ext;
  logic [LOOKUPS-1:0] ext_kept;
  logic [LOOKUPS-1:0][IDX_W-1:0] res_next;
  logic [LOOKUPS-1:0][IDX_W-1:0] r_new;

  always_comb begin
    for (int i = 0; i < LOOKUPS; i++) begin
      logic [BANK_BITS-1:0] bank;
      logic [ENTRY_BITS-1:0] entry;
      logic [moc_pkg::REMAP_W-1:0] bank_word;
      bank = r_valid ? r_bank[i] : q_bank[i];
      entry = r_valid ? r_entry[i] : q_entry[i];
      bank_word = remap_rdata[bank];
      ext[i] = bank_word[int'(entry)*ENTRY_W +: IDX_W];
      ext_kept[i] = bank_word[int'(entry)*ENTRY_W + IDX_W];
      res_next[i] = q_fresh[i] ? ext[i] : q_res[i];
      r_new[i] = r_fresh[i] ? ext[i] : r_res[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      q_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (q_free) begin
        q_valid <= grp_ready;
      end
      r_valid <= q_move;
    end
    if (issue) begin
      q_count <= grp_count;
      q_split <= grp_split;
      q_tri <= grp_tri;
      q_seq <= grp_seq;
      q_last <= grp_last;
      q_marker <= grp_marker;
    end
    for (int i = 0; i < LOOKUPS; i++) begin
      if (issue) begin
        q_done[i] <= (i / 3 >= int'(grp_count)) || grp_marker[i / 3];
      end else begin
        q_done[i] <= q_done[i] || grant[i];
      end
    end
    q_fresh <= issue ? '0 : grant;
    for (int i = 0; i < LOOKUPS; i++) begin
      if (q_fresh[i]) begin
        q_res[i] <= ext[i];
      end
    end
    if (q_move) begin
      r_count <= q_count;
      r_last <= q_last & lane_on;
      r_marker <= q_marker & lane_on;
      r_fresh <= grant;
      r_res <= res_next;
      r_bank <= q_bank;
      r_entry <= q_entry;
    end
  end

  // Release follows the last reads of a workgroup, whose data is then held in the banks' output registers.
  // A mixed group can end two workgroups, so releases queue in order.
  if (MIXED) begin : g_release_queue
    logic [SLOTS-1:0][SEQ_W-1:0] rel_seq;
    logic [$clog2(SLOTS)-1:0] rel_head;
    logic [$clog2(SLOTS+1)-1:0] rel_count;
    logic [$clog2(SLOTS+1)-1:0] rel_push;
    logic rel_pop;

    assign rel_pop = (rel_count != '0);

    always_comb begin
      rel_push = '0;
      for (int j = 0; j < TL; j++) begin
        rel_push = rel_push + ($clog2(SLOTS+1))'(q_move && lane_on[j] && q_last[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_leaf_n) begin
        rel_head <= '0;
        rel_count <= '0;
        rw_release_valid <= 1'b0;
      end else begin
        rel_head <= rel_head + ($clog2(SLOTS))'(rel_pop);
        rel_count <= rel_count + rel_push - ($clog2(SLOTS+1))'(rel_pop);
        rw_release_valid <= rel_pop;
      end
      if (rel_pop) begin
        rw_release_seq <= rel_seq[rel_head];
      end
      if (q_move) begin
        int slot;
        slot = int'(rel_head) + int'(rel_count);
        for (int j = 0; j < TL; j++) begin
          if (lane_on[j] && q_last[j]) begin
            rel_seq[slot % SLOTS] <= q_seq[j];
            slot = slot + 1;
          end
        end
      end
    end
  end else begin : g_release
    logic group_ends;

    assign group_ends = |(lane_on & q_last);

    always_ff @(posedge clk) begin
      if (!rst_leaf_n) begin
        rw_release_valid <= 1'b0;
      end else begin
        rw_release_valid <= q_move && group_ends;
      end
      if (q_move && group_ends) begin
        rw_release_seq <= q_seq[0];
      end
    end
  end

  // Output queue. A row is complete once its last lane is written or it holds a workgroup's last entry.
  // Positions count lanes from the write row.

  logic [OQ_ROWS-1:0][LANES-1:0][TRI_W-1:0] oq_tri;
  logic [OQ_ROWS-1:0][LANES-1:0] oq_vld;
  logic [OQ_ROWS-1:0] oq_last;
  logic [OQ_IDX_W-1:0] wr_row;
  logic [LANE_W-1:0] wr_off;
  logic [LANE_W-1:0] wr_pos;
  logic [OQ_IDX_W-1:0] rd_row;
  logic [OQ_CNT_W-1:0] oq_used;

  assign wr_pos = ALIGNED ? '0 : wr_off;

  // a workgroup end closes its row
  function automatic int place(input int start, input int count, input logic [TL-1:0] last, input int lane);
    int cursor;
    cursor = start;
    for (int j = 0; j < TL; j++) begin
      if (j < lane && j < count) begin
        cursor = last[j] ? (cursor / LANES + 1) * LANES : cursor + 1;
      end
    end
    return cursor;
  endfunction

  function automatic int opened(input int start, input int finish);
    return (finish + LANES - 1) / LANES - ((start % LANES != 0) ? 1 : 0);
  endfunction

  logic [TL:0][OQ_CNT_W+LANE_W:0] r_pos;
  logic [TL:0][OQ_CNT_W+LANE_W:0] q_pos;
  logic [OQ_CNT_W-1:0] r_rows;
  logic [OQ_CNT_W-1:0] q_rows;
  logic [LANE_W-1:0] r_end;

  always_comb begin
    int q_start;
    for (int j = 0; j <= TL; j++) begin
      r_pos[j] = (OQ_CNT_W+LANE_W+1)'(ALIGNED ? ((j == TL) ? LANES : j) : place(int'(wr_pos), int'(r_count), r_last, j));
    end
    q_start = ALIGNED ? 0 : (r_valid ? int'(r_end) : int'(wr_pos));
    for (int j = 0; j <= TL; j++) begin
      q_pos[j] = (OQ_CNT_W+LANE_W+1)'(ALIGNED ? ((j == TL) ? LANES : j) : place(q_start, int'(q_count), q_last, j));
    end
    q_rows = q_valid ? OQ_CNT_W'(ALIGNED ? 1 : opened(q_start, int'(q_pos[TL]))) : '0;
  end

  // The result group's rows and end offset are kept from its move, to shorten the path that moves the next.
  assign ds_ok = (OQ_ROWS - int'(oq_used) - int'(r_rows)) >= int'(q_rows);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      r_rows <= '0;
    end else begin
      r_rows <= q_move ? q_rows : '0;
    end
    if (q_move) begin
      r_end <= LANE_W'(int'(q_pos[TL]) % LANES);
    end
  end

  logic [OQ_ROWS-1:0][LANES-1:0] oq_we;
  logic [OQ_ROWS-1:0][LANES-1:0][TRI_W-1:0] oq_wdata;
  logic [OQ_ROWS-1:0] oq_last_set;

  always_comb begin
    logic [LANES-1:0][TRI_W-1:0] lane_data;
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = {r_new[3*(l % TL) + 2], r_new[3*(l % TL) + 1], r_new[3*(l % TL)]};
    end
    for (int r = 0; r < OQ_ROWS; r++) begin
      oq_last_set[r] = 1'b0;
      oq_we[r] = '0;
      oq_wdata[r] = lane_data;
    end
    for (int j = 0; j < TL; j++) begin
      int row;
      int lane;
      logic [LANES-1:0] we_row;
      logic [LANES-1:0][TRI_W-1:0] wdata_row;
      row = (int'(wr_row) + int'(r_pos[j]) / LANES) % OQ_ROWS;
      lane = int'(r_pos[j]) % LANES;
      we_row = oq_we[row];
      wdata_row = oq_wdata[row];
      if (r_valid && (j < int'(r_count))) begin
        if (!r_marker[j]) begin
          we_row[lane] = 1'b1;
          wdata_row[lane] = {r_new[3*j + 2], r_new[3*j + 1], r_new[3*j]};
        end
        if (r_last[j]) begin
          oq_last_set[row] = 1'b1;
        end
      end
      oq_we[row] = we_row;
      oq_wdata[row] = wdata_row;
    end
  end

  // clip_tri_ready reaches only the output register's enable and the queue's pop
  logic [LANES-1:0] head_vld;
  logic head_ready;
  logic out_load;

  assign head_vld = oq_vld[rd_row];
  assign head_ready = head_vld[LANES-1] || oq_last[rd_row];
  assign out_load = head_ready && (!clip_tri_valid || clip_tri_ready);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      oq_vld <= '0;
      oq_last <= '0;
      wr_row <= '0;
      wr_off <= '0;
      rd_row <= '0;
      oq_used <= '0;
    end else begin
      for (int r = 0; r < OQ_ROWS; r++) begin
        if (out_load && (int'(rd_row) == r)) begin
          oq_vld[r] <= '0;
        end else begin
          oq_vld[r] <= oq_vld[r] | oq_we[r];
        end
        if (out_load && (int'(rd_row) == r)) begin
          oq_last[r] <= 1'b0;
        end else if (oq_last_set[r]) begin
          oq_last[r] <= 1'b1;
        end
      end
      if (out_load) begin
        rd_row <= OQ_IDX_W'((int'(rd_row) + 1) % OQ_ROWS);
      end
      if (r_valid) begin
        wr_row <= OQ_IDX_W'((int'(wr_row) + int'(r_pos[TL]) / LANES) % OQ_ROWS);
        wr_off <= ALIGNED ? '0 : LANE_W'(int'(r_pos[TL]) % LANES);
      end
      oq_used <= oq_used + r_rows - OQ_CNT_W'(out_load);
    end
  end

  for (genvar r = 0; r < OQ_ROWS; r++) begin : g_oq_row
    for (genvar l = 0; l < LANES; l++) begin : g_oq_lane
      always_ff @(posedge clk) begin
        if (oq_we[r][l]) begin
          oq_tri[r][l] <= oq_wdata[r][l];
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      clip_tri_valid <= 1'b0;
      clip_tri_vld <= '0;
      clip_tri_last <= 1'b0;
    end else if (out_load) begin
      clip_tri_valid <= 1'b1;
      clip_tri_vld <= oq_vld[rd_row];
      clip_tri_last <= oq_last[rd_row];
    end else if (clip_tri_ready) begin
      clip_tri_valid <= 1'b0;
    end
    if (out_load) begin
      clip_tri_idx <= oq_tri[rd_row];
    end
  end

  // prefetch update, both outcomes ready before issue picks one
  logic [PB_IDX_W-1:0] head_take;
  logic [PB_CNT_W-1:0] rows_take;
  logic [PB_CNT_W-1:0] rows_hold;

  assign head_take = PB_IDX_W'((int'(pb_head) + int'(grp_rows)) % PB_ROWS);
  assign rows_hold = pb_rows + PB_CNT_W'(arriving);
  assign rows_take = rows_hold - grp_rows;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      pb_head <= '0;
      pb_rows <= '0;
      rd_off <= '0;
    end else begin
      pb_head <= issue ? head_take : pb_head;
      pb_rows <= issue ? rows_take : rows_hold;
      if (issue) begin
        rd_off <= ALIGNED ? '0 : grp_next_off;
      end
    end
    if (arriving) begin
      pb_tri[pb_tail] <= arr_tri;
      pb_valid[pb_tail] <= arr_valid;
      pb_last[pb_tail] <= arr_last;
      pb_seq[pb_tail] <= arr_seq;
    end
  end

  // Read rule. A row read at the next edge needs a free prefetch row, must be issued within ISSUE_EDGES edges
  // and may have at most LATENCY older beats ahead. Everything ahead is counted as if only this cycle's issue
  // moved. The rule is worked out for every size of that issue, which then only selects the result.
  logic allow_take;
  logic allow_hold;

  always_comb begin
    int ahead_hold;
    int beats_ahead;
    int entries_hold;
    int ends_hold;
    logic drains;
    ahead_hold = int'(pb_rows) + int'(arriving) + int'(read_now);
    beats_ahead = int'(clip_tri_valid) + int'(oq_used) + int'(r_rows) + int'(q_rows) + ahead_hold;
    drains = beats_ahead <= LATENCY;

    // A mixed group fills every lane unless it stops before a third workgroup end, so each end ahead may
    // cost a group. The row being read now counts as four entries.
    entries_hold = (arriving ? int'(entries_of(arr_valid)) : 0) - int'(rd_pos) + LANES * int'(read_now);
    ends_hold = int'(arriving && arr_last);
    for (int k = 0; k < PB_ROWS; k++) begin
      if (k < int'(pb_rows)) begin
        entries_hold = entries_hold + int'(entries_of(pb_valid[(int'(pb_head) + k) % PB_ROWS]));
        ends_hold = ends_hold + int'(pb_last[(int'(pb_head) + k) % PB_ROWS]);
      end
    end

    allow_take = 1'b0;
    allow_hold = 1'b0;
    for (int rows = 0; rows <= PB_ROWS; rows++) begin
      for (int count = 0; count <= (MIXED ? TL : 0); count++) begin
        for (int ends = 0; ends <= (MIXED ? 2 : 0); ends++) begin
          int ahead;
          logic in_time;
          ahead = ahead_hold - rows;
          if (MIXED) begin
            in_time = (entries_hold - count) + LANES + (TL - 1) * (ends_hold - ends) <= ISSUE_EDGES * TL;
          end else begin
            // a wide group always clears the head row
            in_time = ahead <= ISSUE_EDGES - 1;
          end
          if ((int'(grp_rows) == rows) && (!MIXED || (int'(grp_count) == count && int'(grp_ends) == ends))) begin
            allow_take = drains && (ahead + 1 <= PB_ROWS) && in_time;
          end
          if (rows == 0 && count == 0 && ends == 0) begin
            allow_hold = drains && (ahead + 1 <= PB_ROWS) && in_time;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      stg_rd_req <= 1'b0;
    end else begin
      stg_rd_req <= issue ? allow_take : allow_hold;
    end
  end

  // checks

  always_ff @(posedge clk) begin
    if (rst_leaf_n && arriving) begin
      assert (arr_last || (arr_count == COUNT_W'(LANES)))
        else $error("moc_rewrite: a staging row that is not its workgroup's last has %0d triangles", arr_count);
      assert (arr_valid == LANES'((1 << arr_count) - 1))
        else $error("moc_rewrite: staging row lanes %b are not packed from lane 0", arr_valid);
      assert (int'(pb_rows) < PB_ROWS)
        else $error("moc_rewrite: staging row arrived with the prefetch buffer full");
    end
    if (rst_leaf_n) begin
      for (int i = 0; i < LOOKUPS; i++) begin
        if (r_valid ? r_fresh[i] : (q_valid && q_fresh[i])) begin
          assert (ext_kept[i])
            else $error("moc_rewrite: a looked-up vertex is not marked kept in the remap");
        end
      end
    end
  end

  // Latency check. Each staging read gets a record of its cycle. A contention event (a lost arbitration, a
  // group waiting for a slot or cut short by one, a beat not taken) marks every live record, and a triangle
  // of an unmarked record must leave within LATENCY cycles of its read.
  localparam int TRACK = 32;
  localparam int TRACK_W = $clog2(TRACK);

  logic contention;
  logic [31:0] check_cycle;
  logic [TRACK-1:0][31:0] check_stamp;
  logic [TRACK-1:0] check_marked;
  logic [TRACK-1:0][COUNT_W-1:0] check_count;
  logic [TRACK_W-1:0] check_head;
  logic [TRACK_W-1:0] check_tail;
  logic [TRACK_W-1:0] check_fill;
  logic [COUNT_W-1:0] check_used;
  logic [TRACK_W-1:0] check_head_next;
  logic [COUNT_W-1:0] check_used_next;
  logic check_late;
  logic [31:0] check_age;

  assign contention = (|(req & ~grant)) || (q_valid && !slots_ready) || (issue && grp_cut)
                      || (clip_tri_valid && !clip_tri_ready);

  always_comb begin
    check_head_next = check_head;
    check_used_next = check_used;
    check_late = 1'b0;
    check_age = '0;
    if (clip_tri_valid && clip_tri_ready) begin
      if (clip_tri_vld == '0) begin
        check_head_next = check_head + 1'b1;
      end
      for (int t = 0; t < LANES; t++) begin
        if (clip_tri_vld[t]) begin
          if (!check_marked[check_head_next] && (check_cycle - check_stamp[check_head_next] > LATENCY)) begin
            check_late = 1'b1;
            check_age = check_cycle - check_stamp[check_head_next];
          end
          check_used_next = check_used_next + 1'b1;
          if (check_used_next == check_count[check_head_next]) begin
            check_head_next = check_head_next + 1'b1;
            check_used_next = '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      check_cycle <= '0;
      check_head <= '0;
      check_tail <= '0;
      check_fill <= '0;
      check_used <= '0;
    end else begin
      check_cycle <= check_cycle + 1'b1;
      check_head <= check_head_next;
      check_used <= check_used_next;
      if (contention) begin
        check_marked <= '1;
      end
      if (read_now) begin
        check_stamp[check_tail] <= check_cycle;
        check_marked[check_tail] <= contention;
        check_tail <= check_tail + 1'b1;
      end
      if (arriving) begin
        check_count[check_fill] <= arr_count;
        check_fill <= check_fill + 1'b1;
      end
      assert (!check_late)
        else $error("moc_rewrite: an uncontended triangle left %0d cycles after its staging read", check_age);
    end
  end

endmodule
