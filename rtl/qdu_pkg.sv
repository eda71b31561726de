// Shared widths, quad fields and descriptors
package qdu_pkg;

  localparam int LANES = 4;
  localparam int QUAD_BITS = 128;
  localparam int GROUP_BITS = LANES * QUAD_BITS;
  localparam int IDX_BITS = 10;
  localparam int TAG_BITS = 12;
  localparam int ENTRY_BITS = 64;
  localparam int SLOT_BITS = 6;
  localparam int ID_BITS = 8;
  localparam int TIMEOUT_BITS = 12;

  // Quad fields
  localparam int X_LSB = 0;
  localparam int Y_LSB = 13;
  localparam int COV_LSB = 26;
  localparam int TAG_LSB = 30;

  typedef struct packed {
    logic       epoch;
    logic [3:0] cov;
    logic [IDX_BITS-1:0] idx;
  } quad_meta_t;

  typedef struct packed {
    logic                 used;
    logic                 pair;
    logic [SLOT_BITS-1:0] slot;
    logic [LANES-1:0]     mask;
    logic [LANES-1:0]     wait_flags;
  } warp_half_t;

  typedef struct packed {
    logic [ID_BITS-1:0]  id;
    warp_half_t [1:0]    half;
    quad_meta_t [7:0]    quad;
  } warp_desc_t;

  // Each function reads only the fields it needs
  /* verilator lint_off UNUSEDSIGNAL */
  // Scoreboard bank and row of an index
  // Eight banks take {y[0], x[1:0]} and sixteen take {y[1:0], x[1:0]}; the row is the rest of the
  // index. Callers cut both to the widths of their bank count.
  function automatic logic [3:0] idx_bank(input int banks, input logic [IDX_BITS-1:0] idx);
    if (banks == 16) begin
      return {idx[6:5], idx[1:0]};
    end
    return {1'b0, idx[5], idx[1:0]};
  endfunction

  function automatic logic [6:0] idx_row(input int banks, input logic [IDX_BITS-1:0] idx);
    if (banks == 16) begin
      return {1'b0, idx[9:7], idx[4:2]};
    end
    return {idx[9:6], idx[4:2]};
  endfunction

  // Table entry: quad q in [15q+14:15q], warp wait bit at 120
  function automatic logic [127:0] table_entry(input warp_desc_t warp);
    logic [127:0] entry;
    entry = '0;
    for (int q = 0; q < 8; q++) begin
      entry[15*q +: 15] = warp.quad[q];
    end
    entry[120] = |{warp.half[1].wait_flags, warp.half[0].wait_flags};
    return entry;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Fill path
  localparam int GROUP_SEQ_BITS = 7;
  localparam int GROUP_QUEUE_DEPTH = 8;

  typedef struct packed {
    logic                valid;
    logic [3:0]          cov;
    logic [TAG_BITS-1:0] tag;
    logic [IDX_BITS-1:0] idx;
  } lane_meta_t;

  // Scoreboard index is the position modulo 32 x 32 quads
  localparam int HEAD_BITS = TAG_LSB + TAG_BITS;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic lane_meta_t lane_meta(input logic lane_valid, input logic [HEAD_BITS-1:0] head);
    lane_meta_t meta;
    meta.valid = lane_valid;
    meta.cov = head[COV_LSB +: 4];
    meta.tag = head[TAG_LSB +: TAG_BITS];
    meta.idx = {head[Y_LSB +: 5], head[X_LSB +: 5]};
    return meta;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
