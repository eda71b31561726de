// Fragment quad dispatcher with raster-order interlock

// Scoreboard banks, 8 or 16
// A part's design description and its synthesis set this define, since the sign-off bench never
// overrides a parameter of the top.
`ifndef QDU_SCOREBOARD_BANKS
`define QDU_SCOREBOARD_BANKS 8
`endif

module qdu
  import qdu_pkg::*;
#(
  parameter int OPEN_WARPS = 4,
  parameter int SCOREBOARD_BANKS = `QDU_SCOREBOARD_BANKS
) (
  // Clocks, resets and scan
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // Chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out,

  // Quad input
  input  logic [LANES-1:0]      quad_valid,
  input  logic [GROUP_BITS-1:0] quad_data,
  output logic                  quad_ready,

  // Warp output
  output logic                  warp_valid,
  input  logic                  warp_ready,
  output logic [GROUP_BITS-1:0] warp_data,
  output logic [ID_BITS-1:0]    warp_id,
  output logic                  warp_last,
  output logic [LANES-1:0]      warp_qvalid,
  output logic [LANES-1:0]      warp_wait,

  // Completions
  input  logic                  cmpl_valid,
  input  logic [ID_BITS-1:0]    cmpl_id,
  output logic                  cmpl_credit,

  // Grants
  output logic                  grant_valid,
  output logic [ID_BITS-1:0]    grant_id,
  input  logic                  grant_ready,

  // APB4 target
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  // Protection attributes are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]            apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr
);

  // Reset synchronizers
  logic core_reset_n;
  logic apb_reset_n;
  logic core_synced_n;
  logic apb_synced_n;

  qdu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n),
    .synced_n    (core_synced_n)
  );

  qdu_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_n_in  (apb_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_reset_n),
    .synced_n    (apb_synced_n)
  );

  assign scan_out = '0;

  // Handshake outputs before the reset gate
  logic input_quad_ready;
  logic dispatch_warp_valid;
  logic release_grant_valid;
  logic release_cmpl_credit;
  logic apb_target_pready;

  // The reset pins force the handshake outputs low from the moment they assert,
  // ahead of the synchronized reset that reaches the logic two edges later, and the
  // synchronized reset keeps them low until the logic has left reset. So no port
  // takes a transfer while the logic behind it is in reset.
  assign quad_ready = input_quad_ready & core_rst_n & core_synced_n;
  assign warp_valid = dispatch_warp_valid & core_rst_n & core_synced_n;
  assign grant_valid = release_grant_valid & core_rst_n & core_synced_n;
  assign cmpl_credit = release_cmpl_credit & core_rst_n & core_synced_n;
  assign apb_pready = apb_target_pready & apb_rst_n & apb_synced_n;

  // Packer to dispatch
  logic       dq_valid;
  logic       dq_ready;
  warp_desc_t dq_warp;

  // Dispatch to quad buffer
  logic                  qb_rd_valid;
  logic                  qb_rd_pair;
  logic [SLOT_BITS-1:0]  qb_rd_slot;
  logic [GROUP_BITS-1:0] qb_rd_data;
  logic [1:0]            qb_wr_busy;
  logic                  qb_data_pair;

  // Dispatch to input stage
  logic                 beat_read_valid;
  logic                 beat_read_pair;
  logic [SLOT_BITS-1:0] beat_read_slot;

  // Warp ID ring
  logic [ID_BITS:0] ring_head;
  logic             open_valid;
  logic [ID_BITS:0] ring_tail;
  logic             alloc_held;

  // Dispatch to release
  logic               tw_valid;
  logic               tw_ready;
  logic [ID_BITS-1:0] tw_id;
  logic [127:0]       tw_entry;

  // Release to scoreboard
  logic         dec_valid;
  logic         dec_ready;
  logic [127:0] dec_entry;

  // Configuration and status
  logic [TIMEOUT_BITS-1:0] cfg_timeout;
  logic                    cfg_loaded;
  logic [2:0]              open_warps;
  logic                    fill_ready;

  // Events
  logic [2:0] ev_quads_in;
  logic       ev_warp_sent;
  logic       ev_grant;
  logic [2:0] ev_held_quads;
  logic       ev_stray;
  logic       ev_stall;
  logic       ev_ring_full;

  // Input stage to quad buffer
  logic                  wr_valid;
  logic                  wr_pair;
  logic [SLOT_BITS-1:0]  wr_slot;
  logic [GROUP_BITS-1:0] wr_data;

  // Input stage to scoreboard
  logic [LANES-1:0]          claim_lanes;
  logic [LANES-1:0]          issue_lanes;
  lane_meta_t [LANES-1:0]    issue_meta;
  logic [GROUP_SEQ_BITS-1:0] issue_seq;
  logic                      issue_last;
  logic                      issue_hold;
  logic                      clear_done;

  // Scoreboard to packer
  logic [LANES-1:0]          s1_lanes;
  lane_meta_t [LANES-1:0]    s1_meta;
  logic [LANES-1:0]          s2_lanes;
  lane_meta_t [LANES-1:0]    s2_meta;
  logic [LANES-1:0]          s2_wait;
  logic [LANES-1:0]          s2_block;
  logic [GROUP_SEQ_BITS-1:0] s2_seq;
  logic                      s2_last;
  logic [LANES-1:0]          place_lanes;

  // Packer to input stage
  logic                      replay_valid;
  logic [GROUP_SEQ_BITS-1:0] replay_seq;
  logic [1:0]                replay_lane;
  logic                      placed_valid;
  logic [GROUP_SEQ_BITS-1:0] placed_seq;
  logic                      placed_complete;

  // Register crossing
  logic        xreq;
  logic        xresend;
  logic [11:0] xaddr;
  logic        xwrite;
  logic [31:0] xwdata;
  logic [3:0]  xstrb;
  logic        xack;
  logic [31:0] xrdata;
  logic        need_config;

  // Fill path
  qdu_input #(
    .BANKS (SCOREBOARD_BANKS)
  ) u_input (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .quad_valid      (quad_valid),
    .quad_data       (quad_data),
    .quad_ready      (input_quad_ready),
    .wr_valid        (wr_valid),
    .wr_pair         (wr_pair),
    .wr_slot         (wr_slot),
    .wr_data         (wr_data),
    .claim_lanes     (claim_lanes),
    .issue_lanes     (issue_lanes),
    .issue_meta      (issue_meta),
    .issue_seq       (issue_seq),
    .issue_last      (issue_last),
    .issue_hold      (issue_hold),
    .clear_done      (clear_done),
    .replay_valid    (replay_valid),
    .replay_seq      (replay_seq),
    .replay_lane     (replay_lane),
    .placed_valid    (placed_valid),
    .placed_seq      (placed_seq),
    .placed_complete (placed_complete),
    .beat_read_valid (beat_read_valid),
    .beat_read_pair  (beat_read_pair),
    .beat_read_slot  (beat_read_slot),
    .cfg_loaded      (cfg_loaded),
    .fill_ready      (fill_ready),
    .ev_quads_in     (ev_quads_in)
  );

  qdu_quad_buffer #(
    .DATA_PAIR_INPUT (SCOREBOARD_BANKS == 16)
  ) u_quad_buffer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .wr_valid     (wr_valid),
    .wr_pair      (wr_pair),
    .wr_slot      (wr_slot),
    .wr_data      (wr_data),
    .qb_rd_valid  (qb_rd_valid),
    .qb_rd_pair   (qb_rd_pair),
    .qb_rd_slot   (qb_rd_slot),
    .qb_data_pair (qb_data_pair),
    .qb_rd_data   (qb_rd_data),
    .qb_wr_busy   (qb_wr_busy)
  );

  qdu_scoreboard #(
    .BANKS (SCOREBOARD_BANKS)
  ) u_scoreboard (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .claim_lanes  (claim_lanes),
    .issue_lanes  (issue_lanes),
    .issue_meta   (issue_meta),
    .issue_seq    (issue_seq),
    .issue_last   (issue_last),
    .issue_hold   (issue_hold),
    .clear_done   (clear_done),
    .s1_lanes     (s1_lanes),
    .s1_meta      (s1_meta),
    .s2_lanes     (s2_lanes),
    .s2_meta      (s2_meta),
    .s2_wait      (s2_wait),
    .s2_block     (s2_block),
    .s2_seq       (s2_seq),
    .s2_last      (s2_last),
    .place_lanes  (place_lanes),
    .replay_valid (replay_valid),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_entry    (dec_entry)
  );

  qdu_packer #(
    .OPEN_WARPS (OPEN_WARPS)
  ) u_packer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s1_lanes        (s1_lanes),
    .s1_meta         (s1_meta),
    .s2_lanes        (s2_lanes),
    .s2_meta         (s2_meta),
    .s2_wait         (s2_wait),
    .s2_block        (s2_block),
    .s2_seq          (s2_seq),
    .s2_last         (s2_last),
    .place_lanes     (place_lanes),
    .replay_valid    (replay_valid),
    .replay_seq      (replay_seq),
    .replay_lane     (replay_lane),
    .placed_valid    (placed_valid),
    .placed_seq      (placed_seq),
    .placed_complete (placed_complete),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_warp         (dq_warp),
    .ring_head       (ring_head),
    .open_valid      (open_valid),
    .ring_tail       (ring_tail),
    .alloc_held      (alloc_held),
    .cfg_timeout     (cfg_timeout),
    .open_warps      (open_warps),
    .ev_held_quads   (ev_held_quads),
    .ev_stall        (ev_stall),
    .ev_ring_full    (ev_ring_full)
  );

  // Back end
  qdu_dispatch #(
    .SINGLE_READ (SCOREBOARD_BANKS == 16)
  ) u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .dq_valid        (dq_valid),
    .dq_ready        (dq_ready),
    .dq_warp         (dq_warp),
    .tw_valid        (tw_valid),
    .tw_ready        (tw_ready),
    .tw_id           (tw_id),
    .tw_entry        (tw_entry),
    .qb_rd_valid     (qb_rd_valid),
    .qb_rd_pair      (qb_rd_pair),
    .qb_rd_slot      (qb_rd_slot),
    .qb_rd_data      (qb_rd_data),
    .qb_wr_busy      (qb_wr_busy),
    .qb_wr_slot      (wr_slot),
    .qb_data_pair    (qb_data_pair),
    .beat_read_valid (beat_read_valid),
    .beat_read_pair  (beat_read_pair),
    .beat_read_slot  (beat_read_slot),
    .warp_valid      (dispatch_warp_valid),
    .warp_ready      (warp_ready),
    .warp_data       (warp_data),
    .warp_id         (warp_id),
    .warp_last       (warp_last),
    .warp_qvalid     (warp_qvalid),
    .warp_wait       (warp_wait),
    .ev_warp_sent    (ev_warp_sent)
  );

  qdu_release u_release (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .cmpl_valid  (cmpl_valid),
    .cmpl_id     (cmpl_id),
    .cmpl_credit (release_cmpl_credit),
    .grant_valid (release_grant_valid),
    .grant_id    (grant_id),
    .grant_ready (grant_ready),
    .ring_head   (ring_head),
    .open_valid  (open_valid),
    .ring_tail   (ring_tail),
    .alloc_held  (alloc_held),
    .tw_valid    (tw_valid),
    .tw_ready    (tw_ready),
    .tw_id       (tw_id),
    .tw_entry    (tw_entry),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_entry   (dec_entry),
    .ev_grant    (ev_grant),
    .ev_stray    (ev_stray)
  );

  // Registers
  qdu_apb u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_target_pready),
    .apb_pslverr (apb_pslverr),
    .xreq        (xreq),
    .xresend     (xresend),
    .xaddr       (xaddr),
    .xwrite      (xwrite),
    .xwdata      (xwdata),
    .xstrb       (xstrb),
    .xack        (xack),
    .xrdata      (xrdata),
    .need_config (need_config),
    .core_rst_n  (core_reset_n)
  );

  qdu_csr u_csr (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .xreq          (xreq),
    .xresend       (xresend),
    .xaddr         (xaddr),
    .xwrite        (xwrite),
    .xwdata        (xwdata),
    .xstrb         (xstrb),
    .xack          (xack),
    .xrdata        (xrdata),
    .need_config   (need_config),
    .cfg_timeout   (cfg_timeout),
    .cfg_loaded    (cfg_loaded),
    .fill_ready    (fill_ready),
    .open_warps    (open_warps),
    .ring_head     (ring_head),
    .ev_quads_in   (ev_quads_in),
    .ev_warp_sent  (ev_warp_sent),
    .ev_grant      (ev_grant),
    .ev_held_quads (ev_held_quads),
    .ev_stray      (ev_stray),
    .ev_stall      (ev_stall),
    .ev_ring_full  (ev_ring_full)
  );

endmodule
