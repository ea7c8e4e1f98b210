// Export receiver
//
// Every accepted beat spends one cycle in the port register, where framing,
// the size limits and configuration packets are resolved, and then moves on:
// its triangle part into a four-entry queue for staging, its record part into
// the record crossing. exp_ready is registered and keeps room for one more
// beat behind every cycle in which it is high, so one beat a cycle flows.
module moc_rx
  import moc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_tree_n,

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

  // triangle queue head
  output logic                   queue_valid,
  output logic [LANES*TRI_W-1:0] queue_idx,
  output logic [LANES-1:0]       queue_survivors,
  output logic                   queue_first,
  output logic                   queue_last,
  output logic [SEQ_W-1:0]       queue_seq,
  output logic [1:0]             queue_rpv,
  output logic                   queue_restart,
  output logic [7:0]             queue_base,
  input  logic                   queue_pop,

  // record beats into the crossing
  output logic                   record_push,
  output logic [LANES*REC_W-1:0] record_data,
  output logic [LANES-1:0]       record_vld,
  output logic [LANES*IDX_W-1:0] record_vertex,
  output logic                   record_last,
  output logic [SEQ_W-1:0]       record_seq,
  input  logic                   record_credit,

  // watermark, clamped
  output logic [7:0]             watermark
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = LANES * TRI_W + LANES + 1 + 1 + SEQ_W + 2 + 1 + 8;
  // the port and middle registers of the record queue only carry beats through
  localparam int RECORD_ENTRIES = RQ_BEATS - 2;

  // record position divided by R
  function automatic logic [2:0] vertex_step(input logic [2:0] position, input logic [1:0] rpv);
    case (rpv)
      2'd0: vertex_step = position;
      2'd1: vertex_step = {1'b0, position[2:1]};
      2'd2: vertex_step = (position >= 3'd6) ? 3'd2 : (position >= 3'd3) ? 3'd1 : 3'd0;
      default: vertex_step = {2'b0, position[2]};
    endcase
  endfunction

  function automatic logic [1:0] record_step(input logic [2:0] position, input logic [1:0] rpv);
    case (rpv)
      2'd0: record_step = 2'd0;
      2'd1: record_step = {1'b0, position[0]};
      2'd2: record_step = (position >= 3'd6) ? 2'(position - 3'd6) : (position >= 3'd3) ? 2'(position - 3'd3) : position[1:0];
      default: record_step = position[1:0];
    endcase
  endfunction

  // leaf reset
  logic rst_leaf_n;

  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_tree_n;
  end

  // port register
  logic                   accept;
  logic                   port_valid;
  logic                   port_cfg;
  logic [LANES*TRI_W-1:0] port_tri_idx;
  logic [LANES-1:0]       port_tri_vld;
  logic [LANES-1:0]       port_tri_cull;
  logic                   port_tri_last;
  logic [LANES*REC_W-1:0] port_vtx_data;
  logic [LANES-1:0]       port_vtx_vld;
  logic                   port_vtx_last;

  assign accept = exp_valid && exp_ready;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_cfg <= exp_cfg;
      port_tri_idx <= exp_tri_idx;
      port_tri_vld <= exp_tri_vld;
      port_tri_cull <= exp_tri_cull;
      port_tri_last <= exp_tri_last;
      port_vtx_data <= exp_vtx_data;
      port_vtx_vld <= exp_vtx_vld;
      port_vtx_last <= exp_vtx_last;
    end
  end

  // framing state
  logic [SEQ_W-1:0] tri_seq;
  logic             tri_first;
  logic [8:0]       tri_count;
  logic [1:0]       waiting;
  logic [8:0]       rec_vertex;
  logic [1:0]       rec_record;
  logic [1:0]       seq_rpv [SLOTS];

  // configuration
  logic [1:0]       cfg_rpv;
  logic             cfg_restart;
  logic [7:0]       cfg_base;
  // degenerate-triangle cull: pending value, and the copy of the workgroup in flight
  logic             cfg_degen;
  logic             wg_degen;

  // beat classes
  logic cfg_beat;
  logic data_beat;
  logic tri_beat;

  assign cfg_beat = port_valid && port_cfg;
  assign data_beat = port_valid && !port_cfg;
  assign tri_beat = data_beat && (|port_tri_vld || port_tri_last);

  // triangle lanes within the 256-triangle limit
  logic [8:0]       tri_position [LANES];
  logic [LANES-1:0] tri_keep;
  logic [LANES-1:0] tri_survivors;
  logic [2:0]       tri_lanes;
  logic [8:0]       tri_count_sum;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      tri_position[i] = tri_count;
      for (int k = 0; k < i; k++) begin
        tri_position[i] = tri_position[i] + 9'(port_tri_vld[k]);
      end
      tri_keep[i] = port_tri_vld[i] && (tri_position[i] < 9'(MAX_TRIANGLES));
    end
    tri_lanes = '0;
    for (int i = 0; i < LANES; i++) begin
      tri_lanes = tri_lanes + 3'(port_tri_vld[i]);
    end
  end

  // With culling on, a lane whose three indices are not all different is
  // treated as a culled lane. A workgroup's first triangle beat takes the
  // pending value, every later beat the copy taken at that first beat.
  logic [LANES-1:0] tri_degen;
  logic             degen_on;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      tri_degen[i] = (port_tri_idx[i*TRI_W +: IDX_W] == port_tri_idx[i*TRI_W + IDX_W +: IDX_W])
                  || (port_tri_idx[i*TRI_W + IDX_W +: IDX_W] == port_tri_idx[i*TRI_W + 2*IDX_W +: IDX_W])
                  || (port_tri_idx[i*TRI_W +: IDX_W] == port_tri_idx[i*TRI_W + 2*IDX_W +: IDX_W]);
    end
  end

  assign degen_on = tri_first ? cfg_degen : wg_degen;
  assign tri_survivors = tri_keep & ~port_tri_cull & ~(tri_degen & {LANES{degen_on}});
  assign tri_count_sum = tri_count + 9'(tri_lanes);

  // record lanes: owner workgroup, vertex of each record, 256-vertex limit
  logic [SEQ_W-1:0] rec_seq;
  logic             rec_open;
  logic [1:0]       rec_rpv;
  logic [2:0]       rec_position [LANES];
  logic [8:0]       rec_lane_vertex [LANES];
  logic [LANES-1:0] rec_keep;
  logic [2:0]       rec_total;
  logic [8:0]       rec_vertex_sum;

  assign rec_seq = tri_seq - SEQ_W'(waiting);
  assign rec_open = data_beat && (waiting != 2'd0);
  assign rec_rpv = seq_rpv[rec_seq];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rec_position[i] = {1'b0, rec_record};
      for (int k = 0; k < i; k++) begin
        rec_position[i] = rec_position[i] + 3'(port_vtx_vld[k]);
      end
      rec_lane_vertex[i] = rec_vertex + 9'(vertex_step(rec_position[i], rec_rpv));
      rec_keep[i] = rec_open && port_vtx_vld[i] && (rec_lane_vertex[i] < 9'(MAX_VERTICES));
    end
    rec_total = {1'b0, rec_record};
    for (int i = 0; i < LANES; i++) begin
      rec_total = rec_total + 3'(port_vtx_vld[i]);
    end
  end

  assign rec_vertex_sum = rec_vertex + 9'(vertex_step(rec_total, rec_rpv));

  assign record_push = rec_open && (|rec_keep || port_vtx_last);
  assign record_data = port_vtx_data;
  assign record_vld = rec_keep;
  assign record_last = port_vtx_last;
  assign record_seq = rec_seq;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      record_vertex[i*IDX_W +: IDX_W] = rec_lane_vertex[i][IDX_W-1:0];
    end
  end

  // framing and configuration updates
  logic vtx_end;
  logic tri_end;

  assign vtx_end = rec_open && port_vtx_last;
  assign tri_end = tri_beat && port_tri_last;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      tri_seq <= '0;
      tri_first <= 1'b1;
      tri_count <= '0;
      waiting <= '0;
      rec_vertex <= '0;
      rec_record <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        seq_rpv[s] <= '0;
      end
      cfg_rpv <= '0;
      cfg_restart <= 1'b0;
      cfg_base <= '0;
      cfg_degen <= 1'b0;
      wg_degen <= 1'b0;
      watermark <= 8'(WM_RESET);
    end else begin
      // triangle framing
      if (tri_beat) begin
        tri_first <= port_tri_last;
        if (port_tri_last) begin
          tri_seq <= tri_seq + 1'b1;
          tri_count <= '0;
        end else begin
          tri_count <= (tri_count_sum > 9'(MAX_TRIANGLES)) ? 9'(MAX_TRIANGLES) : tri_count_sum;
        end
        if (tri_first) begin
          seq_rpv[tri_seq] <= cfg_rpv;
          cfg_restart <= 1'b0;
          wg_degen <= cfg_degen;
        end
      end

      // workgroups waiting for records; only a broken exporter rule saturates it
      if (tri_end && !vtx_end && waiting != 2'd3) begin
        waiting <= waiting + 1'b1;
      end else if (vtx_end && !tri_end) begin
        waiting <= waiting - 1'b1;
      end

      // record position
      if (vtx_end) begin
        rec_vertex <= '0;
        rec_record <= '0;
      end else if (rec_open) begin
        rec_vertex <= (rec_vertex_sum > 9'(MAX_VERTICES)) ? 9'(MAX_VERTICES) : rec_vertex_sum;
        rec_record <= record_step(rec_total, rec_rpv);
      end

      // configuration packet
      if (cfg_beat) begin
        if (port_vtx_data[CFG_SET_RPV]) begin
          cfg_rpv <= port_vtx_data[CFG_RPV_LSB +: 2];
        end
        if (port_vtx_data[CFG_SET_BASE]) begin
          cfg_restart <= 1'b1;
          cfg_base <= port_vtx_data[CFG_BASE_LSB +: 8];
        end
        if (port_vtx_data[CFG_SET_DEGEN]) begin
          cfg_degen <= port_vtx_data[CFG_DEGEN];
        end
        if (port_vtx_data[CFG_SET_WM]) begin
          if (port_vtx_data[CFG_WM_LSB +: 9] < 9'(WM_MIN)) begin
            watermark <= 8'(WM_MIN);
          end else if (port_vtx_data[CFG_WM_LSB +: 9] > 9'(WM_MAX)) begin
            watermark <= 8'(WM_MAX);
          end else begin
            watermark <= port_vtx_data[CFG_WM_LSB +: 8];
          end
        end
      end
    end
  end

  // triangle queue
  logic [QUEUE_W-1:0] queue_mem [QUEUE_DEPTH];
  logic [1:0]         queue_write;
  logic [1:0]         queue_read;
  logic [2:0]         queue_count;
  logic [QUEUE_W-1:0] queue_entry;
  logic [2:0]         queue_count_next;

  assign queue_entry = {port_tri_idx, tri_survivors, tri_first, port_tri_last, tri_seq, cfg_rpv, cfg_restart, cfg_base};
  assign queue_valid = (queue_count != 3'd0);
  assign {queue_idx, queue_survivors, queue_first, queue_last,
          queue_seq, queue_rpv, queue_restart, queue_base} = queue_mem[queue_read];
  assign queue_count_next = queue_count + 3'(tri_beat) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (tri_beat) begin
      queue_mem[queue_write] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(tri_beat);
      queue_read <= queue_read + 2'(queue_pop);
      queue_count <= queue_count_next;
    end
  end

  // record queue credits
  logic [2:0] record_used;
  logic [2:0] record_used_next;

  assign record_used_next = record_used + 3'(record_push) - 3'(record_credit);

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      record_used <= '0;
    end else begin
      record_used <= record_used_next;
    end
  end

  // ready: a beat may arrive in this cycle and another in the next
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      exp_ready <= 1'b0;
    end else begin
      exp_ready <= (4'(queue_count_next) + 4'(exp_ready) + 4'd1 <= 4'(QUEUE_DEPTH))
                && (4'(record_used_next) + 4'(exp_ready) + 4'd1 <= 4'(RECORD_ENTRIES));
    end
  end

endmodule
