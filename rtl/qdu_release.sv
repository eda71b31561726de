// Release unit. Completions pass a register and a credited FIFO, read their
// warp's entry from the in-flight warp table and are granted at once when the
// wait bit is clear or the warp is the oldest in flight, else parked as DONE until
// the ring tail reaches them. A grant frees the ID for the tail, queues the grant
// for the east port and hands the table entry to the scoreboard as a decrement
// job. The packer opens an ID again only after the shader array has taken its grant.
module qdu_release
  import qdu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Completion link
  input  logic                cmpl_valid,
  input  logic [ID_BITS-1:0]  cmpl_id,
  output logic                cmpl_credit,

  // Grant port
  output logic                grant_valid,
  output logic [ID_BITS-1:0]  grant_id,
  input  logic                grant_ready,

  // Warp ID ring
  input  logic [ID_BITS:0]    ring_head,
  input  logic                open_valid,
  output logic [ID_BITS:0]    ring_tail,
  output logic                alloc_held,

  // Table write from the dispatch stage
  input  logic                tw_valid,
  output logic                tw_ready,
  input  logic [ID_BITS-1:0]  tw_id,
  // Bits above the wait bit are zero in the table format and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        tw_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Decrement jobs to the scoreboard
  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [127:0]        dec_entry,

  output logic                ev_grant,
  output logic                ev_stray
);

  localparam int IDS = 1 << ID_BITS;
  localparam int ENTRY_USED = 121;
  localparam int CMPL_DEPTH = 4;
  localparam int GRANT_SKID_DEPTH = 4;
  localparam int DEC_DEPTH = 4;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] SENT = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [IDS-1:0][1:0] id_state;

  // Completion register
  logic               cmpl_held_valid;
  logic [ID_BITS-1:0] cmpl_held_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_held_valid <= 1'b0;
    end else begin
      cmpl_held_valid <= cmpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmpl_held_id <= cmpl_id;
  end

  // Completion FIFO
  // An empty FIFO is bypassed, so the register feeds the table read directly.
  // The partner's four credits bound the register and the FIFO together to
  // four completions, so the FIFO never overflows.
  logic [ID_BITS-1:0] cmpl_fifo [CMPL_DEPTH];
  logic [1:0]         cmpl_write_ptr;
  logic [1:0]         cmpl_read_ptr;
  logic [2:0]         cmpl_count;
  logic               cmpl_fifo_empty;
  logic               cmpl_take;
  logic               cmpl_push;
  logic               cmpl_pop;
  logic               candidate_valid;
  logic [ID_BITS-1:0] candidate_id;

  assign cmpl_fifo_empty = (cmpl_count == 3'd0);
  assign candidate_valid = !cmpl_fifo_empty || cmpl_held_valid;
  assign candidate_id = cmpl_fifo_empty ? cmpl_held_id : cmpl_fifo[cmpl_read_ptr];
  assign cmpl_push = cmpl_held_valid && !(cmpl_fifo_empty && cmpl_take);
  assign cmpl_pop = cmpl_take && !cmpl_fifo_empty;

  always_ff @(posedge clk) begin
    if (cmpl_push) begin
      cmpl_fifo[cmpl_write_ptr] <= cmpl_held_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_write_ptr <= '0;
      cmpl_read_ptr <= '0;
      cmpl_count <= '0;
      cmpl_credit <= 1'b0;
    end else begin
      if (cmpl_push) begin
        cmpl_write_ptr <= cmpl_write_ptr + 2'd1;
      end

      if (cmpl_pop) begin
        cmpl_read_ptr <= cmpl_read_ptr + 2'd1;
      end

      cmpl_count <= cmpl_count + {2'b00, cmpl_push} - {2'b00, cmpl_pop};
      cmpl_credit <= cmpl_take;
    end
  end

  // Table read selection
  logic               lookup_valid;
  logic               lookup_from_cmpl;
  logic [ID_BITS-1:0] lookup_id;
  logic               lookup_forward;
  logic               lookup_was_sent;
  logic [2:0]         grant_count;
  logic [2:0]         dec_count;
  logic               decided_valid;
  logic [2:0]         grant_pending;
  logic [2:0]         dec_pending;
  logic               pipe_room;
  logic [1:0]         tail_state;
  logic               tail_read;
  logic               read_now;
  logic [ID_BITS-1:0] read_id;

  // Room is judged from registered counts only, assuming every lookup in
  // flight ends in a grant, so a decision never finds a full queue.
  assign grant_pending = grant_count + {2'b00, lookup_valid} + {2'b00, decided_valid};
  assign dec_pending = dec_count + {2'b00, lookup_valid};
  assign pipe_room = (grant_pending < 3'(GRANT_SKID_DEPTH + 1)) && (dec_pending < 3'(DEC_DEPTH));

  assign tail_state = id_state[ring_tail[ID_BITS-1:0]];
  assign tail_read = pipe_room && (tail_state == DONE) && !(lookup_valid && !lookup_from_cmpl);
  assign cmpl_take = pipe_room && !tail_read && candidate_valid;
  assign read_now = tail_read || cmpl_take;
  assign read_id = tail_read ? ring_tail[ID_BITS-1:0] : candidate_id;

  // Warp table with one pending write
  logic                  pending_valid;
  logic [ID_BITS-1:0]    pending_id;
  logic [ENTRY_USED-1:0] pending_entry;
  logic                  table_write;
  logic                  tw_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]          table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_write = pending_valid && !read_now;
  assign tw_ready = !pending_valid || !read_now;
  assign tw_take = tw_valid && tw_ready;

  qdu_warp_table_ram u_table (
    .clk   (clk),
    .ce    (read_now || table_write),
    .we    (!read_now),
    .addr  (read_now ? read_id : pending_id),
    .wdata ({{(128-ENTRY_USED){1'b0}}, pending_entry}),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (tw_take) begin
      pending_valid <= 1'b1;
    end else if (table_write) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tw_take) begin
      pending_id <= tw_id;
      pending_entry <= tw_entry[ENTRY_USED-1:0];
    end
  end

  // Lookup stage
  // The entry is taken from the pending write when that write holds the ID,
  // including a write accepted at the read edge itself, because the macro then
  // returns the older contents.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      lookup_from_cmpl <= !tail_read;
      lookup_id <= read_id;
      lookup_forward <= pending_valid ? (pending_id == read_id) : (tw_valid && tw_id == read_id);
      lookup_was_sent <= (id_state[candidate_id] == SENT);
    end
  end

  logic [ENTRY_USED-1:0] lookup_entry;
  logic                  lookup_stray;
  logic                  lookup_grant;
  logic                  lookup_is_tail;

  assign lookup_entry = lookup_forward ? pending_entry : table_rdata[ENTRY_USED-1:0];
  // A completion is stray unless its ID was SENT in the read cycle as well. A table
  // write taken at the read edge makes the ID SENT in the lookup cycle, and the
  // completion of a warp that has not left must not be granted by it.
  assign lookup_stray = lookup_from_cmpl && (!lookup_was_sent || id_state[lookup_id] != SENT);
  assign lookup_is_tail = (lookup_id == ring_tail[ID_BITS-1:0]);
  assign lookup_grant = lookup_valid && !lookup_stray
                      && (!lookup_from_cmpl || !lookup_entry[120] || lookup_is_tail);

  // Decision stage
  logic [ID_BITS-1:0] decided_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
      ev_stray <= 1'b0;
    end else begin
      decided_valid <= lookup_grant;
      ev_stray <= lookup_valid && lookup_stray;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      decided_id <= lookup_id;
    end
  end

  // Per-ID state
  // Opens, table writes and decisions never name one ID in one cycle: an ID
  // opens only when FREE, is written only when OPEN and is decided only when
  // SENT or DONE.
  logic lookup_settles;

  assign lookup_settles = lookup_valid && !lookup_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_state <= '0;
    end else begin
      for (int id = 0; id < IDS; id++) begin
        if (open_valid && ring_head[ID_BITS-1:0] == id[ID_BITS-1:0]) begin
          id_state[id] <= OPEN;
        end

        if (tw_take && tw_id == id[ID_BITS-1:0]) begin
          id_state[id] <= SENT;
        end

        if (lookup_settles && lookup_id == id[ID_BITS-1:0]) begin
          id_state[id] <= lookup_grant ? FREE : DONE;
        end
      end
    end
  end

  // Ring tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tail <= '0;
    end else if (tail_state == FREE && ring_tail != ring_head) begin
      ring_tail <= ring_tail + 1'b1;
    end
  end

  // Decrement job queue
  logic [ENTRY_USED-1:0] dec_queue [DEC_DEPTH];
  logic [1:0]            dec_write_ptr;
  logic [1:0]            dec_read_ptr;
  logic                  dec_pop;

  assign dec_valid = (dec_count != 3'd0);
  assign dec_entry = {{(128-ENTRY_USED){1'b0}}, dec_queue[dec_read_ptr]};
  assign dec_pop = dec_valid && dec_ready;

  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      dec_queue[dec_write_ptr] <= lookup_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_write_ptr <= '0;
      dec_read_ptr <= '0;
      dec_count <= '0;
    end else begin
      if (lookup_grant) begin
        dec_write_ptr <= dec_write_ptr + 2'd1;
      end

      if (dec_pop) begin
        dec_read_ptr <= dec_read_ptr + 2'd1;
      end

      dec_count <= dec_count + {2'b00, lookup_grant} - {2'b00, dec_pop};
    end
  end

  // Grant output register and skid queue
  logic [ID_BITS-1:0] grant_skid [GRANT_SKID_DEPTH];
  logic [1:0]         grant_write_ptr;
  logic [1:0]         grant_read_ptr;
  logic [2:0]         grant_skid_count;
  logic               grant_skid_empty;
  logic               grant_load;
  logic               grant_push;
  logic               grant_pop;

  assign grant_count = {2'b00, grant_valid} + grant_skid_count;
  assign grant_skid_empty = (grant_skid_count == 3'd0);
  assign grant_load = !grant_valid || grant_ready;
  assign grant_push = decided_valid && (!grant_skid_empty || !grant_load);
  assign grant_pop = !grant_skid_empty && grant_load;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < GRANT_SKID_DEPTH; entry++) begin
      if (grant_push && grant_write_ptr == 2'(entry)) begin
        grant_skid[entry] <= decided_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_write_ptr <= '0;
      grant_read_ptr <= '0;
      grant_skid_count <= '0;
    end else begin
      if (grant_push) begin
        grant_write_ptr <= grant_write_ptr + 2'd1;
      end

      if (grant_pop) begin
        grant_read_ptr <= grant_read_ptr + 2'd1;
      end

      grant_skid_count <= grant_skid_count + {2'b00, grant_push} - {2'b00, grant_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_id <= '0;
    end else begin
      if (grant_load) begin
        grant_valid <= !grant_skid_empty || decided_valid;
      end

      if (grant_load && (!grant_skid_empty || decided_valid)) begin
        grant_id <= grant_skid_empty ? decided_id : grant_skid[grant_read_ptr];
      end
    end
  end

  // Allocation against queued grants
  // A decided ID is FREE, so the tail moves past it, but its grant may still
  // wait here for grant_ready. The packer must not open that ID again until the
  // shader array has taken the grant, or the array would hold two warps with one ID.
  // The compare is registered to keep it off the packer's placement loop. Both IDs
  // that the packer may try next are compared, and open_valid, which is the
  // registered opening, picks one. A grant taken at an edge still blocks its ID
  // for one cycle. An ID decided at an edge is not in the compare for the next
  // cycle, but it was not FREE before, so the tail cannot have passed it and the
  // ring counts as full for that ID.
  logic [ID_BITS-1:0]          next_alloc_id;
  logic [ID_BITS-1:0]          next_alloc_id_plus;
  logic [GRANT_SKID_DEPTH-1:0] skid_live;
  logic                        queued_match;
  logic                        queued_match_plus;
  logic                        held_same;
  logic                        held_plus;

  assign next_alloc_id = ring_head[ID_BITS-1:0] + ID_BITS'(open_valid);
  assign next_alloc_id_plus = next_alloc_id + 1'b1;

  always_comb begin
    queued_match = (decided_valid && decided_id == next_alloc_id)
                 || (grant_valid && grant_id == next_alloc_id);
    queued_match_plus = (decided_valid && decided_id == next_alloc_id_plus)
                      || (grant_valid && grant_id == next_alloc_id_plus);
    for (int entry = 0; entry < GRANT_SKID_DEPTH; entry++) begin
      skid_live[entry] = (2'(entry - int'(grant_read_ptr)) < grant_skid_count[1:0])
                       || (grant_skid_count == 3'(GRANT_SKID_DEPTH));
      if (skid_live[entry] && grant_skid[entry] == next_alloc_id) begin
        queued_match = 1'b1;
      end
      if (skid_live[entry] && grant_skid[entry] == next_alloc_id_plus) begin
        queued_match_plus = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_same <= 1'b0;
      held_plus <= 1'b0;
    end else begin
      held_same <= queued_match;
      held_plus <= queued_match_plus;
    end
  end

  assign alloc_held = open_valid ? held_plus : held_same;

  // Event for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_grant <= 1'b0;
    end else begin
      ev_grant <= grant_valid && grant_ready;
    end
  end

endmodule
