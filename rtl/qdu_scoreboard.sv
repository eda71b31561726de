// Overlap scoreboard. Eight or sixteen register-file banks hold, per pixel of the 64 x 64 window, the
// newest in-flight tag and an in-flight count. Each bank runs one read-modify-write per edge, either an
// input lane (read r, flags r+1, placement r+2, write r+3) or a release decrement (read r, write r+3),
// and a read adds every update of its bank that is still pending as a delta to the macro word.
// After reset all rows are cleared, in 128 cycles at either count, before the fill path is ready.
module qdu_scoreboard
  import qdu_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Issue from the input stage
  input  logic [LANES-1:0]          claim_lanes,
  input  logic [LANES-1:0]          issue_lanes,
  input  lane_meta_t [LANES-1:0]    issue_meta,
  input  logic [GROUP_SEQ_BITS-1:0] issue_seq,
  input  logic                      issue_last,
  output logic                      issue_hold,
  output logic                      clear_done,

  // Lanes in S1 and S2 for the packer
  output logic [LANES-1:0]          s1_lanes,
  output lane_meta_t [LANES-1:0]    s1_meta,
  output logic [LANES-1:0]          s2_lanes,
  output lane_meta_t [LANES-1:0]    s2_meta,
  output logic [LANES-1:0]          s2_wait,
  output logic [LANES-1:0]          s2_block,
  output logic [GROUP_SEQ_BITS-1:0] s2_seq,
  output logic                      s2_last,

  // Placement from the packer
  input  logic [LANES-1:0]          place_lanes,
  input  logic                      replay_valid,

  // Decrement jobs from the release unit
  input  logic                      dec_valid,
  output logic                      dec_ready,
  input  logic [127:0]              dec_entry
);

  localparam int GROUPS = 4;
  localparam int GROUP_BANKS = BANKS / GROUPS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS = IDX_BITS - BANK_BITS;
  localparam int JOB_QUADS = 8;
  localparam int PIXELS = 4;

  // Post-reset clear
  // The clear always runs 128 cycles, so sixteen banks of 64 rows write every row twice. quad_ready
  // then rises at the same edge after a core reset in every part, which keeps qdu_s a drop-in for qdu.
  localparam int CLEAR_BITS = 7;

  logic                  clearing;
  logic [CLEAR_BITS-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = ~clearing;

  // Bank pipeline state
  logic                      p1_valid   [BANKS];
  logic                      p1_release [BANKS];
  logic [ROW_BITS-1:0]       p1_row     [BANKS];
  logic [3:0]                p1_cov     [BANKS];
  logic [TAG_BITS-1:0]       p1_tag     [BANKS];
  logic [2:0]                p1_hit     [BANKS];
  // Only the lane select of eight banks reads the lane in S1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                p1_lane    [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  logic                      p2_valid   [BANKS];
  logic                      p2_release [BANKS];
  logic [ROW_BITS-1:0]       p2_row     [BANKS];
  logic [3:0]                p2_cov     [BANKS];
  logic [TAG_BITS-1:0]       p2_tag     [BANKS];
  logic [1:0]                p2_lane    [BANKS];

  logic                      p3_valid   [BANKS];
  logic                      p3_release [BANKS];
  logic [ROW_BITS-1:0]       p3_row     [BANKS];
  logic [3:0]                p3_cov     [BANKS];
  logic [TAG_BITS-1:0]       p3_tag     [BANKS];
  logic [ENTRY_BITS-1:0]     p3_value   [BANKS];

  logic                      p4_release [BANKS];
  logic [3:0]                p4_cov     [BANKS];
  logic [TAG_BITS-1:0]       p4_tag     [BANKS];

  // Input lanes to banks
  // Each bank takes the data of the first lane that claims it. A lane claims its bank whenever the
  // issue could read it this cycle, so the data routing and the decrement selection never wait for
  // the bank-conflict logic of the issue, which only decides the read enables.
  logic [LANES-1:0]     in_first [BANKS];
  logic                 in_claim [BANKS];
  logic                 in_read  [BANKS];
  logic [ROW_BITS-1:0]  in_row   [BANKS];
  logic [3:0]           in_cov   [BANKS];
  logic [TAG_BITS-1:0]  in_tag   [BANKS];
  logic [1:0]           in_lane  [BANKS];
  logic [2:0]           in_hit   [BANKS];
  logic [BANK_BITS-1:0] lane_bank [LANES];
  logic [ROW_BITS-1:0]  lane_row  [LANES];
  logic [2:0]           lane_hit  [LANES];

  // Row compares against the updates that will be pending at the read edge
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] = BANK_BITS'(idx_bank(BANKS, issue_meta[l].idx));
      lane_row[l] = ROW_BITS'(idx_row(BANKS, issue_meta[l].idx));
      lane_hit[l][0] = (lane_row[l] == p1_row[lane_bank[l]]);
      lane_hit[l][1] = (lane_row[l] == p2_row[lane_bank[l]]);
      lane_hit[l][2] = (lane_row[l] == p3_row[lane_bank[l]]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      in_first[b] = '0;
      in_claim[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (claim_lanes[l] && lane_bank[l] == BANK_BITS'(b) && !in_claim[b]) begin
          in_first[b][l] = 1'b1;
          in_claim[b] = 1'b1;
        end
      end
      in_row[b] = '0;
      in_cov[b] = '0;
      in_tag[b] = '0;
      in_lane[b] = '0;
      in_hit[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        in_row[b] = in_row[b] | ({ROW_BITS{in_first[b][l]}} & lane_row[l]);
        in_cov[b] = in_cov[b] | ({4{in_first[b][l]}} & issue_meta[l].cov);
        in_tag[b] = in_tag[b] | ({TAG_BITS{in_first[b][l]}} & issue_meta[l].tag);
        in_lane[b] = in_lane[b] | ({2{in_first[b][l]}} & 2'(l));
        in_hit[b] = in_hit[b] | ({3{in_first[b][l]}} & lane_hit[l]);
      end
      in_read[b] = |(in_first[b] & issue_lanes) & (|in_cov[b]);
    end
  end

  // Decrement jobs, two entries
  // The bank of each quad, and which earlier quads of the job share it, are decoded as the job
  // arrives. A pop only moves the read pointer. dec_done marks the started quads of the head job.
  logic [127:0]         job_entry [2];
  logic [BANKS-1:0]     job_bank  [2][JOB_QUADS];
  logic [JOB_QUADS-1:0] job_same  [2][JOB_QUADS];
  logic [1:0]           job_valid;
  logic                 job_write_ptr;
  logic                 job_read_ptr;
  logic [BANKS-1:0]     entry_bank [JOB_QUADS];
  logic [JOB_QUADS-1:0] entry_same [JOB_QUADS];
  logic                 head_valid;
  logic [127:0]         head_entry;
  logic [JOB_QUADS-1:0] dec_done;
  logic [JOB_QUADS-1:0] dec_issued;
  logic [JOB_QUADS-1:0] carried_done;
  logic                 dec_push;
  logic                 dec_pop;

  assign dec_ready = ~job_valid[job_write_ptr];
  assign dec_push = dec_valid & dec_ready;

  always_comb begin
    for (int q = 0; q < JOB_QUADS; q++) begin
      for (int b = 0; b < BANKS; b++) begin
        entry_bank[q][b] = (idx_bank(BANKS, dec_entry[15*q +: IDX_BITS]) == 4'(b));
      end
      for (int k = 0; k < JOB_QUADS; k++) begin
        entry_same[q][k] = (k < q)
                         && (idx_bank(BANKS, dec_entry[15*k +: IDX_BITS])
                             == idx_bank(BANKS, dec_entry[15*q +: IDX_BITS]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_push) begin
      job_entry[job_write_ptr] <= dec_entry;
      job_bank[job_write_ptr] <= entry_bank;
      job_same[job_write_ptr] <= entry_same;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      job_write_ptr <= 1'b0;
      job_read_ptr <= 1'b0;
      dec_done <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (dec_push && job_write_ptr == k[0]) begin
          job_valid[k] <= 1'b1;
        end else if (dec_pop && job_read_ptr == k[0]) begin
          job_valid[k] <= 1'b0;
        end
      end
      if (dec_push) begin
        job_write_ptr <= ~job_write_ptr;
      end
      if (dec_pop) begin
        job_read_ptr <= ~job_read_ptr;
      end
      dec_done <= dec_pop ? carried_done : dec_done | dec_issued;
    end
  end

  assign head_valid = job_valid[job_read_ptr];
  assign head_entry = job_entry[job_read_ptr];

  // Decrement selection
  // A quad may go when its bank is not claimed by the input and the input did not read its entry at
  // the previous edge, since that update may still be dropped. Each bank takes the first such quad.
  logic [3:0]           job_cov   [JOB_QUADS];
  logic [JOB_QUADS-1:0] job_epoch;
  logic [JOB_QUADS-1:0] job_pending;
  logic                 dec_issue [BANKS];
  logic [ROW_BITS-1:0]  dec_row   [BANKS];
  logic [3:0]           dec_cov   [BANKS];
  logic [2:0]           dec_hit   [BANKS];
  logic                 dec_waiting;
  logic                 dec_started;
  // Only the sixteen-bank clock gates read the waiting decrements by bank group
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0]    dec_group_waiting;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int q = 0; q < JOB_QUADS; q++) begin
      job_cov[q] = head_entry[15*q + IDX_BITS +: 4];
      job_epoch[q] = head_entry[15*q + 14];
    end
  end

  // Both jobs at once
  // With sixteen banks one job at a time cannot keep up with scattered input, because a job leaves
  // only when its last quad has found a free bank. So both entries start quads, the head job with
  // the first pick of every bank, and the quads that the next job started are carried over as the
  // head pops. Decrements commute, so their order across jobs does not matter. Each entry is worked
  // from its own registers, and the read pointer only picks the head at the end.
  if (BANKS == 16) begin : gen_two_jobs
    logic [JOB_QUADS-1:0]   next_done;
    logic [JOB_QUADS-1:0]   next_issued;
    logic [JOB_QUADS-1:0]   queue_done    [2];
    logic [ROW_BITS-1:0]    queue_row     [2][JOB_QUADS];
    logic [3:0]             queue_cov     [2][JOB_QUADS];
    logic [2:0]             queue_hit     [2][JOB_QUADS];
    logic [JOB_QUADS-1:0]   queue_pending [2];
    logic [JOB_QUADS-1:0]   queue_ready   [2];
    logic [JOB_QUADS-1:0]   queue_first   [2];
    logic [BANKS-1:0]       queue_wanted  [2];
    logic [JOB_QUADS-1:0]   queue_issued  [2];
    logic [2*JOB_QUADS-1:0] dec_pick      [BANKS];

    assign queue_done[0] = job_read_ptr ? next_done : dec_done;
    assign queue_done[1] = job_read_ptr ? dec_done : next_done;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        for (int q = 0; q < JOB_QUADS; q++) begin
          logic [IDX_BITS-1:0] idx;
          logic                claimed;
          logic                read_before;
          logic [ROW_BITS-1:0] row1;
          logic [ROW_BITS-1:0] row2;
          logic [ROW_BITS-1:0] row3;

          idx = job_entry[k][15*q +: IDX_BITS];
          queue_cov[k][q] = job_entry[k][15*q + IDX_BITS +: 4];
          queue_row[k][q] = ROW_BITS'(idx_row(BANKS, idx));
          queue_pending[k][q] = job_valid[k] & (|queue_cov[k][q]) & ~queue_done[k][q];
          claimed = 1'b0;
          read_before = 1'b0;
          row1 = '0;
          row2 = '0;
          row3 = '0;
          for (int l = 0; l < LANES; l++) begin
            claimed = claimed | (claim_lanes[l] & (lane_bank[l] == BANK_BITS'(idx_bank(BANKS, idx))));
          end
          for (int b = 0; b < BANKS; b++) begin
            read_before = read_before | (job_bank[k][q][b] & p1_valid[b] & ~p1_release[b]);
            row1 = row1 | ({ROW_BITS{job_bank[k][q][b]}} & p1_row[b]);
            row2 = row2 | ({ROW_BITS{job_bank[k][q][b]}} & p2_row[b]);
            row3 = row3 | ({ROW_BITS{job_bank[k][q][b]}} & p3_row[b]);
          end
          queue_hit[k][q][0] = (queue_row[k][q] == row1);
          queue_hit[k][q][1] = (queue_row[k][q] == row2);
          queue_hit[k][q][2] = (queue_row[k][q] == row3);
          queue_ready[k][q] = queue_pending[k][q] & ~claimed & ~(read_before & queue_hit[k][q][0])
                            & ~clearing;
        end
      end
    end

    // The head job has the first pick of every bank
    always_comb begin
      for (int k = 0; k < 2; k++) begin
        queue_wanted[k] = '0;
        for (int q = 0; q < JOB_QUADS; q++) begin
          queue_first[k][q] = queue_ready[k][q] & ~|(queue_ready[k] & job_same[k][q]);
          queue_wanted[k] = queue_wanted[k] | ({BANKS{queue_ready[k][q]}} & job_bank[k][q]);
        end
      end
      for (int k = 0; k < 2; k++) begin
        for (int q = 0; q < JOB_QUADS; q++) begin
          queue_issued[k][q] = queue_first[k][q]
                             & ~((job_read_ptr != k[0]) & |(job_bank[k][q] & queue_wanted[1-k]));
        end
      end
    end

    assign job_pending = job_read_ptr ? queue_pending[1] : queue_pending[0];
    assign dec_issued = job_read_ptr ? queue_issued[1] : queue_issued[0];
    assign next_issued = job_read_ptr ? queue_issued[0] : queue_issued[1];

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 2; k++) begin
          for (int q = 0; q < JOB_QUADS; q++) begin
            dec_pick[b][JOB_QUADS*k + q] = queue_issued[k][q] & job_bank[k][q][b];
          end
        end
        dec_issue[b] = |dec_pick[b];
        dec_row[b] = '0;
        dec_cov[b] = '0;
        dec_hit[b] = '0;
        for (int k = 0; k < 2; k++) begin
          for (int q = 0; q < JOB_QUADS; q++) begin
            dec_row[b] = dec_row[b] | ({ROW_BITS{dec_pick[b][JOB_QUADS*k + q]}} & queue_row[k][q]);
            dec_cov[b] = dec_cov[b] | ({4{dec_pick[b][JOB_QUADS*k + q]}} & queue_cov[k][q]);
            dec_hit[b] = dec_hit[b] | ({3{dec_pick[b][JOB_QUADS*k + q]}} & queue_hit[k][q]);
          end
        end
      end
    end

    // The next job's started quads become the head's when the head pops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_done <= '0;
      end else if (dec_pop) begin
        next_done <= '0;
      end else begin
        next_done <= next_done | next_issued;
      end
    end

    assign carried_done = next_done | next_issued;
    assign dec_waiting = |{queue_pending[0], queue_pending[1]};

    // Bank groups with a waiting decrement, for their clock gates
    always_comb begin
      dec_group_waiting = '0;
      for (int k = 0; k < 2; k++) begin
        for (int q = 0; q < JOB_QUADS; q++) begin
          for (int g = 0; g < GROUPS; g++) begin
            dec_group_waiting[g] = dec_group_waiting[g]
                                 | (queue_pending[k][q] & |job_bank[k][q][GROUP_BANKS*g +: GROUP_BANKS]);
          end
        end
      end
    end
    assign dec_started = |{queue_issued[0], queue_issued[1]};
  end else begin : gen_head_job
    logic [BANKS-1:0]     head_bank [JOB_QUADS];
    logic [JOB_QUADS-1:0] head_same [JOB_QUADS];
    logic [IDX_BITS-1:0]  job_idx   [JOB_QUADS];
    logic [ROW_BITS-1:0]  job_row   [JOB_QUADS];
    logic [JOB_QUADS-1:0] job_ready;
    logic [2:0]           job_hit   [JOB_QUADS];
    logic [JOB_QUADS-1:0] dec_pick  [BANKS];

    assign head_bank = job_bank[job_read_ptr];
    assign head_same = job_same[job_read_ptr];

    always_comb begin
      for (int q = 0; q < JOB_QUADS; q++) begin
        logic                claimed;
        logic                read_before;
        logic [ROW_BITS-1:0] row1;
        logic [ROW_BITS-1:0] row2;
        logic [ROW_BITS-1:0] row3;

        job_idx[q] = head_entry[15*q +: IDX_BITS];
        job_row[q] = ROW_BITS'(idx_row(BANKS, job_idx[q]));
        job_pending[q] = head_valid & (|job_cov[q]) & ~dec_done[q];
        claimed = 1'b0;
        read_before = 1'b0;
        row1 = '0;
        row2 = '0;
        row3 = '0;
        for (int l = 0; l < LANES; l++) begin
          claimed = claimed | (claim_lanes[l] & (lane_bank[l] == BANK_BITS'(idx_bank(BANKS, job_idx[q]))));
        end
        for (int b = 0; b < BANKS; b++) begin
          read_before = read_before | (head_bank[q][b] & p1_valid[b] & ~p1_release[b]);
          row1 = row1 | ({ROW_BITS{head_bank[q][b]}} & p1_row[b]);
          row2 = row2 | ({ROW_BITS{head_bank[q][b]}} & p2_row[b]);
          row3 = row3 | ({ROW_BITS{head_bank[q][b]}} & p3_row[b]);
        end
        job_hit[q][0] = (job_row[q] == row1);
        job_hit[q][1] = (job_row[q] == row2);
        job_hit[q][2] = (job_row[q] == row3);
        job_ready[q] = job_pending[q] & ~claimed & ~(read_before & job_hit[q][0]) & ~clearing;
      end
    end

    always_comb begin
      for (int q = 0; q < JOB_QUADS; q++) begin
        dec_issued[q] = job_ready[q] & ~|(job_ready & head_same[q]);
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int q = 0; q < JOB_QUADS; q++) begin
          dec_pick[b][q] = dec_issued[q] & head_bank[q][b];
        end
        dec_issue[b] = |dec_pick[b];
        dec_row[b] = '0;
        dec_cov[b] = '0;
        dec_hit[b] = '0;
        for (int q = 0; q < JOB_QUADS; q++) begin
          dec_row[b] = dec_row[b] | ({ROW_BITS{dec_pick[b][q]}} & job_row[q]);
          dec_cov[b] = dec_cov[b] | ({4{dec_pick[b][q]}} & job_cov[q]);
          dec_hit[b] = dec_hit[b] | ({3{dec_pick[b][q]}} & job_hit[q]);
        end
      end
    end

    assign carried_done = '0;
    assign dec_waiting = |job_pending;
    assign dec_started = |dec_issued;
    assign dec_group_waiting = '0;
  end

  assign dec_pop = head_valid & ~|(job_pending & ~dec_issued);

  // Input yields to starved decrements
  // A decrement that found no free bank for two cycles stops the issue, which frees the banks and,
  // one edge later, the entries.
  logic [1:0] dec_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_blocked <= '0;
    end else if (dec_waiting && !dec_started) begin
      dec_blocked <= dec_blocked + {1'b0, ~&dec_blocked};
    end else begin
      dec_blocked <= '0;
    end
  end

  assign issue_hold = dec_blocked[1];

  // Bank reads
  logic                  bank_ren   [BANKS];
  logic [ROW_BITS-1:0]   bank_raddr [BANKS];
  logic [ENTRY_BITS-1:0] bank_rdata [BANKS];
  logic                  bank_wen   [BANKS];
  logic [ROW_BITS-1:0]   bank_waddr [BANKS];
  logic [ENTRY_BITS-1:0] bank_wdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ren[b] = in_read[b] | dec_issue[b];
      bank_raddr[b] = in_claim[b] ? in_row[b] : dec_row[b];
      bank_wen[b] = clearing | p3_valid[b];
      bank_waddr[b] = clearing ? clear_row[ROW_BITS-1:0] : p3_row[b];
      bank_wdata[b] = clearing ? '0 : p3_value[b];
    end
  end

  // Forwarding matches
  // The updates now in S1 and S3 are pending in S2 and S4 at the read, and whether they are still
  // valid then is already known, so their matches are registered with that validity. The update now in
  // S2 is placed at the read edge, so its match is qualified in the read cycle.
  logic [2:0] next_hit [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_hit[b] = in_claim[b] ? in_hit[b] : dec_hit[b];
      next_hit[b][0] = next_hit[b][0] & p1_valid[b] & (p1_release[b] | ~replay_valid);
      next_hit[b][2] = next_hit[b][2] & p3_valid[b];
    end
  end

  // Forwarded entry, wait flag, limit and new value
  logic                  bank_wait  [BANKS];
  logic                  bank_full  [BANKS];
  logic [ENTRY_BITS-1:0] bank_value [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic                fwd2;
      logic                fwd3;
      logic                fwd4;
      logic [1:0]          ups;
      logic [1:0]          downs;
      logic [3:0]          delta;
      logic [3:0]          step;
      logic [3:0]          macro_count;
      logic [3:0]          count;
      logic [3:0]          count_new;
      logic [TAG_BITS-1:0] tag;
      logic [TAG_BITS-1:0] tag_new;
      logic                new2;
      logic                new3;
      logic                new4;

      fwd2 = p1_hit[b][0];
      fwd3 = p1_hit[b][1] & p3_valid[b];
      fwd4 = p1_hit[b][2];
      bank_wait[b] = 1'b0;
      bank_full[b] = 1'b0;
      bank_value[b] = '0;

      for (int p = 0; p < PIXELS; p++) begin
        // Pending updates as deltas
        ups = {1'b0, fwd2 & p2_cov[b][p] & ~p2_release[b]}
            + {1'b0, fwd3 & p3_cov[b][p] & ~p3_release[b]}
            + {1'b0, fwd4 & p4_cov[b][p] & ~p4_release[b]};
        downs = {1'b0, fwd2 & p2_cov[b][p] & p2_release[b]}
              + {1'b0, fwd3 & p3_cov[b][p] & p3_release[b]}
              + {1'b0, fwd4 & p4_cov[b][p] & p4_release[b]};
        delta = {2'b00, ups} - {2'b00, downs};
        step = ~p1_cov[b][p] ? 4'd0 : p1_release[b] ? 4'hf : 4'd1;

        macro_count = bank_rdata[b][16*p + TAG_BITS +: 4];
        count = macro_count + delta;
        count_new = macro_count + (delta + step);

        // Newest pending tag first, the macro word last
        new2 = fwd2 & p2_cov[b][p] & ~p2_release[b];
        new3 = fwd3 & p3_cov[b][p] & ~p3_release[b];
        new4 = fwd4 & p4_cov[b][p] & ~p4_release[b];
        if (new2) begin
          tag = p2_tag[b];
        end else if (new3) begin
          tag = p3_tag[b];
        end else if (new4) begin
          tag = p4_tag[b];
        end else begin
          tag = bank_rdata[b][16*p +: TAG_BITS];
        end
        tag_new = (p1_cov[b][p] && !p1_release[b]) ? p1_tag[b] : tag;

        if (p1_cov[b][p]) begin
          if (count >= 4'd2 || (count == 4'd1 && tag != p1_tag[b])) begin
            bank_wait[b] = 1'b1;
          end
          if (count == 4'hf) begin
            bank_full[b] = 1'b1;
          end
        end
        bank_value[b][16*p +: 16] = {count_new, tag_new};
      end
    end
  end

  // Bank group clock gates
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  // With sixteen banks the read enables come too late for a gate that sits ahead of its subtree,
  // since each passes the bank-conflict logic and the decrement selection. The gate therefore opens
  // for any claiming lane and any waiting decrement in its group, terms one or two gates from their
  // registers, which include every read of the group.
  if (BANKS == 16) begin : gen_early_enable
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_enable[g] = clearing | dec_group_waiting[g];
        for (int l = 0; l < LANES; l++) begin
          group_enable[g] = group_enable[g] | (claim_lanes[l] & (lane_bank[l][3:2] == 2'(g)));
        end
        for (int k = 0; k < GROUP_BANKS; k++) begin
          group_enable[g] = group_enable[g] | p1_valid[GROUP_BANKS*g+k] | p2_valid[GROUP_BANKS*g+k]
                          | p3_valid[GROUP_BANKS*g+k];
        end
      end
    end
  end else begin : gen_read_enable
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_enable[g] = clearing;
        for (int k = 0; k < GROUP_BANKS; k++) begin
          group_enable[g] = group_enable[g] | bank_ren[GROUP_BANKS*g+k] | p1_valid[GROUP_BANKS*g+k]
                          | p2_valid[GROUP_BANKS*g+k] | p3_valid[GROUP_BANKS*g+k];
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    qdu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // Banks and their pipeline data
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    qdu_scoreboard_bank #(
      .ROWS (2 ** ROW_BITS)
    ) u_bank (
      .clk   (group_clk[b/GROUP_BANKS]),
      .ren   (bank_ren[b]),
      .raddr (bank_raddr[b]),
      .rdata (bank_rdata[b]),
      .wen   (bank_wen[b]),
      .waddr (bank_waddr[b]),
      .wdata (bank_wdata[b])
    );

    // Stage data of this bank, clocked only while the bank group is active
    logic                  release_1;
    logic [ROW_BITS-1:0]   row_1;
    logic [3:0]            cov_1;
    logic [TAG_BITS-1:0]   tag_1;
    logic [1:0]            lane_1;
    logic [2:0]            hit_1;
    logic                  release_2;
    logic [ROW_BITS-1:0]   row_2;
    logic [3:0]            cov_2;
    logic [TAG_BITS-1:0]   tag_2;
    logic [1:0]            lane_2;
    logic [ENTRY_BITS-1:0] value_2;
    logic                  release_3;
    logic [ROW_BITS-1:0]   row_3;
    logic [3:0]            cov_3;
    logic [TAG_BITS-1:0]   tag_3;
    logic [ENTRY_BITS-1:0] value_3;
    logic                  release_4;
    logic [3:0]            cov_4;
    logic [TAG_BITS-1:0]   tag_4;

    always_ff @(posedge group_clk[b/GROUP_BANKS]) begin
      release_1 <= ~in_claim[b];
      row_1 <= bank_raddr[b];
      cov_1 <= in_claim[b] ? in_cov[b] : dec_cov[b];
      tag_1 <= in_tag[b];
      lane_1 <= in_lane[b];
      hit_1 <= next_hit[b];

      release_2 <= release_1;
      row_2 <= row_1;
      cov_2 <= cov_1;
      tag_2 <= tag_1;
      lane_2 <= lane_1;
      value_2 <= bank_value[b];

      release_3 <= release_2;
      row_3 <= row_2;
      cov_3 <= cov_2;
      tag_3 <= tag_2;
      value_3 <= value_2;

      release_4 <= release_3;
      cov_4 <= cov_3;
      tag_4 <= tag_3;
    end

    assign p1_release[b] = release_1;
    assign p1_row[b] = row_1;
    assign p1_cov[b] = cov_1;
    assign p1_tag[b] = tag_1;
    assign p1_lane[b] = lane_1;
    assign p1_hit[b] = hit_1;
    assign p2_release[b] = release_2;
    assign p2_row[b] = row_2;
    assign p2_cov[b] = cov_2;
    assign p2_tag[b] = tag_2;
    assign p2_lane[b] = lane_2;
    assign p3_release[b] = release_3;
    assign p3_row[b] = row_3;
    assign p3_cov[b] = cov_3;
    assign p3_tag[b] = tag_3;
    assign p3_value[b] = value_3;
    assign p4_release[b] = release_4;
    assign p4_cov[b] = cov_4;
    assign p4_tag[b] = tag_4;
  end

  // Pipeline valids
  // Input reads in S1 and S2 are dropped on a replay, S3 keeps only placed lanes, decrements always
  // go through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        p1_valid[b] <= 1'b0;
        p2_valid[b] <= 1'b0;
        p3_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        p1_valid[b] <= bank_ren[b];
        p2_valid[b] <= p1_valid[b] & (p1_release[b] | ~replay_valid);
        p3_valid[b] <= p2_valid[b] & (p2_release[b] | place_lanes[p2_lane[b]]);
      end
    end
  end

  // S1 and S2 lanes
  logic [GROUP_SEQ_BITS-1:0] s1_seq;
  logic                      s1_last;
  logic [LANES-1:0]          s2_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_lanes <= '0;
      s2_lanes <= '0;
    end else begin
      s1_lanes <= issue_lanes;
      s2_lanes <= s1_lanes & ~{LANES{replay_valid}};
    end
  end

  always_ff @(posedge clk) begin
    s1_meta <= issue_meta;
    s1_seq <= issue_seq;
    s1_last <= issue_last;
    s2_meta <= s1_meta;
    s2_seq <= s1_seq;
    s2_last <= s1_last;
  end

  // Wait and limit flags of each lane
  // With eight banks a lane takes the flags of the bank that registered its lane number. Sixteen
  // banks make this select one level deeper on the path from the hit registers to S2, so there each
  // lane registers the one-hot bank that it claimed and read, and the flags pass an AND-OR whose
  // controls are ready at the edge. The forwarding mux stays the last step before the wait logic.
  if (BANKS == 16) begin : gen_claim_select
    logic [BANKS-1:0] lane_claim [LANES];
    logic [LANES-1:0] lane_wait;
    logic [LANES-1:0] lane_full;

    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < BANKS; b++) begin
          lane_claim[l][b] <= in_first[b][l] & in_read[b];
        end
      end
    end

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_wait[l] = 1'b0;
        lane_full[l] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          lane_wait[l] = lane_wait[l] | (lane_claim[l][b] & bank_wait[b]);
          lane_full[l] = lane_full[l] | (lane_claim[l][b] & bank_full[b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      s2_wait <= lane_wait;
      s2_full <= lane_full;
    end
  end else begin : gen_lane_select
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        s2_wait[l] <= 1'b0;
        s2_full[l] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (p1_valid[b] && !p1_release[b] && p1_lane[b] == 2'(l)) begin
            s2_wait[l] <= bank_wait[b];
            s2_full[l] <= bank_full[b];
          end
        end
      end
    end
  end

  // Tag halves
  // The counters hold placed, ungranted quads per tag half. Placements are counted one cycle late and
  // grants one cycle after their job leaves, so a counter may read high for a cycle, never low. The
  // empty flags are registered from the next counter values.
  logic [11:0]      half_count [2];
  logic [LANES-1:0] half_added [2];
  logic [3:0]       half_removed [2];
  logic [11:0]      half_next [2];
  logic [2:0]       added_count [2];
  logic [1:0]       count_zero;
  logic [1:0]       half_empty;
  logic             last_half;
  logic [LANES-1:0] lane_covered;
  logic [LANES-1:0] lane_epoch;
  logic [LANES-1:0] tag_block;

  always_comb begin
    logic       running_half;
    logic [1:0] seen;

    for (int e = 0; e < 2; e++) begin
      half_empty[e] = count_zero[e] & ~|half_added[e];
    end
    running_half = last_half;
    seen = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_covered[l] = s2_lanes[l] & (|s2_meta[l].cov);
      lane_epoch[l] = s2_meta[l].tag[TAG_BITS-1];
      tag_block[l] = lane_covered[l] & (lane_epoch[l] != running_half)
                   & (~half_empty[lane_epoch[l]] | seen[lane_epoch[l]]);
      if (lane_covered[l]) begin
        running_half = lane_epoch[l];
        seen[lane_epoch[l]] = 1'b1;
      end
    end
  end

  assign s2_block = s2_full | tag_block;

  logic [LANES-1:0] placed_lanes [2];
  logic [3:0]       released_count [2];
  logic       placed_half;
  logic       placed_any;

  always_comb begin
    placed_half = last_half;
    placed_any = 1'b0;
    for (int e = 0; e < 2; e++) begin
      placed_lanes[e] = '0;
      released_count[e] = '0;
      added_count[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        added_count[e] = added_count[e] + {2'b00, half_added[e][l]};
      end
      half_next[e] = half_count[e] + {9'd0, added_count[e]} - {8'd0, half_removed[e]};
    end
    for (int l = 0; l < LANES; l++) begin
      if (place_lanes[l] && lane_covered[l]) begin
        placed_lanes[lane_epoch[l]][l] = 1'b1;
        placed_half = lane_epoch[l];
        placed_any = 1'b1;
      end
    end
    for (int q = 0; q < JOB_QUADS; q++) begin
      if (|job_cov[q]) begin
        released_count[job_epoch[q]] = released_count[job_epoch[q]] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_half <= 1'b0;
      count_zero <= 2'b11;
      for (int e = 0; e < 2; e++) begin
        half_count[e] <= '0;
        half_added[e] <= '0;
        half_removed[e] <= '0;
      end
    end else begin
      if (placed_any) begin
        last_half <= placed_half;
      end
      for (int e = 0; e < 2; e++) begin
        half_added[e] <= placed_lanes[e];
        half_removed[e] <= dec_pop ? released_count[e] : 4'd0;
        half_count[e] <= half_next[e];
        count_zero[e] <= (half_next[e] == '0);
      end
    end
  end

endmodule
