// Record crossing and record queue
//
// Record beats cross from the receiver through a middle register into six
// storage entries, and the packer reads the oldest entry through the read
// multiplexer; with the receiver's port register these make the RQ_BEATS
// beats of the record queue. The read multiplexer is split into slices of the
// head, each with its own copy of the read pointer (moc_head_select). The
// receiver's credits cover the middle register and the queue, so nothing here
// stalls, and a popped entry returns its credit in the next cycle.
module moc_xbus
  import moc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_tree_n,
  input  logic                   scan_en,

  // record beats from the receiver
  input  logic                   record_push,
  input  logic [LANES*REC_W-1:0] record_data,
  input  logic [LANES-1:0]       record_vld,
  input  logic [LANES*IDX_W-1:0] record_vertex,
  input  logic                   record_last,
  input  logic [SEQ_W-1:0]       record_seq,
  output logic                   record_credit,

  // queue head, to the packer
  output logic                   head_valid,
  output logic [LANES*REC_W-1:0] head_data,
  output logic [LANES-1:0]       head_vld,
  output logic [LANES*IDX_W-1:0] head_vertex,
  output logic                   head_last,
  output logic [SEQ_W-1:0]       head_seq,
  input  logic                   head_pop
);

  localparam int STORE = RQ_BEATS - 2;
  localparam int ENTRY_W = LANES * REC_W + LANES + LANES * IDX_W + 1 + SEQ_W;

  // leaf reset
  logic rst_leaf_n;

  always_ff @(posedge clk) begin
    rst_leaf_n <= rst_tree_n;
  end

  // middle register
  logic               middle_valid;
  logic [ENTRY_W-1:0] middle_entry;

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= record_push;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      middle_entry <= {record_data, record_vld, record_vertex, record_last, record_seq};
    end
  end

  // Storage entries. The entries form a packed array so that synthesis keeps
  // them as registers rather than a memory to map. Every beat is written into
  // the storage, and a pop moves only the read pointer. The pop comes late in
  // the cycle, after the ring's issue decision, so we keep it off the entries'
  // wide enables.
  logic [STORE-1:0][ENTRY_W-1:0] store_mem;
  logic [2:0]                    store_write;
  logic [2:0]                    store_read;
  logic [2:0]                    store_count;

  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic load;

    assign load = middle_valid && (store_write == 3'(e));

    always_ff @(posedge clk) begin
      if (load) begin
        store_mem[e] <= middle_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      if (middle_valid) begin
        store_write <= (store_write == 3'(STORE - 1)) ? 3'd0 : store_write + 3'd1;
      end
      if (head_pop) begin
        store_read <= (store_read == 3'(STORE - 1)) ? 3'd0 : store_read + 3'd1;
      end
      store_count <= store_count + 3'(middle_valid) - 3'(head_pop);
    end
  end

  // Queue head, by slices: each slice selects its bits of the entries with its
  // own one-hot copy of store_read (Architecture, 16). The control fields
  // (valid bits, vertices, last, sequence), which the packer's pop and vertex
  // lookup read late in the cycle, are a slice of their own; the record data
  // is split evenly over the others, the last taking any remainder.
  // store_read itself is left for the copies' check.
  localparam int CONTROL_W = ENTRY_W - LANES * REC_W;
  localparam int DATA_W = LANES * REC_W / (HEAD_SLICES - 1);

  logic [ENTRY_W-1:0]                head_entry;
  logic [HEAD_SLICES-1:0][STORE-1:0] head_pointer;
  logic                              head_load;

  // the copies load on a pop and in reset, through each slice's clock gate
  assign head_load = head_pop || !rst_leaf_n;

  for (genvar s = 0; s < HEAD_SLICES; s++) begin : g_head
    localparam int LSB = (s == 0) ? 0 : CONTROL_W + (s - 1) * DATA_W;
    localparam int WIDTH = (s == 0) ? CONTROL_W : (s == HEAD_SLICES - 1) ? ENTRY_W - LSB : DATA_W;
    logic [STORE-1:0][WIDTH-1:0] entries;

    for (genvar e = 0; e < STORE; e++) begin : g_entry
      assign entries[e] = store_mem[e][LSB +: WIDTH];
    end

    moc_head_select #(.WIDTH(WIDTH)) u_select (
      .clk        (clk),
      .rst_leaf_n (rst_leaf_n),
      .scan_en    (scan_en),
      .load       (head_load),
      .entries    (entries),
      .head       (head_entry[LSB +: WIDTH]),
      .pointer    (head_pointer[s])
    );
  end

  assign head_valid = (store_count != 3'd0);
  assign {head_data, head_vld, head_vertex, head_last, head_seq} = head_entry;

  // shift clocks the copies alone, until a leaf reset loads them again
  logic select_shifted;
  always_ff @(posedge clk) begin
    if (scan_en) begin
      select_shifted <= 1'b1;
    end else if (!rst_leaf_n) begin
      select_shifted <= 1'b0;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_leaf_n) begin
      record_credit <= 1'b0;
    end else begin
      record_credit <= head_pop;
    end
  end

  // Every copy holds the one-hot of store_read. A scan shift clocks the
  // copies through their gates' test enable while store_read holds, so the
  // check waits after a shift until the leaf reset has loaded both.
  always_ff @(posedge clk) begin
    if (rst_leaf_n && !select_shifted) begin
      for (int s = 0; s < HEAD_SLICES; s++) begin
        assert (head_pointer[s] == STORE'(1) << store_read)
          else $error("moc_xbus: head select copy %0d differs from the read pointer", s);
      end
    end
  end

endmodule
