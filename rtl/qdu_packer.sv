// Warp packer. Each cycle the sub-group in S2 is placed, as one half, into an open warp that holds no
// quad at any of its positions: a held sub-group only into the most recently opened warp, any other
// into the oldest one that fits, else into a new warp with the next ring ID. A warp closes when its
// second half is placed, at its timeout, when a younger warp closes, or as the oldest open warp when a
// sub-group needs a new warp and every slot is taken. Closed warps leave for the dispatch queue oldest first.
module qdu_packer
  import qdu_pkg::*;
#(
  parameter int OPEN_WARPS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Lanes in S1 and S2
  input  logic [LANES-1:0]          s1_lanes,
  input  lane_meta_t [LANES-1:0]    s1_meta,
  input  logic [LANES-1:0]          s2_lanes,
  input  lane_meta_t [LANES-1:0]    s2_meta,
  input  logic [LANES-1:0]          s2_wait,
  input  logic [LANES-1:0]          s2_block,
  input  logic [GROUP_SEQ_BITS-1:0] s2_seq,
  input  logic                      s2_last,

  // Placement and replay
  output logic [LANES-1:0]          place_lanes,
  output logic                      replay_valid,
  output logic [GROUP_SEQ_BITS-1:0] replay_seq,
  output logic [1:0]                replay_lane,
  output logic                      placed_valid,
  output logic [GROUP_SEQ_BITS-1:0] placed_seq,
  output logic                      placed_complete,

  // Closed warps to the dispatch
  output logic                      dq_valid,
  input  logic                      dq_ready,
  output warp_desc_t                dq_warp,

  // Warp ID ring
  output logic [ID_BITS:0]          ring_head,
  output logic                      open_valid,
  input  logic [ID_BITS:0]          ring_tail,
  input  logic                      alloc_held,

  input  logic [TIMEOUT_BITS-1:0]   cfg_timeout,
  output logic [2:0]                open_warps,
  output logic [2:0]                ev_held_quads,
  output logic                      ev_stall,
  output logic                      ev_ring_full
);

  localparam int SLOTS = OPEN_WARPS;

  // Slot control
  logic                    slot_valid  [SLOTS];
  logic                    slot_closed [SLOTS];
  logic                    slot_full   [SLOTS];
  logic [SLOTS-1:0]        older       [SLOTS];
  logic [SLOTS-1:0]        newest;
  logic [TIMEOUT_BITS-1:0] slot_life   [SLOTS];

  // Slot content, on the slot's gated clock
  logic [ID_BITS-1:0]        slot_id    [SLOTS];
  logic [GROUP_SEQ_BITS-1:0] half_seq   [SLOTS][2];
  logic [LANES-1:0]          half_mask  [SLOTS][2];
  logic [LANES-1:0]          half_wait  [SLOTS][2];
  logic [IDX_BITS-1:0]       lane_idx   [SLOTS][2][LANES];
  logic [3:0]                lane_cov   [SLOTS][2][LANES];
  logic [LANES-1:0]          lane_epoch [SLOTS][2];

  // Position compares in S1
  // Lanes in S1 are compared with the slots as they stand after the sub-group two ahead, and with
  // the sub-group in S2, whose placement is only known at the next edge.
  logic [LANES-1:0] slot_compare   [SLOTS];
  logic [LANES-1:0] slot_compare_q [SLOTS];
  logic [LANES-1:0] prev_compare   [LANES];
  logic [LANES-1:0] prev_compare_q [LANES];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        slot_compare[s][l] = 1'b0;
        for (int h = 0; h < 2; h++) begin
          for (int j = 0; j < LANES; j++) begin
            if ((h == 0 ? slot_valid[s] : slot_full[s]) && half_mask[s][h][j]
                && lane_idx[s][h][j] == s1_meta[l].idx) begin
              slot_compare[s][l] = 1'b1;
            end
          end
        end
        slot_compare[s][l] = slot_compare[s][l] & s1_lanes[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < LANES; j++) begin
        prev_compare[l][j] = s1_lanes[l] & s2_lanes[j] & (s1_meta[l].idx == s2_meta[j].idx);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_compare_q[s] <= '0;
      end
      for (int l = 0; l < LANES; l++) begin
        prev_compare_q[l] <= '0;
      end
    end else begin
      slot_compare_q <= slot_compare;
      prev_compare_q <= prev_compare;
    end
  end

  // Placement registers
  logic [SLOTS-1:0] placed_slot_q;
  logic [LANES-1:0] placed_lanes_q;
  logic [LANES-1:0] placed_held_q;

  // Candidate lanes, those ahead of the first blocked lane
  logic [LANES-1:0] candidate;
  logic             held;

  always_comb begin
    logic stop;

    stop = replay_valid;
    for (int l = 0; l < LANES; l++) begin
      stop = stop | (s2_lanes[l] & s2_block[l]);
      candidate[l] = s2_lanes[l] & ~stop;
    end
  end

  assign held = |(candidate & s2_wait);

  // Compares corrected for the sub-group placed at the last edge
  logic [LANES-1:0] prev_hit;
  logic [SLOTS-1:0] slot_match;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      prev_hit[l] = |(placed_lanes_q & prev_compare_q[l]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_match[s] = |(candidate & (slot_compare_q[s] | ({LANES{placed_slot_q[s]}} & prev_hit)));
    end
  end

  // Slot order and closing
  // Closing a warp closes every older one, so a slot also counts as closed when a younger one is.
  logic [SLOTS-1:0] closed_now;
  logic [SLOTS-1:0] open_now;
  logic [SLOTS-1:0] head_slot;
  logic [SLOTS-1:0] oldest_open;
  logic [SLOTS-1:0] first_free;
  logic             any_free;

  always_comb begin
    logic taken;

    taken = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      closed_now[s] = slot_valid[s] & slot_closed[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && slot_valid[j] && slot_closed[j] && older[s][j]) begin
          closed_now[s] = slot_valid[s];
        end
      end
      open_now[s] = slot_valid[s] & ~closed_now[s];
      first_free[s] = ~slot_valid[s] & ~taken;
      taken = taken | ~slot_valid[s];
    end
    any_free = taken;
    for (int s = 0; s < SLOTS; s++) begin
      head_slot[s] = slot_valid[s];
      oldest_open[s] = open_now[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && slot_valid[j] && older[j][s]) begin
          head_slot[s] = 1'b0;
        end
        if (j != s && open_now[j] && older[j][s]) begin
          oldest_open[s] = 1'b0;
        end
      end
    end
  end

  // Target warp
  logic [SLOTS-1:0] fit;
  logic [SLOTS-1:0] oldest_fit;
  logic             existing_ok;
  logic [SLOTS-1:0] existing_target;
  logic [ID_BITS:0] alloc_head;
  logic             ring_full;
  logic             can_open;
  logic             wanted;
  logic             go;
  logic             opening;
  logic [SLOTS-1:0] target;
  logic [SLOTS-1:0] force_close;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fit[s] = open_now[s] & ~slot_full[s] & ~slot_match[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      oldest_fit[s] = fit[s];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && fit[j] && older[j][s]) begin
          oldest_fit[s] = 1'b0;
        end
      end
    end
  end

  assign alloc_head = ring_head + {{ID_BITS{1'b0}}, open_valid};
  assign ring_full = (alloc_head[ID_BITS] != ring_tail[ID_BITS])
                   && (alloc_head[ID_BITS-1:0] == ring_tail[ID_BITS-1:0]);
  assign can_open = any_free & ~ring_full & ~alloc_held;
  assign existing_ok = held ? |(newest & fit) : |fit;
  assign existing_target = held ? (newest & fit) : oldest_fit;
  assign wanted = |candidate;
  assign go = wanted & (existing_ok | can_open);
  assign opening = wanted & ~existing_ok & can_open;
  assign target = !go ? '0 : existing_ok ? existing_target : first_free;
  assign force_close = {SLOTS{wanted & ~existing_ok & ~any_free}} & oldest_open;
  assign place_lanes = candidate & {LANES{go}};

  // Stall and replay
  logic [LANES-1:0] unplaced;
  logic             stall;
  logic [1:0]       stall_lane;

  always_comb begin
    unplaced = s2_lanes & ~place_lanes & ~{LANES{replay_valid}};
    stall = |unplaced;
    stall_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (unplaced[l]) begin
        stall_lane = 2'(l);
      end
    end
  end

  // Wait for a warp ID
  // A sub-group that can open a warp only with a new ID waits while that ID is in flight
  // or its last grant waits at the grant port. It is replayed and comes back to S2 only
  // every few cycles, so the wait is held from one attempt to the next, each attempt
  // setting or clearing it, and every cycle of it in which the ID is still not free
  // counts in RING_FULL_CYCLES.
  logic attempt;
  logic id_wait;
  logic id_wait_now;

  assign attempt = |s2_lanes & ~replay_valid;
  assign id_wait_now = attempt ? (wanted & ~existing_ok & any_free & (ring_full | alloc_held)) : id_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      placed_valid <= 1'b0;
      placed_complete <= 1'b0;
      placed_slot_q <= '0;
      placed_lanes_q <= '0;
      placed_held_q <= '0;
      id_wait <= 1'b0;
      ev_ring_full <= 1'b0;
    end else begin
      replay_valid <= stall;
      placed_valid <= go;
      placed_complete <= go & s2_last & ~stall;
      placed_slot_q <= target;
      placed_lanes_q <= place_lanes;
      placed_held_q <= place_lanes & s2_wait;
      id_wait <= id_wait_now;
      ev_ring_full <= id_wait_now & (ring_full | alloc_held);
    end
  end

  always_ff @(posedge clk) begin
    replay_seq <= s2_seq;
    replay_lane <= stall_lane;
    placed_seq <= s2_seq;
  end

  assign ev_stall = replay_valid;

  always_comb begin
    ev_held_quads = '0;
    for (int l = 0; l < LANES; l++) begin
      ev_held_quads = ev_held_quads + {2'b00, placed_held_q[l]};
    end
  end

  // Dispatch queue handoff
  logic [SLOTS-1:0] leaving;

  assign dq_valid = |(head_slot & closed_now);
  assign leaving = head_slot & closed_now & {SLOTS{dq_ready}};

  always_comb begin
    logic             used;
    logic [LANES-1:0] mask;

    dq_warp = '0;
    used = 1'b0;
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_slot[s]) begin
        dq_warp.id = dq_warp.id | slot_id[s];
        for (int h = 0; h < 2; h++) begin
          used = (h == 0) | slot_full[s];
          mask = half_mask[s][h] & {LANES{used}};
          dq_warp.half[h].used = dq_warp.half[h].used | used;
          dq_warp.half[h].pair = dq_warp.half[h].pair | half_seq[s][h][0];
          dq_warp.half[h].slot = dq_warp.half[h].slot | half_seq[s][h][GROUP_SEQ_BITS-1:1];
          dq_warp.half[h].mask = dq_warp.half[h].mask | mask;
          dq_warp.half[h].wait_flags = dq_warp.half[h].wait_flags | (half_wait[s][h] & mask);
          for (int l = 0; l < LANES; l++) begin
            dq_warp.quad[4*h+l].epoch = dq_warp.quad[4*h+l].epoch | lane_epoch[s][h][l];
            dq_warp.quad[4*h+l].cov = dq_warp.quad[4*h+l].cov | (lane_cov[s][h][l] & {4{mask[l]}});
            dq_warp.quad[4*h+l].idx = dq_warp.quad[4*h+l].idx | lane_idx[s][h][l];
          end
        end
      end
    end
  end

  // Slot control update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
        slot_closed[s] <= 1'b0;
        slot_full[s] <= 1'b0;
        older[s] <= '0;
        slot_life[s] <= '0;
      end
    end else begin
      if (opening) begin
        newest <= target;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (leaving[s]) begin
          slot_valid[s] <= 1'b0;
          slot_closed[s] <= 1'b0;
          slot_full[s] <= 1'b0;
        end else if (!slot_valid[s]) begin
          // A free slot keeps loading the timeout, so it holds it when it opens
          slot_valid[s] <= target[s];
          slot_closed[s] <= 1'b0;
          slot_full[s] <= 1'b0;
          slot_life[s] <= cfg_timeout;
        end else begin
          if (target[s]) begin
            slot_full[s] <= 1'b1;
          end
          slot_closed[s] <= closed_now[s] | target[s] | force_close[s]
                          | (open_now[s] & (slot_life[s][TIMEOUT_BITS-1:1] == '0));
          if (open_now[s]) begin
            slot_life[s] <= slot_life[s] - 1'b1;
          end
        end

        // Order of opening
        if (opening) begin
          for (int j = 0; j < SLOTS; j++) begin
            if (target[j]) begin
              older[s][j] <= slot_valid[s];
            end
          end
          if (target[s]) begin
            older[s] <= '0;
          end
        end
      end
    end
  end

  // Slot content
  logic [SLOTS-1:0] slot_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    qdu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (target[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    // Content of this slot, clocked only when a sub-group is placed into it
    logic [ID_BITS-1:0]        id_q;
    logic [GROUP_SEQ_BITS-1:0] seq_q   [2];
    logic [LANES-1:0]          mask_q  [2];
    logic [LANES-1:0]          wait_q  [2];
    logic [IDX_BITS-1:0]       idx_q   [2][LANES];
    logic [3:0]                cov_q   [2][LANES];
    logic [LANES-1:0]          epoch_q [2];
    logic                      half;

    // A free slot opens with half 0, an open one takes half 1
    assign half = slot_valid[s];

    always_ff @(posedge slot_clk[s]) begin
      if (!half) begin
        id_q <= alloc_head[ID_BITS-1:0];
      end
      seq_q[half] <= s2_seq;
      mask_q[half] <= candidate;
      wait_q[half] <= candidate & s2_wait;
      for (int l = 0; l < LANES; l++) begin
        idx_q[half][l] <= s2_meta[l].idx;
        cov_q[half][l] <= s2_meta[l].cov;
        epoch_q[half][l] <= s2_meta[l].tag[TAG_BITS-1];
      end
    end

    assign slot_id[s] = id_q;
    assign half_seq[s] = seq_q;
    assign half_mask[s] = mask_q;
    assign half_wait[s] = wait_q;
    assign lane_idx[s] = idx_q;
    assign lane_cov[s] = cov_q;
    assign lane_epoch[s] = epoch_q;
  end

  // Ring head and status
  logic [2:0] open_count;

  always_comb begin
    open_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      open_count = open_count + {2'b00, open_now[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head <= '0;
      open_valid <= 1'b0;
      open_warps <= '0;
    end else begin
      ring_head <= alloc_head;
      open_valid <= opening;
      open_warps <= open_count;
    end
  end

endmodule
