// Input stage of the fill path. Each accepted group is written from the west register into the next
// quad-buffer slot of the alternating write pair and waits in the group queue until all its lanes are
// placed. Every cycle the issue logic sends the oldest unissued lanes to the scoreboard as one sub-group
// of distinct banks, and after a replay request it starts again from the first stalled lane.
module qdu_input
  import qdu_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // West port
  input  logic [LANES-1:0]          quad_valid,
  input  logic [GROUP_BITS-1:0]     quad_data,
  output logic                      quad_ready,

  // Quad buffer write
  output logic                      wr_valid,
  output logic                      wr_pair,
  output logic [SLOT_BITS-1:0]      wr_slot,
  output logic [GROUP_BITS-1:0]     wr_data,

  // Issue to the scoreboard
  output logic [LANES-1:0]          claim_lanes,
  output logic [LANES-1:0]          issue_lanes,
  output lane_meta_t [LANES-1:0]    issue_meta,
  output logic [GROUP_SEQ_BITS-1:0] issue_seq,
  output logic                      issue_last,
  input  logic                      issue_hold,
  input  logic                      clear_done,

  // Replay and placement from the packer
  input  logic                      replay_valid,
  input  logic [GROUP_SEQ_BITS-1:0] replay_seq,
  input  logic [1:0]                replay_lane,
  input  logic                      placed_valid,
  input  logic [GROUP_SEQ_BITS-1:0] placed_seq,
  input  logic                      placed_complete,

  // Slot references released by the dispatch
  input  logic                      beat_read_valid,
  input  logic                      beat_read_pair,
  input  logic [SLOT_BITS-1:0]      beat_read_slot,

  input  logic                      cfg_loaded,
  output logic                      fill_ready,
  output logic [2:0]                ev_quads_in
);

  localparam int QUEUE_BITS = $clog2(GROUP_QUEUE_DEPTH);
  localparam int BUFFER_SLOTS = 2 ** GROUP_SEQ_BITS;
  localparam int BANK_BITS = $clog2(BANKS);

  // West register
  logic [LANES-1:0]          west_valid;
  logic [GROUP_BITS-1:0]     west_data;
  logic                      west_any;
  lane_meta_t [LANES-1:0]    west_meta;
  logic [GROUP_SEQ_BITS-1:0] west_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
    end else begin
      west_valid <= quad_valid & {LANES{quad_ready}};
    end
  end

  always_ff @(posedge clk) begin
    west_data <= quad_data;
  end

  assign west_any = |west_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      west_meta[l] = lane_meta(west_valid[l], west_data[l*QUAD_BITS +: HEAD_BITS]);
    end
  end

  // Group sequence numbers
  // The west group takes number west_seq, which also names its buffer slot (pair in bit 0) and its
  // queue entry (low bits), so no allocation state is kept besides the slot reference counts.
  logic [GROUP_SEQ_BITS-1:0] head_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_seq <= '0;
      head_seq <= '0;
    end else begin
      if (west_any) begin
        west_seq <= west_seq + 1'b1;
      end
      if (placed_valid && placed_complete) begin
        head_seq <= head_seq + 1'b1;
      end
    end
  end

  // Quad buffer write
  assign wr_valid = west_any;
  assign wr_pair = west_seq[0];
  assign wr_slot = west_seq[GROUP_SEQ_BITS-1:1];
  assign wr_data = west_data;

  // Group queue
  lane_meta_t [LANES-1:0] queue_meta [GROUP_QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (west_any) begin
      queue_meta[west_seq[QUEUE_BITS-1:0]] <= west_meta;
    end
  end

  // Issue candidate
  // The candidate register holds the group being issued. When it is empty the west group, if any,
  // is the next one in order, so the issue reads it straight from the west register.
  logic                      cand_valid;
  lane_meta_t [LANES-1:0]    cand_meta;
  logic [GROUP_SEQ_BITS-1:0] cand_seq;
  logic [LANES-1:0]          cand_done;

  logic                      source_valid;
  lane_meta_t [LANES-1:0]    source_meta;
  logic [GROUP_SEQ_BITS-1:0] source_seq;
  logic [LANES-1:0]          source_done;

  assign source_valid = cand_valid | west_any;
  assign source_meta = cand_valid ? cand_meta : west_meta;
  assign source_seq = cand_valid ? cand_seq : west_seq;
  assign source_done = cand_valid ? cand_done : '0;

  // Sub-group of distinct banks
  logic [LANES-1:0]     pending;
  logic [BANK_BITS-1:0] lane_bank [LANES];
  logic [LANES-1:0]     clash;
  logic                 issue_enable;
  logic [LANES-1:0]     remaining;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pending[l] = source_meta[l].valid & ~source_done[l];
      lane_bank[l] = BANK_BITS'(idx_bank(BANKS, source_meta[l].idx));
    end
    clash = '0;
    for (int j = 1; j < LANES; j++) begin
      clash[j] = clash[j-1];
      for (int i = 0; i < j; i++) begin
        if (pending[i] && pending[j] && lane_bank[i] == lane_bank[j]) begin
          clash[j] = 1'b1;
        end
      end
    end
  end

  assign issue_enable = source_valid & clear_done & ~replay_valid & ~issue_hold;
  assign claim_lanes = pending & {LANES{issue_enable}};
  assign issue_lanes = claim_lanes & ~clash;
  assign issue_meta = source_meta;
  assign issue_seq = source_seq;
  assign remaining = pending & ~issue_lanes;
  assign issue_last = ~|remaining;

  // Next candidate
  logic [GROUP_SEQ_BITS-1:0] next_seq;
  logic [QUEUE_BITS-1:0]     load_index;
  lane_meta_t [LANES-1:0]    load_meta;
  logic                      next_in_west;
  logic                      next_in_queue;
  logic [LANES-1:0]          replay_done;

  assign next_seq = source_seq + 1'b1;
  assign load_index = replay_valid ? replay_seq[QUEUE_BITS-1:0] : next_seq[QUEUE_BITS-1:0];
  assign load_meta = queue_meta[load_index];
  assign next_in_west = cand_valid & west_any & (west_seq == next_seq);
  assign next_in_queue = cand_valid & (west_seq != next_seq);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      replay_done[l] = (2'(l) < replay_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (replay_valid) begin
      cand_valid <= 1'b1;
    end else if (source_valid && |remaining) begin
      cand_valid <= 1'b1;
    end else begin
      cand_valid <= next_in_west | next_in_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      cand_meta <= load_meta;
      cand_seq <= replay_seq;
      cand_done <= replay_done;
    end else if (source_valid && |remaining) begin
      cand_meta <= source_meta;
      cand_seq <= source_seq;
      cand_done <= source_done | issue_lanes;
    end else begin
      cand_meta <= next_in_west ? west_meta : load_meta;
      cand_seq <= next_seq;
      cand_done <= '0;
    end
  end

  // Buffer slot references
  // A slot counts one token until its group is completely placed, plus one per placed half that
  // the dispatch has not read yet. It is free at zero.
  logic [2:0] slot_refs [BUFFER_SLOTS];
  logic [GROUP_SEQ_BITS-1:0] beat_index;

  assign beat_index = {beat_read_slot, beat_read_pair};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_SLOTS; i++) begin
        slot_refs[i] <= '0;
      end
    end else begin
      for (int i = 0; i < BUFFER_SLOTS; i++) begin
        if (west_any && west_seq == GROUP_SEQ_BITS'(i)) begin
          slot_refs[i] <= 3'd1;
        end else begin
          slot_refs[i] <= slot_refs[i]
                        + {2'b00, placed_valid && !placed_complete && placed_seq == GROUP_SEQ_BITS'(i)}
                        - {2'b00, beat_read_valid && beat_index == GROUP_SEQ_BITS'(i)};
        end
      end
    end
  end

  // Ready for two more groups
  // Ready is registered, so a group may arrive at the next edge and another one at the edge after.
  logic [GROUP_SEQ_BITS-1:0] first_free_seq;
  logic [GROUP_SEQ_BITS-1:0] second_free_seq;
  logic [GROUP_SEQ_BITS-1:0] occupancy;
  logic                      queue_room;
  logic                      buffer_room;

  assign first_free_seq = west_seq + {{(GROUP_SEQ_BITS-1){1'b0}}, west_any};
  assign second_free_seq = first_free_seq + 1'b1;
  assign occupancy = first_free_seq - head_seq;
  assign queue_room = (occupancy <= GROUP_SEQ_BITS'(GROUP_QUEUE_DEPTH - 2));
  assign buffer_room = (slot_refs[first_free_seq] == 3'd0) && (slot_refs[second_free_seq] == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= clear_done & cfg_loaded & queue_room & buffer_room;
    end
  end

  assign fill_ready = clear_done & cfg_loaded;

  always_comb begin
    ev_quads_in = '0;
    for (int l = 0; l < LANES; l++) begin
      ev_quads_in = ev_quads_in + {2'b00, west_valid[l]};
    end
  end

endmodule
