// Shared sizes, field positions and limits of the compactor

// Triangles rewritten per cycle. Synthesis trials set it from 3 to 6 with a define.
`ifndef MOC_TL
`define MOC_TL 4
`endif

package moc_pkg;

  // sizing
  localparam int TL = `MOC_TL;
  localparam int RQ_BEATS = 8;
  // record queue head: slices of the head select, each with its own copy of the read pointer,
  // one for the control fields and the others for the record data
  localparam int HEAD_SLICES = 9;
  localparam int LANES = 4;

  // export and clip ports
  localparam int IDX_W = 8;
  localparam int TRI_W = 3 * IDX_W;
  localparam int REC_W = 256;
  localparam int MAX_VERTICES = 256;
  localparam int MAX_TRIANGLES = 256;

  // configuration packet, in exp_vtx_data[31:0]
  localparam int CFG_RPV_LSB = 0;
  localparam int CFG_BASE_LSB = 8;
  localparam int CFG_WM_LSB = 16;
  localparam int CFG_SET_RPV = 28;
  localparam int CFG_SET_BASE = 29;
  localparam int CFG_SET_WM = 30;
  // release 1.4: degenerate-triangle cull, field and its set bit
  localparam int CFG_DEGEN = 25;
  localparam int CFG_SET_DEGEN = 31;

  // watermark: legal range and reset value, in free ring slots
  localparam int WM_MIN = 16;
  localparam int WM_MAX = 240;
  localparam int WM_RESET = 16;

  // workgroup sequence number: remap slot, low bit picks the bitmap
  localparam int SEQ_W = 2;
  localparam int SLOTS = 4;

  // staging: 128 rows of four triangle words, two words in each macro
  localparam int STG_ROWS = 128;
  localparam int STG_ADDR_W = 7;
  localparam int STG_WORD_W = 32;
  localparam int STG_ROW_W = LANES * STG_WORD_W;
  localparam int STG_VALID = 24;
  localparam int STG_LAST = 25;
  localparam int STG_SEQ_LSB = 26;

  // remap banks: 8 banks of 32 words, four 9-bit entries a word
  localparam int REMAP_BANKS = 8;
  localparam int REMAP_ADDR_W = 5;
  localparam int REMAP_W = 46;
  localparam int REMAP_ENTRY_W = 9;

  // output ring: 256 records in four single-port banks
  localparam int RING_SLOTS = 256;
  localparam int RING_BANKS = 4;
  localparam int RING_ADDR_W = 6;

  // reset tree: entry register plus two levels
  localparam int RST_DEPTH = 3;

endpackage
