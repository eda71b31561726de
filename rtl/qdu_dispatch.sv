// Dispatch stage. Closed warps queue here in ring order. For the warp at the
// head we request its table write and read its two halves from the quad buffer,
// one a cycle, each from a pair that is not being written, and send them east
// as two beats. The east port is an output register with a two-entry skid queue,
// and a read is issued only when that stage can absorb its data.
module qdu_dispatch
  import qdu_pkg::*;
#(
  parameter bit SINGLE_READ = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Closed warps from the packer
  input  logic                  dq_valid,
  output logic                  dq_ready,
  input  warp_desc_t            dq_warp,

  // Table write to the release unit
  output logic                  tw_valid,
  input  logic                  tw_ready,
  output logic [ID_BITS-1:0]    tw_id,
  output logic [127:0]          tw_entry,

  // Quad buffer read port
  output logic                  qb_rd_valid,
  output logic                  qb_rd_pair,
  output logic [SLOT_BITS-1:0]  qb_rd_slot,
  input  logic [GROUP_BITS-1:0] qb_rd_data,
  input  logic [1:0]            qb_wr_busy,
  // Only the held reads of sixteen banks use the write slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0]  qb_wr_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  qb_data_pair,

  // Slot references released to the input stage
  output logic                  beat_read_valid,
  output logic                  beat_read_pair,
  output logic [SLOT_BITS-1:0]  beat_read_slot,

  // East port
  output logic                  warp_valid,
  input  logic                  warp_ready,
  output logic [GROUP_BITS-1:0] warp_data,
  output logic [ID_BITS-1:0]    warp_id,
  output logic                  warp_last,
  output logic [LANES-1:0]      warp_qvalid,
  output logic [LANES-1:0]      warp_wait,

  output logic                  ev_warp_sent
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SKID_DEPTH = 2;

  typedef struct packed {
    logic [ID_BITS-1:0]    id;
    logic                  last;
    logic [LANES-1:0]      qvalid;
    logic [LANES-1:0]      wait_flags;
  } beat_tag_t;

  // Dispatch queue
  warp_desc_t queue_warp [QUEUE_DEPTH];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  warp_desc_t head;
  logic       head_valid;

  // A warp offered to the empty queue is the head in the cycle of the offer, so that its first half
  // can be read before the pair of the group that filled it is written again.
  logic queue_empty;

  assign queue_empty = (queue_count == 3'd0);
  assign dq_ready = (queue_count != QUEUE_DEPTH[2:0]);
  assign queue_push = dq_valid && dq_ready;
  assign head = queue_empty ? dq_warp : queue_warp[queue_read_ptr];
  assign head_valid = !queue_empty || dq_valid;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_warp[queue_write_ptr] <= dq_warp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end

      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end

      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  // Table write of the head warp
  logic table_done;

  assign tw_valid = head_valid && !table_done;
  assign tw_id = head.id;
  assign tw_entry = table_entry(head);

  // Beat issue
  logic       flight_valid;
  logic [2:0] beats_held;
  logic       stage_room;
  logic [1:0] half_sent;
  logic [1:0] half_ready;
  logic       pick;
  logic       issue;
  logic       issue_last;
  warp_half_t pick_half;

  logic [1:0] skid_count;
  logic [1:0] held_hit;

  assign beats_held = {2'b00, warp_valid} + {1'b0, skid_count} + {2'b00, flight_valid};
  assign stage_room = (beats_held <= 3'd2);

  // The half sent second carries warp_last and waits for the table write, so
  // that no completion can reach the release unit before its ID is SENT.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_ready[h] = !half_sent[h]
                    && (!head.half[h].used || !qb_wr_busy[head.half[h].pair] || held_hit[h])
                    && (!half_sent[1-h] || table_done);
    end
  end

  assign pick = !half_ready[0];
  assign pick_half = head.half[pick];
  assign issue = head_valid && stage_room && (half_ready[0] || half_ready[1]);
  assign issue_last = half_sent[!pick];
  assign queue_pop = issue && issue_last;

  if (SINGLE_READ) begin : gen_held_reads
    // Held reads
    // Each pair's macro outputs keep the word of its last read, even across writes, until the pair is
    // read again. We keep the slot of that read for each pair, and a half whose slot is still there
    // is sent without a read, as the second half of a one-group warp always is. A cycle whose beat
    // needs no read uses the port to read ahead, for the other half of the head or for the first half
    // of the next warp, so that a write to that half's pair later costs no beat. A read ahead never
    // goes to the pair of a held half still to be sent, which covers a beat sent now without a read,
    // and a beat that needs a read takes the port itself. Only warps in the queue take part, which
    // keeps the tags off the packer's offer path.
    logic                 held_valid [2];
    logic [SLOT_BITS-1:0] held_slot  [2];
    logic                 queued_used [2];
    logic                 queued_pair [2];
    logic [SLOT_BITS-1:0] queued_slot [2];
    logic                 next_valid;
    logic                 next_pair;
    logic [SLOT_BITS-1:0] next_slot;
    logic                 next_held;
    logic [1:0]           pair_pending;
    logic [1:0]           head_wanted;
    logic [1:0]           head_ahead;
    logic                 next_ahead;
    logic                 beat_read;
    logic                 ahead_read;
    logic                 ahead_pair;
    logic [SLOT_BITS-1:0] ahead_slot;

    always_comb begin
      for (int h = 0; h < 2; h++) begin
        queued_used[h] = queue_warp[queue_read_ptr].half[h].used;
        queued_pair[h] = queue_warp[queue_read_ptr].half[h].pair;
        queued_slot[h] = queue_warp[queue_read_ptr].half[h].slot;
      end
    end

    // A warp always holds half 0
    assign next_valid = (queue_count >= 3'd2);
    assign next_pair = queue_warp[queue_read_ptr + 2'd1].half[0].pair;
    assign next_slot = queue_warp[queue_read_ptr + 2'd1].half[0].slot;

    always_comb begin
      for (int h = 0; h < 2; h++) begin
        held_hit[h] = !queue_empty && queued_used[h]
                    && held_valid[queued_pair[h]] && held_slot[queued_pair[h]] == queued_slot[h];
      end
    end

    assign next_held = held_valid[next_pair] && held_slot[next_pair] == next_slot;

    always_comb begin
      pair_pending = '0;
      for (int h = 0; h < 2; h++) begin
        if (held_hit[h] && !half_sent[h]) begin
          pair_pending[queued_pair[h]] = 1'b1;
        end
      end
    end

    // Read for the beat sent now, else a read ahead
    assign beat_read = issue && pick_half.used && !held_hit[pick];

    always_comb begin
      for (int h = 0; h < 2; h++) begin
        head_wanted[h] = !queue_empty && queued_used[h] && !half_sent[h] && !held_hit[h];
        head_ahead[h] = head_wanted[h] && !qb_wr_busy[queued_pair[h]] && !pair_pending[queued_pair[h]];
      end
    end

    assign next_ahead = next_valid && !(|head_wanted) && !next_held && !qb_wr_busy[next_pair]
                      && !pair_pending[next_pair];
    assign ahead_read = !beat_read && (|head_ahead || next_ahead);

    always_comb begin
      if (head_ahead[0]) begin
        ahead_pair = queued_pair[0];
        ahead_slot = queued_slot[0];
      end else if (head_ahead[1]) begin
        ahead_pair = queued_pair[1];
        ahead_slot = queued_slot[1];
      end else begin
        ahead_pair = next_pair;
        ahead_slot = next_slot;
      end
    end

    assign qb_rd_valid = beat_read || ahead_read;
    assign qb_rd_pair = beat_read ? pick_half.pair : ahead_pair;
    assign qb_rd_slot = beat_read ? pick_half.slot : ahead_slot;

    // Slot tags of the pair outputs
    // A write into the held slot means that the slot was freed and taken by a new group. Some read of
    // the pair always comes between, so the clear only guards that rule of the slot allocation.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[0] <= 1'b0;
        held_valid[1] <= 1'b0;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (qb_rd_valid && qb_rd_pair == p[0]) begin
            held_valid[p] <= 1'b1;
          end else if (qb_wr_busy[p] && qb_wr_slot == held_slot[p]) begin
            held_valid[p] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 2; p++) begin
        if (qb_rd_valid && qb_rd_pair == p[0]) begin
          held_slot[p] <= qb_rd_slot;
        end
      end
    end
  end else begin : gen_two_reads
    assign held_hit = '0;
    assign qb_rd_valid = issue && pick_half.used;
    assign qb_rd_pair = pick_half.pair;
    assign qb_rd_slot = pick_half.slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_sent <= '0;
      table_done <= 1'b0;
    end else begin
      if (queue_pop) begin
        half_sent <= '0;
      end else if (issue) begin
        half_sent[pick] <= 1'b1;
      end

      if (queue_pop) begin
        table_done <= 1'b0;
      end else if (tw_valid && tw_ready) begin
        table_done <= 1'b1;
      end
    end
  end

  // Beat in flight
  logic       flight_read;
  logic       flight_pair;
  logic [SLOT_BITS-1:0] flight_slot;
  beat_tag_t  flight_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_read <= 1'b0;
    end else begin
      flight_valid <= issue;
      flight_read <= issue && pick_half.used;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_pair <= pick_half.pair;
      flight_slot <= pick_half.slot;
      flight_tag.id <= head.id;
      flight_tag.last <= issue_last;
      flight_tag.qvalid <= pick_half.used ? pick_half.mask : '0;
      flight_tag.wait_flags <= pick_half.used ? pick_half.wait_flags : '0;
    end
  end

  assign qb_data_pair = flight_pair;
  assign beat_read_valid = flight_read;
  assign beat_read_pair = flight_pair;
  assign beat_read_slot = flight_slot;

  // Slots without a quad, and the whole beat of an unused half, leave as zero
  logic [GROUP_BITS-1:0] flight_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      flight_data[lane*QUAD_BITS +: QUAD_BITS] = qb_rd_data[lane*QUAD_BITS +: QUAD_BITS]
                                               & {QUAD_BITS{flight_tag.qvalid[lane]}};
    end
  end

  // East output register and skid queue
  logic [GROUP_BITS-1:0] skid_data [SKID_DEPTH];
  beat_tag_t             skid_tag [SKID_DEPTH];
  logic                  skid_write_ptr;
  logic                  skid_read_ptr;
  logic                  skid_empty;
  logic                  output_load;
  logic                  skid_push;
  logic                  skid_pop;
  beat_tag_t             output_tag;

  assign skid_empty = (skid_count == 2'd0);
  assign output_load = !warp_valid || warp_ready;
  assign skid_push = flight_valid && (!skid_empty || !output_load);
  assign skid_pop = !skid_empty && output_load;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (skid_push && skid_write_ptr == entry[0]) begin
        skid_data[entry] <= flight_data;
        skid_tag[entry] <= flight_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= !skid_write_ptr;
      end

      if (skid_pop) begin
        skid_read_ptr <= !skid_read_ptr;
      end

      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  logic output_fill;

  assign output_fill = output_load && (!skid_empty || flight_valid);

  always_ff @(posedge clk) begin
    if (output_fill) begin
      warp_data <= skid_empty ? flight_data : skid_data[skid_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_valid <= 1'b0;
      output_tag <= '0;
    end else begin
      if (output_load) begin
        warp_valid <= !skid_empty || flight_valid;
      end

      if (output_fill) begin
        output_tag <= skid_empty ? flight_tag : skid_tag[skid_read_ptr];
      end
    end
  end

  assign warp_id = output_tag.id;
  assign warp_last = output_tag.last;
  assign warp_qvalid = output_tag.qvalid;
  assign warp_wait = output_tag.wait_flags;

  // Event for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_warp_sent <= 1'b0;
    end else begin
      ev_warp_sent <= warp_valid && warp_ready && warp_last;
    end
  end

endmodule
