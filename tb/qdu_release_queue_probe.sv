// Decrements waiting between a grant and their start in the scoreboard
// Only project runs add this file, since the sign-off bench keeps to the ports.
// Both sides are sampled mid-cycle, and the release side adds them up at the
// next edge, so the sum always comes from one cycle.
module qdu_release_queue_probe #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 121
) (
  input wire             clk,
  input wire [2:0]       count,
  input wire [1:0]       read_pointer,
  input wire [WIDTH-1:0] entries [DEPTH]
);
  import qdu_release_queue_pkg::*;

  initial begin
    probes++;
  end

  // Jobs queued after their grant
  always @(negedge clk) begin
    int quads;
    quads = 0;
    for (int job = 0; job < int'(count); job++) begin
      quads += $countones(covered_mask(128'(entries[(int'(read_pointer) + job) % DEPTH])));
    end
    release_quads = quads;
    release_jobs = int'(count);
  end

  always @(posedge clk) begin
    if (release_quads + scoreboard_quads > largest_quads) begin
      largest_quads = release_quads + scoreboard_quads;
      largest_time = $realtime;
    end
    if (release_jobs + scoreboard_jobs > largest_jobs) begin
      largest_jobs = release_jobs + scoreboard_jobs;
    end
  end

endmodule

// Job entries of the scoreboard
// Quads that start in this cycle no longer count. With sixteen banks the
// second job also starts quads, which its carried mask holds.
module qdu_decrement_job_probe (
  input wire         clk,
  input wire [1:0]   valid,
  input wire         read_pointer,
  input wire [127:0] entries [2],
  input wire [7:0]   head_pending,
  input wire [7:0]   head_started,
  input wire [7:0]   second_started
);
  import qdu_release_queue_pkg::*;

  always @(negedge clk) begin
    int second;
    second = valid[!read_pointer] ? $countones(covered_mask(entries[!read_pointer]) & ~second_started) : 0;
    scoreboard_quads = $countones(head_pending & ~head_started) + second;
    scoreboard_jobs = $countones(valid);
  end

endmodule

bind qdu_release qdu_release_queue_probe #(.DEPTH(DEC_DEPTH), .WIDTH(ENTRY_USED)) release_queue_probe (
  .clk          (clk),
  .count        (dec_count),
  .read_pointer (dec_read_ptr),
  .entries      (dec_queue)
);

bind qdu_scoreboard qdu_decrement_job_probe decrement_job_probe (
  .clk            (clk),
  .valid          (job_valid),
  .read_pointer   (job_read_ptr),
  .entries        (job_entry),
  .head_pending   (job_pending),
  .head_started   (dec_issued),
  .second_started (carried_done)
);
