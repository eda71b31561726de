`timescale 1ns / 1ps
`ifndef QDU_SCOREBOARD_BANKS
`define QDU_SCOREBOARD_BANKS 8
`endif

// Decrement backlog, filled by the release queue probe where a build binds it
package qdu_release_queue_pkg;

  int probes = 0;
  int release_quads = 0;
  int release_jobs = 0;
  int scoreboard_quads = 0;
  int scoreboard_jobs = 0;
  int largest_quads = 0;
  int largest_jobs = 0;
  realtime largest_time = 0.0;

  // Quads of a table entry that carry a decrement, those with coverage
  function automatic logic [7:0] covered_mask(input logic [127:0] entry);
    logic [7:0] mask;
    for (int quad = 0; quad < 8; quad++) begin
      mask[quad] = (entry[15*quad + 10 +: 4] != 4'b0000);
    end
    return mask;
  endfunction

endpackage

// Testbench of the scoreboard bank cases and the scattered workload
module qdu_bank_tb;
  import qdu_tb_pkg::*;

  localparam int BANKS = `QDU_SCOREBOARD_BANKS;
  localparam int READY_DELAY = 128;
  localparam real WATCHDOG_NS = 1.0e5;
  localparam int MINIMUM_RESET_CYCLES = 4;
  localparam int RELEASE_MARGIN = 64;
  localparam int IDLE_LIMIT = 20000;
  localparam real SCATTERED_LIMIT = 2.7;

  // Clocks and resets
  real core_period = 1.25;
  real apb_period = 10.0;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // Ports
  logic [3:0]   quad_valid;
  logic [511:0] quad_data;
  logic         quad_ready;
  logic         warp_valid;
  logic         warp_ready;
  logic [511:0] warp_data;
  logic [7:0]   warp_id;
  logic         warp_last;
  logic [3:0]   warp_qvalid;
  logic [3:0]   warp_wait;
  logic         cmpl_valid;
  logic [7:0]   cmpl_id;
  logic         cmpl_credit;
  logic         grant_valid;
  logic [7:0]   grant_id;
  logic         grant_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  string test_name = "scattered";
  int unsigned seed_value = 1;
  int unsigned random_state = 32'h2468_ACE1;
  int next_primitive = 1;
  int probe_position = 0;
  bit failed = 1'b0;

  qdu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_ready  (quad_ready),
    .warp_valid  (warp_valid),
    .warp_ready  (warp_ready),
    .warp_data   (warp_data),
    .warp_id     (warp_id),
    .warp_last   (warp_last),
    .warp_qvalid (warp_qvalid),
    .warp_wait   (warp_wait),
    .cmpl_valid  (cmpl_valid),
    .cmpl_id     (cmpl_id),
    .cmpl_credit (cmpl_credit),
    .grant_valid (grant_valid),
    .grant_id    (grant_id),
    .grant_ready (grant_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  qdu_rasterizer rasterizer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .quad_ready (quad_ready),
    .quad_valid (quad_valid),
    .quad_data  (quad_data)
  );

  qdu_shader_array shader_array (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .warp_valid  (warp_valid),
    .warp_ready  (warp_ready),
    .warp_data   (warp_data),
    .warp_id     (warp_id),
    .warp_last   (warp_last),
    .warp_qvalid (warp_qvalid),
    .warp_wait   (warp_wait),
    .cmpl_valid  (cmpl_valid),
    .cmpl_id     (cmpl_id),
    .cmpl_credit (cmpl_credit),
    .grant_valid (grant_valid),
    .grant_id    (grant_id),
    .grant_ready (grant_ready)
  );

  qdu_reference_model model (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_ready  (quad_ready),
    .warp_valid  (warp_valid),
    .warp_ready  (warp_ready),
    .warp_data   (warp_data),
    .warp_id     (warp_id),
    .warp_last   (warp_last),
    .warp_qvalid (warp_qvalid),
    .warp_wait   (warp_wait),
    .cmpl_valid  (cmpl_valid),
    .cmpl_id     (cmpl_id),
    .cmpl_credit (cmpl_credit),
    .grant_valid (grant_valid),
    .grant_id    (grant_id),
    .grant_ready (grant_ready)
  );

  qdu_apb_master apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  qdu_clock_gate_check clock_gates (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .quad_ready  (quad_ready),
    .warp_valid  (warp_valid),
    .warp_ready  (warp_ready),
    .warp_qvalid (warp_qvalid),
    .empty       (model.unsent_count == 0 && model.ungranted_count == 0)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      apb_clk = ~apb_clk;
      #(apb_period / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish; %s", shader_array.stuck_report()));
  end

  // Common steps
  // The run ends only at the end of the time step, so the failing process
  // stops here to keep the failure the last line.
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL test %s time %0t core cycle %0d: %s", test_name, $time, model.cycle, message);
    end
    failed = 1'b1;
    $finish;
    forever @(negedge core_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int random_below(input int limit);
    return qdu_tb_pkg::random_below(random_state, limit);
  endfunction

  function automatic int new_primitive(input int step);
    next_primitive += step;
    return next_primitive;
  endfunction

  // Bank of a quad position, as the interface gives it for the part
  function automatic int bank_of(input int x, input int y);
    if (BANKS == 16) begin
      return ((y & 3) << 2) | (x & 3);
    end
    return ((y & 1) << 2) | (x & 3);
  endfunction

  typedef int lanes_t [4];

  // Sub-group of each valid lane: the longest prefix of the unplaced lanes
  // whose banks differ goes first, and the rest follows in later sub-groups
  function automatic void expected_subgroups(input logic [3:0] valid, input lanes_t x, input lanes_t y,
                                             output lanes_t subgroup, output int count);
    bit placed [4];
    bit remaining;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      subgroup[lane] = -1;
      placed[lane] = !valid[lane];
    end
    remaining = (valid != 4'b0000);
    while (remaining) begin
      bit used [16];
      for (int bank = 0; bank < 16; bank++) begin
        used[bank] = 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!placed[lane]) begin
          if (used[bank_of(x[lane], y[lane])]) begin
            break;
          end
          used[bank_of(x[lane], y[lane])] = 1'b1;
          placed[lane] = 1'b1;
          subgroup[lane] = count;
        end
      end
      count++;
      remaining = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        remaining = remaining | !placed[lane];
      end
    end
  endfunction

  // A group of up to four quads of one primitive, with the serial of each lane
  task automatic push_lanes(input logic [3:0] valid, input lanes_t x, input lanes_t y, input logic [3:0] coverage,
                            input int primitive_number, input int spacing, output lanes_t serial);
    quad_spec_t spec [4];
    int next;
    next = int'(rasterizer.next_serial);
    for (int lane = 0; lane < 4; lane++) begin
      spec[lane] = valid[lane] ? quad(x[lane], y[lane], coverage, primitive_number) : quad(0, 0, 0, 0);
      serial[lane] = valid[lane] ? next : -1;
      next += valid[lane] ? 1 : 0;
    end
    rasterizer.push_group(valid, spec[0], spec[1], spec[2], spec[3], spacing);
  endtask

  task automatic push_single(input int x, input int y, input int primitive_number, output int serial);
    serial = int'(rasterizer.next_serial);
    rasterizer.push_group(4'b0001, quad(x, y, 4'hF, primitive_number), quad(0, 0, 0, 0), quad(0, 0, 0, 0),
                          quad(0, 0, 0, 0), 1);
  endtask

  // Four quads in a row fall in four banks at either count
  task automatic push_row(input int x, input int y, input logic [3:0] coverage, input int primitive_number,
                          input int spacing);
    rasterizer.push_group(4'b1111, quad(x, y, coverage, primitive_number), quad(x + 1, y, coverage, primitive_number),
                          quad(x + 2, y, coverage, primitive_number), quad(x + 3, y, coverage, primitive_number),
                          spacing);
  endtask

  task automatic wait_sent(input int serial, input int limit, input string what);
    int waited;
    waited = 0;
    while (!model.quad_was_sent(serial)) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: quad %0d not sent within %0d cycles (unsent %0d, warps in flight %0d); %s", what, serial,
                       limit, model.unsent_count, model.ungranted_count, shader_array.stuck_report()));
      end
    end
  endtask

  // Everything accepted has left, every warp is granted, every credit is back
  task automatic wait_idle(input string what);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 3) begin
      core_cycles(1);
      if (rasterizer.pending() == 0 && model.idle() && shader_array.quiet() && core_rst_n === 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d groups queued, %0d quads unsent, %0d warps ungranted, %0d credits held; %s",
                       what, IDLE_LIMIT, rasterizer.pending(), model.unsent_count, model.ungranted_count,
                       model.partner_credits, shader_array.stuck_report()));
      end
    end
  endtask

  task automatic drain(input string what);
    shader_array.hold_completions(1'b0);
    wait_idle(what);
  endtask

  // Register access, one requester at a time
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb.access(1'b0, address, 0, 4'h0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read of %03h ended with error %0d, aborted %0d", address, error, aborted));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb.access(1'b1, address, data, 4'hF, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write of %03h ended with error %0d, aborted %0d", address, error, aborted));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic check_counters(input string what);
    expect_register(REG_QUADS_IN, model.quads_in, {what, ", QUADS_IN"});
    expect_register(REG_WARPS_OUT, model.warps_out, {what, ", WARPS_OUT"});
    expect_register(REG_GRANTS, model.grants, {what, ", GRANTS"});
    expect_register(REG_HELD_QUADS, model.held_quads, {what, ", HELD_QUADS"});
    expect_register(REG_STRAY_CMPL, model.stray_completions, {what, ", STRAY_CMPL"});
  endtask

  task automatic read_stalls(output int value);
    logic [31:0] data;
    apb_read(REG_STALL_CYCLES, data);
    value = int'(data);
  endtask

  // A lone quad opens a warp that only the timeout closes
  task automatic expect_timeout(input int value, input string what);
    int serial;
    int latency;
    wait_idle(what);
    probe_position = (probe_position + 1) % 64;
    push_single(2048 + probe_position, 2048, new_primitive(1), serial);
    wait_sent(serial, 6000, what);
    latency = model.quad_latency(serial);
    if (latency < value || latency > value + 20) begin
      fail($sformatf("%s: a lone quad left %0d cycles after acceptance, the core timeout should be %0d", what,
                     latency, value));
    end
    wait_idle(what);
  endtask

  // Nothing in flight for longer than the release margin, so a new primitive must not wait
  task automatic probe_no_wait(input int x, input int y, input string what);
    int serial;
    wait_idle(what);
    core_cycles(RELEASE_MARGIN + 8);
    push_single(x, y, new_primitive(1), serial);
    wait_sent(serial, 6000, what);
    if (model.quad_wait(serial)) begin
      fail($sformatf("%s: a quad at (%0d, %0d) waits with nothing in flight, so the scoreboard kept a stale count",
                     what, x, y));
    end
    wait_idle(what);
  endtask

  // Quads of two serials left in one beat
  function automatic bit share_beat(input int first, input int second);
    return model.quad_warp(first) == model.quad_warp(second) &&
           model.quad_beat_cycle(first) == model.quad_beat_cycle(second);
  endfunction

  // Beats taken at the east port
  typedef struct {
    int           cycle;
    logic [7:0]   id;
    logic         last;
    logic [3:0]   qvalid;
    logic [3:0]   wait_flags;
    logic [511:0] data;
  } beat_t;

  beat_t beats [$];
  bit logging_beats = 1'b0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (logging_beats && core_rst_n === 1'b1 && warp_valid === 1'b1 && warp_ready === 1'b1) begin
      beat_t beat;
      beat.cycle = cycle;
      beat.id = warp_id;
      beat.last = warp_last;
      beat.qvalid = warp_qvalid;
      beat.wait_flags = warp_wait;
      beat.data = warp_data;
      beats.push_back(beat);
    end
  end

  function automatic int beat_holding(input int serial);
    foreach (beats[index]) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (beats[index].qvalid[slot] && int'(quad_serial(beats[index].data[128*slot +: 128])) == serial) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  // Edges from the end of each core reset to the rise of quad_ready
  bit awaiting_ready = 1'b0;
  int edges_after_reset = 0;
  int ready_edges = -1;

  always @(negedge core_rst_n) begin
    awaiting_ready = 1'b0;
  end

  always @(posedge core_rst_n) begin
    awaiting_ready = 1'b1;
    edges_after_reset = 0;
    ready_edges = -1;
  end

  // quad_ready seen high at this edge was registered at the edge before
  always @(posedge core_clk) begin
    if (awaiting_ready && core_rst_n === 1'b1) begin
      if (quad_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        ready_edges = edges_after_reset;
        if (ready_edges < READY_DELAY) begin
          fail($sformatf("quad_ready rose at edge %0d after the core reset ended, before the %0d that %0d banks need",
                         ready_edges, READY_DELAY, BANKS));
        end
      end
      edges_after_reset++;
    end
  end

  // The bench keeps to the minimum reset width itself
  realtime core_fall_time = 0.0;
  realtime apb_fall_time = 0.0;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    if ($realtime - core_fall_time < MINIMUM_RESET_CYCLES * core_period - 0.001) begin
      fail($sformatf("bench held core_rst_n low for %0.3f ns", $realtime - core_fall_time));
    end
  end

  always @(negedge apb_rst_n) begin
    apb_fall_time = $realtime;
  end

  always @(posedge apb_rst_n) begin
    if ($realtime - apb_fall_time < MINIMUM_RESET_CYCLES * apb_period - 0.001) begin
      fail($sformatf("bench held apb_rst_n low for %0.3f ns", $realtime - apb_fall_time));
    end
  end

  // Resets between edges, rising 0.3 cycle after an edge
  task automatic core_reset(input real phase, input int cycles_held);
    @(posedge core_clk);
    #(core_period * phase);
    core_rst_n = 1'b0;
    repeat (cycles_held + 1) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real phase, input int cycles_held);
    @(posedge apb_clk);
    #(apb_period * phase);
    apb_rst_n = 1'b0;
    repeat (cycles_held + 1) @(posedge apb_clk);
    #(apb_period * 0.3);
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_fill_ready(input string what);
    int waited;
    waited = 0;
    while (quad_ready !== 1'b1) begin
      core_cycles(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: quad_ready did not rise within 2000 cycles of reset", what));
      end
    end
    core_cycles(1);
  endtask

  task automatic power_on_reset();
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (5) @(negedge apb_clk);
    #1.7;
    apb_rst_n = 1'b1;
    core_cycles(20);
    #0.2;
    core_rst_n = 1'b1;
    wait_fill_ready("power-on reset");
    $display("BENCH power-on reset: quad_ready rose at edge %0d after the core reset ended", ready_edges);
  endtask

  // Scattered workload
  // Each group is a new primitive, and the quads take the 1,024 positions of
  // the window in one random order, repeated, so no position comes back within
  // 1,024 quads and nothing overlaps while fewer quads are in flight.
  // A release path slower than the input fills the ring of 256 warp IDs over
  // thousands of cycles, so a window right after the pipeline fills need not
  // be steady. Windows follow one another until the warps in flight move by
  // at most SCATTERED_DRIFT over one, and the figure comes from that window.
  localparam int SCATTERED_GROUPS = 4000;
  localparam int SCATTERED_WARMUP = 300;
  localparam int SCATTERED_WINDOW = 2000;
  localparam int SCATTERED_DRIFT = 8;

  task automatic scattered_window(input string what, output real rate, output int drift);
    int start_cycle;
    int west_start;
    int east_start;
    int beats_start;
    int flight_start;
    int west_count;
    int east_count;
    real west_rate;
    real east_rate;
    start_cycle = model.cycle;
    west_start = model.quads_accepted_total;
    east_start = model.quads_sent_total;
    beats_start = model.beats_sent_total;
    flight_start = model.ungranted_count;
    core_cycles(SCATTERED_WINDOW);
    if (rasterizer.pending() == 0) begin
      fail($sformatf("scattered: the rasterizer ran out of groups in %s, before a steady window", what));
    end
    west_count = model.quads_accepted_total - west_start;
    east_count = model.quads_sent_total - east_start;
    west_rate = real'(west_count) / real'(SCATTERED_WINDOW);
    east_rate = real'(east_count) / real'(SCATTERED_WINDOW);
    rate = west_rate < east_rate ? west_rate : east_rate;
    drift = model.ungranted_count - flight_start;
    $display("BENCH scattered, %s from core cycle %0d: west %0d quads, east %0d quads in %0d beats over %0d cycles, %0.3f quads per cycle, warps in flight %0d to %0d",
             what, start_cycle, west_count, east_count, model.beats_sent_total - beats_start, SCATTERED_WINDOW, rate,
             flight_start, model.ungranted_count);
  endtask

  task automatic run_scattered();
    int order [1024];
    int subgroup_total;
    int window;
    int drift;
    real rate;
    logic [31:0] stalls;
    logic [31:0] ring_full;

    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int position = 0; position < 1024; position++) begin
      order[position] = position;
    end
    for (int position = 1023; position > 0; position--) begin
      int other;
      int swap;
      other = random_below(position + 1);
      swap = order[position];
      order[position] = order[other];
      order[other] = swap;
    end

    subgroup_total = 0;
    for (int group = 0; group < SCATTERED_GROUPS; group++) begin
      lanes_t x;
      lanes_t y;
      lanes_t serial;
      lanes_t subgroup;
      int count;
      for (int lane = 0; lane < 4; lane++) begin
        x[lane] = order[(4 * group + lane) % 1024] % 32;
        y[lane] = order[(4 * group + lane) % 1024] / 32;
      end
      expected_subgroups(4'b1111, x, y, subgroup, count);
      subgroup_total += count;
      push_lanes(4'b1111, x, y, 4'hF, new_primitive(1), 1, serial);
    end
    $display("BENCH scattered at %0d banks: %0.3f sub-groups a group by the bank function", BANKS,
             real'(subgroup_total) / real'(SCATTERED_GROUPS));

    // Windows after the pipeline fills, until one is steady
    while (model.groups_accepted_total < SCATTERED_WARMUP) begin
      core_cycles(1);
    end
    window = 0;
    drift = SCATTERED_DRIFT + 1;
    while (drift > SCATTERED_DRIFT || drift < -SCATTERED_DRIFT) begin
      window++;
      scattered_window($sformatf("window %0d", window), rate, drift);
    end
    $display("FIGURE scattered_quads_per_cycle %0.3f", rate);

    wait_idle("scattered");
    check_counters("scattered");
    apb_read(REG_STALL_CYCLES, stalls);
    apb_read(REG_RING_FULL_CYCLES, ring_full);
    $display("BENCH scattered: %0d held quads, %0d warps with an empty half, STALL_CYCLES %0d, RING_FULL_CYCLES %0d",
             model.held_quads, model.warps_with_empty_half, stalls, ring_full);
    if (qdu_release_queue_pkg::probes == 0) begin
      $display("BENCH release queue not measured: no probe is bound in this build");
    end else begin
      $display("BENCH release queue: at most %0d quad decrements waiting, in %0d jobs at most, the largest at %0.1f ns",
               qdu_release_queue_pkg::largest_quads, qdu_release_queue_pkg::largest_jobs,
               qdu_release_queue_pkg::largest_time);
    end
    if (BANKS == 16 && rate < SCATTERED_LIMIT) begin
      fail($sformatf("scattered: %0.3f quads per cycle, below the limit of %0.1f for sixteen banks", rate,
                     SCATTERED_LIMIT));
    end
  endtask

  // Split group filling one warp
  // Lanes 0 and 1 lie in two banks and lane 2 in the bank of lane 0, so the
  // group goes as sub-groups {0, 1} and {2, 3} at either count. The first opens
  // a warp and the second fills it. In a stream, the rows before it pair up
  // into warps of their own, so no open warp has a free half when it arrives.
  localparam int STREAM_ROWS = 8;

  lanes_t split_x = '{1, 5, 9, 0};
  lanes_t split_y = '{1, 2, 5, 3};

  task automatic split_fill_case(input bit in_stream, input bit lane_held, input int parity);
    lanes_t serial;
    lanes_t subgroup;
    int count;
    int lone;
    int blocker;
    int first_group;
    int split_group;
    int first_index;
    int second_index;
    int first_beat;
    int second_beat;
    int gap;
    int latency;
    logic [3:0] second_wait;
    string what;
    string where;
    string lane_state;
    string plural;

    where = in_stream ? "in a stream" : "alone";
    lane_state = lane_held ? "held" : "free";
    what = $sformatf("split fill (%s, lane 2 %s, pair phase %0d)", where, lane_state, parity);
    expected_subgroups(4'b1111, split_x, split_y, subgroup, count);
    if (count != 2 || subgroup[0] != 0 || subgroup[1] != 0 || subgroup[2] != 1 || subgroup[3] != 1) begin
      fail($sformatf("%s: the bench's lanes give sub-groups %0d %0d %0d %0d", what, subgroup[0], subgroup[1],
                     subgroup[2], subgroup[3]));
    end

    wait_idle(what);
    core_cycles(RELEASE_MARGIN + 8);
    if (model.groups_accepted_total % 2 != parity) begin
      probe_position = (probe_position + 1) % 64;
      push_single(2048 + probe_position, 2100, new_primitive(1), lone);
      wait_idle(what);
    end

    // An older quad of another primitive on lane 2's position, held by the partner
    if (lane_held) begin
      shader_array.hold_next_warps(1'b1);
      push_single(split_x[2], split_y[2], new_primitive(1), blocker);
      wait_sent(blocker, 500, what);
      shader_array.hold_next_warps(1'b0);
    end

    beats.delete();
    logging_beats = 1'b1;
    first_group = model.groups_accepted_total;
    if (in_stream) begin
      for (int row = 0; row < STREAM_ROWS; row++) begin
        push_row(4 * row, 16, 4'hF, new_primitive(1), 1);
      end
    end
    split_group = first_group + (in_stream ? STREAM_ROWS : 0);
    push_lanes(4'b1111, split_x, split_y, 4'hF, new_primitive(1), 1, serial);
    if (in_stream) begin
      for (int row = 0; row < STREAM_ROWS; row++) begin
        push_row(4 * row, 17, 4'hF, new_primitive(1), 1);
      end
    end
    wait_sent(serial[3], 2000, what);
    core_cycles(20);
    logging_beats = 1'b0;

    // One group a cycle around the split group
    if (in_stream) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (model.quad_accept_cycle(serial[lane]) - model.quad_accept_cycle(serial[lane] - 4 * STREAM_ROWS) != STREAM_ROWS ||
            model.quad_accept_cycle(serial[lane] + 4 * STREAM_ROWS) - model.quad_accept_cycle(serial[lane]) != STREAM_ROWS) begin
          fail($sformatf("%s: the stream around the split group was not taken one group a cycle", what));
        end
      end
    end

    // One warp, two beats
    for (int lane = 1; lane < 4; lane++) begin
      if (model.quad_warp(serial[lane]) != model.quad_warp(serial[0])) begin
        fail($sformatf("%s: lanes 0 and %0d left in warps %0d and %0d, expected one warp", what, lane,
                       model.quad_warp(serial[0]), model.quad_warp(serial[lane])));
      end
    end
    first_index = beat_holding(serial[0]);
    second_index = beat_holding(serial[2]);
    if (first_index < 0 || second_index < 0) begin
      fail($sformatf("%s: the beats of lanes 0 and 2 were not seen at the port", what));
    end
    if (beat_holding(serial[1]) != first_index || beat_holding(serial[3]) != second_index || first_index == second_index) begin
      fail($sformatf("%s: lanes 0 to 3 left in beats %0d %0d %0d %0d of the log, expected {0, 1} and {2, 3}", what,
                     first_index, beat_holding(serial[1]), second_index, beat_holding(serial[3])));
    end
    if (beats[first_index].qvalid !== 4'b0011 || beats[second_index].qvalid !== 4'b1100) begin
      fail($sformatf("%s: warp_qvalid %b and %b, expected 0011 and 1100", what, beats[first_index].qvalid,
                     beats[second_index].qvalid));
    end
    second_wait = lane_held ? 4'b0100 : 4'b0000;
    if (beats[first_index].wait_flags !== 4'b0000 || beats[second_index].wait_flags !== second_wait) begin
      fail($sformatf("%s: warp_wait %b and %b, expected 0000 and %b", what, beats[first_index].wait_flags,
                     beats[second_index].wait_flags, second_wait));
    end
    for (int slot = 0; slot < 4; slot++) begin
      int index;
      index = slot < 2 ? first_index : second_index;
      if (beats[index].data[128*slot +: 128] !== model.quads[serial[slot]].bits ||
          quad_x(beats[index].data[128*slot +: 128]) != split_x[slot] ||
          quad_y(beats[index].data[128*slot +: 128]) != split_y[slot]) begin
        fail($sformatf("%s: slot %0d carries %h, expected lane %0d as taken, %h", what, slot,
                       beats[index].data[128*slot +: 128], slot, model.quads[serial[slot]].bits));
      end
      index = slot < 2 ? second_index : first_index;
      if (beats[index].data[128*slot +: 128] !== '0) begin
        fail($sformatf("%s: empty slot %0d carries data", what, slot));
      end
    end
    if (beats[first_index].id !== beats[second_index].id) begin
      fail($sformatf("%s: beats carry IDs %0d and %0d", what, beats[first_index].id, beats[second_index].id));
    end
    if (second_index < first_index) begin
      int swap;
      swap = first_index;
      first_index = second_index;
      second_index = swap;
    end
    if (second_index != first_index + 1 || beats[first_index].last !== 1'b0 || beats[second_index].last !== 1'b1) begin
      fail($sformatf("%s: beats are entries %0d and %0d of the log with warp_last %b and %b", what, first_index,
                     second_index, beats[first_index].last, beats[second_index].last));
    end

    // Beats offered in consecutive cycles with sixteen banks
    first_beat = model.quad_beat_cycle(serial[0]) < model.quad_beat_cycle(serial[2]) ?
                 model.quad_beat_cycle(serial[0]) : model.quad_beat_cycle(serial[2]);
    second_beat = model.quad_beat_cycle(serial[0]) < model.quad_beat_cycle(serial[2]) ?
                  model.quad_beat_cycle(serial[2]) : model.quad_beat_cycle(serial[0]);
    gap = second_beat - first_beat;
    latency = (second_beat - 1) - model.quad_accept_cycle(serial[0]);
    plural = gap == 1 ? "" : "s";
    $display("BENCH %s: group %0d, beats %b and %b, %0d cycle%s apart, second beat at edge %0d", what,
             split_group, beats[first_index].qvalid, beats[second_index].qvalid, gap, plural, latency);
    if (BANKS == 16 && gap != 1) begin
      fail($sformatf("%s: the beats were offered %0d cycles apart, expected consecutive cycles with sixteen banks",
                     what, gap));
    end
    if (!in_stream && latency > 8) begin
      fail($sformatf("%s: second beat at edge %0d after the group, over the limit of 8", what, latency));
    end
    drain(what);
  endtask

  task automatic run_split_fill();
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int in_stream = 0; in_stream < 2; in_stream++) begin
      for (int lane_held = 0; lane_held < 2; lane_held++) begin
        for (int parity = 0; parity < 2; parity++) begin
          split_fill_case(in_stream[0], lane_held[0], parity);
        end
      end
    end
    check_counters("split fill");
  endtask

  // Bank bits
  // Groups whose lanes differ in one position bit. x[0], x[1] and y[0] always
  // change the bank, y[1] only with sixteen banks, and the higher bits never.
  task automatic bank_bits_case(input string name, input logic [3:0] valid, input lanes_t x, input lanes_t y,
                                input int expected_count);
    lanes_t serial;
    lanes_t subgroup;
    int count;
    string grouping;
    string plural;
    expected_subgroups(valid, x, y, subgroup, count);
    if (count != expected_count) begin
      fail($sformatf("bank bits %s: the bank function gives %0d sub-groups, the case expects %0d", name, count,
                     expected_count));
    end
    push_lanes(valid, x, y, 4'hF, new_primitive(1), 1, serial);
    wait_idle({"bank bits ", name});
    grouping = "";
    for (int first = 0; first < 4; first++) begin
      if (!valid[first]) begin
        continue;
      end
      grouping = {grouping, $sformatf(" %0d", subgroup[first])};
      for (int second = first + 1; second < 4; second++) begin
        if (valid[second] && share_beat(serial[first], serial[second]) != (subgroup[first] == subgroup[second])) begin
          string seen;
          seen = share_beat(serial[first], serial[second]) ? "one beat" : "two beats";
          fail($sformatf("bank bits %s: lanes %0d and %0d (banks %0d and %0d) left in %s, expected %0d", name, first,
                         second, bank_of(x[first], y[first]), bank_of(x[second], y[second]), seen,
                         subgroup[first] == subgroup[second] ? 1 : 2));
        end
      end
    end
    plural = count == 1 ? "" : "s";
    $display("BENCH bank bits %s: valid %b, %0d beat%s, sub-group per lane%s", name, valid, count, plural, grouping);
  endtask

  task automatic run_bank_bits();
    string names [12] = '{"x[0]", "x[1]", "y[0]", "y[1]", "x[2]", "x[3]", "x[4]", "y[2]", "y[3]", "y[4]",
                          "x[5], one index", "y[5], one index"};
    int step_x [12] = '{1, 2, 0, 0, 4, 8, 16, 0, 0, 0, 32, 0};
    int step_y [12] = '{0, 0, 1, 2, 0, 0, 0, 4, 8, 16, 0, 32};
    int base_x;
    int base_y;
    apb_write(REG_TIMEOUT, 16);
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    base_x = 8;
    base_y = 8;

    // Two lanes, one bit apart
    for (int bit_number = 0; bit_number < 12; bit_number++) begin
      lanes_t x;
      lanes_t y;
      int beats_expected;
      x = '{base_x, base_x + step_x[bit_number], 0, 0};
      y = '{base_y, base_y + step_y[bit_number], 0, 0};
      beats_expected = (bit_number < 3 || (bit_number == 3 && BANKS == 16)) ? 1 : 2;
      bank_bits_case(names[bit_number], 4'b0011, x, y, beats_expected);
    end

    // Two lanes with holes between them
    bank_bits_case("y[1] in lanes 0 and 3", 4'b1001, '{base_x, 0, 0, base_x}, '{base_y, 0, 0, base_y + 2},
                   BANKS == 16 ? 1 : 2);
    bank_bits_case("x[2] in lanes 1 and 2", 4'b0110, '{0, base_x, base_x + 4, 0}, '{0, base_y, base_y, 0}, 2);

    // Four lanes
    bank_bits_case("column", 4'b1111, '{base_x, base_x, base_x, base_x},
                   '{base_y, base_y + 1, base_y + 2, base_y + 3}, BANKS == 16 ? 1 : 2);
    bank_bits_case("x[0] and y[1]", 4'b1111, '{base_x, base_x + 1, base_x, base_x + 1},
                   '{base_y, base_y, base_y + 2, base_y + 2}, BANKS == 16 ? 1 : 2);
    bank_bits_case("y[1] and x[0]", 4'b1111, '{base_x, base_x, base_x + 1, base_x + 1},
                   '{base_y, base_y + 2, base_y, base_y + 2}, BANKS == 16 ? 1 : 3);
    bank_bits_case("x[2] and y[1]", 4'b1111, '{base_x, base_x + 4, base_x, base_x + 4},
                   '{base_y, base_y, base_y + 2, base_y + 2}, BANKS == 16 ? 3 : 4);
    bank_bits_case("y[1] and y[0] in a 2 x 2 block", 4'b1111, '{base_x + 1, base_x + 2, base_x + 1, base_x + 2},
                   '{base_y + 1, base_y + 1, base_y + 2, base_y + 2}, 1);
    bank_bits_case("x[3] then y[1]", 4'b1111, '{base_x, base_x + 8, base_x + 1, base_x + 1},
                   '{base_y, base_y, base_y, base_y + 2}, BANKS == 16 ? 2 : 3);

    apb_write(REG_TIMEOUT, {20'h0, TIMEOUT_RESET});
    check_counters("bank bits");
  endtask

  // Count limit and replay
  // Fifteen quads of fifteen primitives on one position, held by the partner,
  // then a group whose lane on that position stalls and replays while ten
  // groups are offered behind it. With sixteen banks the position lies in bank 8 or above.
  // The group queue holds eight groups, and quad_ready is a register that
  // follows the count of unplaced groups by a cycle, so at most seven of
  // them are taken behind the stalled group.
  localparam int FOLLOWERS = 10;
  localparam int FOLLOWERS_TAKEN = 7;

  task automatic limit_replay_case(input int stalled_lane, input lanes_t x, input lanes_t y);
    int saturating [15];
    lanes_t serial;
    lanes_t subgroup;
    int follower [FOLLOWERS];
    int count;
    int stalls_before;
    int stalls_after;
    int followers_taken;
    string what;

    what = $sformatf("count limit on (%0d, %0d), bank %0d, lane %0d", x[stalled_lane], y[stalled_lane],
                     bank_of(x[stalled_lane], y[stalled_lane]), stalled_lane);
    if (BANKS == 16 && bank_of(x[stalled_lane], y[stalled_lane]) < 8) begin
      fail($sformatf("%s: the stalled lane is not in banks 8 to 15", what));
    end
    expected_subgroups(4'b1111, x, y, subgroup, count);
    if (count != 1) begin
      fail($sformatf("%s: the bench's group splits into %0d sub-groups", what, count));
    end

    apb_write(REG_TIMEOUT, 16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    for (int quad_number = 0; quad_number < 15; quad_number++) begin
      push_single(x[stalled_lane], y[stalled_lane], new_primitive(1), saturating[quad_number]);
    end
    wait_sent(saturating[14], 2000, what);
    core_cycles(20);
    read_stalls(stalls_before);

    push_lanes(4'b1111, x, y, 4'hF, new_primitive(1), 1, serial);
    for (int group = 0; group < FOLLOWERS; group++) begin
      push_row(4 * (group % 8), 28 + group / 8, 4'hF, new_primitive(1), 1);
      follower[group] = int'(rasterizer.next_serial) - 4;
    end
    core_cycles(200);

    // Stalled, with the input held behind it
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < stalled_lane && !model.quad_was_sent(serial[lane])) begin
        fail($sformatf("%s: lane %0d, ahead of the stalled lane, was not sent", what, lane));
      end
      if (lane >= stalled_lane && model.quad_was_sent(serial[lane])) begin
        fail($sformatf("%s: lane %0d left while fifteen quads were in flight on the position", what, lane));
      end
    end
    followers_taken = 0;
    for (int group = 0; group < FOLLOWERS; group++) begin
      if (model.quad_was_sent(follower[group])) begin
        fail($sformatf("%s: a group taken after the stalled group left before it", what));
      end
      followers_taken += model.quad_accepted(follower[group]) ? 1 : 0;
    end
    if (quad_ready !== 1'b0 || followers_taken > FOLLOWERS_TAKEN) begin
      fail($sformatf("%s: quad_ready %b with %0d groups taken behind the stalled group", what, quad_ready,
                     followers_taken));
    end
    read_stalls(stalls_after);
    $display("BENCH %s: STALL_CYCLES rose by %0d in 200 cycles, %0d groups taken behind it", what,
             stalls_after - stalls_before, followers_taken);
    if (stalls_after - stalls_before < 40) begin
      fail($sformatf("%s: STALL_CYCLES rose by %0d in 200 cycles of a replay every four", what,
                     stalls_after - stalls_before));
    end

    // One release lets the lane go
    shader_array.release_warp(model.quad_warp_id(saturating[0]));
    wait_sent(serial[3], 500, what);
    wait_sent(follower[FOLLOWERS - 1] + 3, 2000, what);

    // Order and wait flags
    if (model.quad_wait(saturating[0])) begin
      fail($sformatf("%s: the first quad on the position left with warp_wait", what));
    end
    for (int quad_number = 1; quad_number < 15; quad_number++) begin
      if (!model.quad_wait(saturating[quad_number])) begin
        fail($sformatf("%s: quad %0d of 15 left without warp_wait", what, quad_number + 1));
      end
      if (model.quad_warp(saturating[quad_number]) <= model.quad_warp(saturating[quad_number - 1])) begin
        fail($sformatf("%s: quads %0d and %0d of 15 left in warps %0d and %0d", what, quad_number,
                       quad_number + 1, model.quad_warp(saturating[quad_number - 1]),
                       model.quad_warp(saturating[quad_number])));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (model.quad_wait(serial[lane]) != (lane == stalled_lane)) begin
        fail($sformatf("%s: lane %0d left with warp_wait %0d", what, lane, model.quad_wait(serial[lane])));
      end
    end
    if (model.quad_warp(serial[stalled_lane]) <= model.quad_warp(saturating[14])) begin
      fail($sformatf("%s: the replayed lane left in warp %0d, not after the fifteenth quad's warp %0d", what,
                     model.quad_warp(serial[stalled_lane]), model.quad_warp(saturating[14])));
    end
    for (int group = 0; group < FOLLOWERS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (model.quad_warp(follower[group] + lane) < model.quad_warp(serial[stalled_lane]) ||
            model.quad_wait(follower[group] + lane)) begin
          fail($sformatf("%s: lane %0d of follower %0d left in warp %0d with warp_wait %0d, the replayed lane in %0d",
                         what, lane, group, model.quad_warp(follower[group] + lane),
                         model.quad_wait(follower[group] + lane), model.quad_warp(serial[stalled_lane])));
        end
      end
    end
    drain(what);
    check_counters(what);
    probe_no_wait(x[stalled_lane], y[stalled_lane], {what, ", after the drain"});
    apb_write(REG_TIMEOUT, {20'h0, TIMEOUT_RESET});
  endtask

  task automatic run_limit_replay();
    limit_replay_case(1, '{20, 13, 22, 23}, '{20, 7, 21, 22});
    limit_replay_case(3, '{20, 21, 23, 2}, '{24, 24, 25, 10});
  endtask

  // Tag-half turn
  // Four segments of 64 rows, one a cycle over all banks, each row a new
  // primitive. The partner holds the warps of the first two. The third
  // crosses from half 1 into half 0 and must wait for the quads of half 0 in
  // the first two, the fourth crosses back and waits for those of half 1.
  localparam int SEGMENT_ROWS = 64;
  localparam int TURN_HOLD = 300;

  task automatic push_segment(input int segment, input int first_primitive, output int first_serial);
    first_serial = int'(rasterizer.next_serial);
    for (int row = 0; row < SEGMENT_ROWS; row++) begin
      push_row(4 * (row % 8), 8 * segment + row / 8, 4'hF, first_primitive + row, 1);
    end
    next_primitive = first_primitive + SEGMENT_ROWS - 1;
  endtask

  function automatic int segment_serial(input int first_serial, input int row, input int lane);
    return first_serial + 4 * row + lane;
  endfunction

  task automatic tag_turn_wait(input int first_serial, input int turn_row, input string what);
    int stalls_before;
    int stalls_after;
    read_stalls(stalls_before);
    core_cycles(TURN_HOLD);
    for (int row = 0; row < turn_row; row++) begin
      if (!model.quad_was_sent(segment_serial(first_serial, row, 3))) begin
        fail($sformatf("%s: row %0d, before the turn, was not sent", what, row));
      end
    end
    if (model.quad_was_sent(segment_serial(first_serial, turn_row, 0))) begin
      fail($sformatf("%s: the first quad of the new lap left while the last lap of its half was held", what));
    end
    read_stalls(stalls_after);
    $display("BENCH %s: STALL_CYCLES rose by %0d in %0d cycles of waiting", what, stalls_after - stalls_before,
             TURN_HOLD);
    if (stalls_after == stalls_before) begin
      fail($sformatf("%s: STALL_CYCLES did not rise while the turn waited", what));
    end
  endtask

  task automatic run_tag_turn();
    int first [4];
    int first_primitive [4] = '{1000, 2040, 4090, 6140};
    int turn_row [4] = '{-1, 8, 6, 4};
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);

    // Half 0 of lap 0, then half 1 of lap 1, held by the partner
    shader_array.hold_next_warps(1'b1);
    push_segment(0, first_primitive[0], first[0]);
    push_segment(1, first_primitive[1], first[1]);
    wait_sent(segment_serial(first[1], SEGMENT_ROWS - 1, 3), 3000, "tag turn, first two segments");
    shader_array.hold_next_warps(1'b0);

    // Into half 0 of lap 2
    push_segment(2, first_primitive[2], first[2]);
    tag_turn_wait(first[2], turn_row[2], "tag turn from half 1 into half 0");
    for (int row = 0; row < SEGMENT_ROWS; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        shader_array.release_warp(model.quad_warp_id(segment_serial(first[0], row, lane)));
        if (first_primitive[1] + row < 2048) begin
          shader_array.release_warp(model.quad_warp_id(segment_serial(first[1], row, lane)));
        end
      end
    end
    wait_sent(segment_serial(first[2], SEGMENT_ROWS - 1, 3), 3000, "tag turn into half 0");

    // Back into half 1 of lap 3
    push_segment(3, first_primitive[3], first[3]);
    tag_turn_wait(first[3], turn_row[3], "tag turn from half 0 into half 1");
    shader_array.hold_completions(1'b0);
    wait_sent(segment_serial(first[3], SEGMENT_ROWS - 1, 3), 3000, "tag turn into half 1");
    drain("tag turn");
    check_counters("tag turn");
    if (model.waits_seen != 0) begin
      fail($sformatf("tag turn: %0d quads carried warp_wait, though no position repeats", model.waits_seen));
    end
  endtask

  // Forwarding of release decrements
  // Two quads of two primitives on one entry are held by the partner. The
  // older one is completed at a set edge, and a third quad, of the younger
  // one's primitive, is taken at a set offset from that edge on one pixel
  // only. The offsets run from three edges before the completion to twelve
  // after, which moves the third quad's read from before the decrement's read
  // to past the last edge at which that decrement can be pending. The third
  // quad's flag is free from offset 0 on (rule 4), so the exact checks come
  // later. The third quad writes the forwarded word back on the pixels that
  // it does not cover, where one quad stays in flight. A fourth quad of its
  // primitive on those pixels, taken once the decrement has surely landed,
  // must not wait, and after the drain a new primitive must not wait on any
  // pixel. Two passes, with the third quad on pixel 0 and then on pixel 3,
  // leave every pixel uncovered once. The four quads lie 32 quads apart, on
  // one scoreboard index.
  localparam int FORWARD_FIRST = -3;
  localparam int FORWARD_LAST = 12;
  localparam int FORWARD_LEAD = 6;
  localparam int FORWARD_TIMEOUT = 2;

  task automatic push_covering(input int x, input int y, input logic [3:0] coverage, input int primitive_number,
                               output int serial);
    lanes_t serial_lanes;
    push_lanes(4'b0001, '{x, 0, 0, 0}, '{y, 0, 0, 0}, coverage, primitive_number, 1, serial_lanes);
    serial = serial_lanes[0];
  endtask

  task automatic forwarding_case(input int x, input int y, input logic [3:0] coverage, input int offset,
                                 output bit held);
    int older;
    int younger;
    int partial;
    int settled;
    int younger_primitive;
    int completion_edge;
    int waited;
    string what;
    what = $sformatf("forwarding in bank %0d at (%0d, %0d), third quad on coverage %b, offset %0d", bank_of(x, y), x,
                     y, coverage, offset);
    wait_idle(what);

    // Two quads in flight, completed only by the bench
    shader_array.hold_next_warps(1'b1);
    push_covering(x, y, 4'hF, new_primitive(1), older);
    younger_primitive = new_primitive(1);
    push_covering(x + 32, y, 4'hF, younger_primitive, younger);
    wait_sent(younger, 200, what);
    shader_array.hold_next_warps(1'b0);

    // A push at a falling edge is taken at the second rising edge after it
    completion_edge = model.cycle + FORWARD_LEAD;
    shader_array.send_completion_at(model.quad_warp_id(older), completion_edge);
    core_cycles(completion_edge + offset - 2 - model.cycle);
    push_covering(x, y + 32, coverage, younger_primitive, partial);
    wait_sent(partial, 200, what);
    if (model.quad_complete_cycle(older) != completion_edge ||
        model.quad_accept_cycle(partial) - completion_edge != offset) begin
      fail($sformatf("%s: completion taken at edge %0d and the third quad at %0d, expected %0d and %0d", what,
                     model.quad_complete_cycle(older), model.quad_accept_cycle(partial), completion_edge,
                     completion_edge + offset));
    end
    held = model.quad_wait(partial);
    if (offset < 0 && !held) begin
      fail($sformatf("%s: the third quad was taken before the oldest quad's completion but left without warp_wait",
                     what));
    end

    // Only a quad of its own primitive is left in flight on the other pixels
    waited = 0;
    while (model.quad_grant_cycle(older) < 0 || model.cycle < model.quad_grant_cycle(older) + RELEASE_MARGIN) begin
      core_cycles(1);
      waited++;
      if (waited > 500) begin
        fail($sformatf("%s: the oldest quad's warp was not granted", what));
      end
    end
    push_covering(x + 32, y + 32, ~coverage, younger_primitive, settled);
    wait_sent(settled, 200, what);
    if (model.quad_wait(settled)) begin
      fail($sformatf("%s: a quad of primitive %0d on coverage %b waits behind only its own primitive's quad, so the entry kept a wrong tag or count",
                     what, younger_primitive, ~coverage));
    end
    shader_array.release_warp(model.quad_warp_id(younger));
  endtask

  task automatic run_forwarding();
    logic [3:0] coverage [2] = '{4'b0001, 4'b1000};
    apb_write(REG_TIMEOUT, FORWARD_TIMEOUT);
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int bank = 0; bank < BANKS; bank++) begin
      int x;
      int y;
      x = 8 + bank % 4;
      y = 12 + bank / 4;
      if (bank_of(x, y) != bank) begin
        fail($sformatf("forwarding: the bench's position (%0d, %0d) lies in bank %0d, not %0d", x, y, bank_of(x, y),
                       bank));
      end
      for (int pass = 0; pass < 2; pass++) begin
        string flags;
        flags = "";
        for (int offset = FORWARD_FIRST; offset <= FORWARD_LAST; offset++) begin
          bit held;
          forwarding_case(x, y, coverage[pass], offset, held);
          flags = {flags, held ? "1" : "0"};
        end
        $display("BENCH forwarding in bank %0d at (%0d, %0d), coverage %b: warp_wait of the third quad at offsets %0d to %0d: %s",
                 bank, x, y, coverage[pass], FORWARD_FIRST, FORWARD_LAST, flags);
      end
      drain($sformatf("forwarding in bank %0d", bank));
      probe_no_wait(x, y, $sformatf("forwarding in bank %0d, after the drain", bank));
    end
    check_counters("forwarding");
    apb_write(REG_TIMEOUT, {20'h0, TIMEOUT_RESET});
  endtask

  // Resets in traffic over all banks
  task automatic all_bank_traffic(input int groups);
    int primitive_number;
    primitive_number = new_primitive(1);
    for (int group = 0; group < groups; group++) begin
      push_row(4 * random_below(8), random_below(32), 4'(1 + random_below(15)), primitive_number + group / 3, 1);
    end
    next_primitive = primitive_number + groups / 3 + 1;
  endtask

  task automatic core_reset_in_traffic(input real phase);
    logic [31:0] value;
    bit error;
    bit aborted;
    int attempts;
    string what;
    what = $sformatf("core reset at phase %0.2f", phase);
    apb_write(REG_TIMEOUT, 48);
    shader_array.configure(90, 90, 16, 1, 10, 1'b1);
    all_bank_traffic(300);
    core_cycles(150);
    if (model.unsent_count == 0 || model.ungranted_count == 0) begin
      fail($sformatf("%s: not in traffic, %0d quads unsent and %0d warps ungranted", what, model.unsent_count,
                     model.ungranted_count));
    end
    core_reset(phase, 5);
    fork
      // APB access from the first APB cycle after the reset
      begin
        error = 1'b1;
        attempts = 0;
        while (error && attempts < 20) begin
          apb.access(1'b0, REG_TIMEOUT, 0, 4'h0, value, error, aborted);
          attempts++;
          if (aborted) begin
            fail($sformatf("%s: the first read after the reset was abandoned", what));
          end
        end
        if (error || value !== 32'd48) begin
          fail($sformatf("%s: TIMEOUT read %08h with error %0d after %0d attempts, expected the master copy 030",
                         what, value, error, attempts));
        end
      end

      // Quads offered as soon as the rasterizer leaves its reset, one edge after the pin
      begin
        @(posedge core_clk);
        @(negedge core_clk);
        all_bank_traffic(100);
        @(posedge core_clk);
        #(core_period * 0.1);
        if (quad_valid === 4'b0000) begin
          fail($sformatf("%s: no quad offered at the second edge after the reset", what));
        end
      end
    join
    wait_fill_ready(what);
    $display("BENCH %s: TIMEOUT read OKAY at attempt %0d, quad_ready rose at edge %0d after the reset ended", what,
             attempts, ready_edges);
    drain(what);
    check_counters(what);
    expect_timeout(48, {what, ", core copy"});
  endtask

  task automatic apb_reset_in_traffic(input real phase);
    logic [31:0] value;
    bit error;
    bit aborted;
    int start_groups;
    int stalls;
    string what;
    what = $sformatf("APB reset at phase %0.2f", phase);
    apb_write(REG_TIMEOUT, 48);
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int group = 0; group < 600; group++) begin
      push_row(4 * ((group / 32) % 8), group % 32, 4'hF, new_primitive(group % 2), 1);
    end
    core_cycles(100);
    start_groups = model.groups_accepted_total;
    stalls = 0;
    fork
      begin
        apb_reset(phase, MINIMUM_RESET_CYCLES);
        apb.access(1'b0, REG_TIMEOUT, 0, 4'h0, value, error, aborted);
        if (error || aborted || value !== {20'h0, TIMEOUT_RESET}) begin
          fail($sformatf("%s: first read after the reset gave %08h with error %0d, aborted %0d, expected 040", what,
                         value, error, aborted));
        end
      end
      repeat (300) begin
        @(posedge core_clk);
        if (quad_ready !== 1'b1) begin
          stalls++;
        end
      end
    join
    $display("BENCH %s: %0d groups taken in 300 cycles, TIMEOUT read %03h", what,
             model.groups_accepted_total - start_groups, value[11:0]);
    if (stalls != 0 || model.groups_accepted_total - start_groups < 290) begin
      fail($sformatf("%s: quad_ready low in %0d cycles and %0d groups taken in 300 cycles of a full-rate stream",
                     what, stalls, model.groups_accepted_total - start_groups));
    end
    wait_idle(what);
    check_counters(what);
    expect_timeout(int'(TIMEOUT_RESET), {what, ", core copy"});
  endtask

  task automatic run_resets();
    core_reset_in_traffic(0.25);
    core_reset_in_traffic(0.7);
    apb_reset_in_traffic(0.15);
    apb_reset_in_traffic(0.55);
  endtask

  // Read ahead
  // Every group below splits as the split fill group does and fills one warp
  // by itself, and the groups alternate between the two buffer pairs. With
  // sixteen banks the dispatch sends the second half of such a warp from the
  // pair's held outputs and uses that free cycle to read ahead for the next
  // warp, so a write to a pair must not delay a warp that waits in the queue.
  localparam int AHEAD_GROUPS = 24;
  localparam int BACKLOG_WARPS = 8;

  task automatic read_ahead_case(input bit pauses, input bit backlog, input int parity);
    lanes_t serial [AHEAD_GROUPS];
    lanes_t subgroup;
    lanes_t x;
    lanes_t y;
    int count;
    int lone;
    int spacing;
    int group_of [AHEAD_GROUPS];
    int accept [AHEAD_GROUPS];
    int first_beat [AHEAD_GROUPS];
    int second_beat [AHEAD_GROUPS];
    int first_index;
    int second_index;
    int resume_cycle;
    string what;

    resume_cycle = 0;
    what = $sformatf("read ahead (%s%s, pair phase %0d)", pauses ? "with pauses" : "one group a cycle",
                     backlog ? ", partner paused" : "", parity);
    wait_idle(what);
    core_cycles(RELEASE_MARGIN + 8);
    if (model.groups_accepted_total % 2 != parity) begin
      probe_position = (probe_position + 1) % 64;
      push_single(2048 + probe_position, 2100, new_primitive(1), lone);
      wait_idle(what);
    end

    // Split groups, moved by whole bank periods so that no index repeats within sixteen groups
    beats.delete();
    logging_beats = 1'b1;
    for (int group = 0; group < AHEAD_GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        x[lane] = split_x[lane] + 12 * (group % 2);
        y[lane] = split_y[lane] + 4 * (group / 2);
      end
      expected_subgroups(4'b1111, x, y, subgroup, count);
      if (count != 2 || subgroup[0] != 0 || subgroup[1] != 0 || subgroup[2] != 1 || subgroup[3] != 1) begin
        fail($sformatf("%s: the bench's lanes of group %0d give %0d sub-groups", what, group, count));
      end
      spacing = 1;
      if (pauses && group % 5 == 4) begin
        spacing = 2 + group % 3;
      end
      push_lanes(4'b1111, x, y, 4'hF, new_primitive(1), spacing, serial[group]);
    end
    if (backlog) begin
      shader_array.configure(0, 100, 256, 1, 1, 1'b0);
      core_cycles(40);
      resume_cycle = cycle;
      shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    end
    wait_sent(serial[AHEAD_GROUPS - 1][3], 2000, what);
    core_cycles(20);
    logging_beats = 1'b0;

    // Beat timing
    for (int group = 0; group < AHEAD_GROUPS; group++) begin
      group_of[group] = model.quad_group(serial[group][0]);
      accept[group] = model.quad_accept_cycle(serial[group][0]) + cycle - model.cycle;
      first_index = beat_holding(serial[group][0]);
      second_index = beat_holding(serial[group][2]);
      if (first_index < 0 || second_index < 0) begin
        fail($sformatf("%s: the beats of group %0d were not seen at the port", what, group));
      end
      if (second_index < first_index) begin
        fail($sformatf("%s: group %0d left with lanes 2 and 3 first, which the bench does not expect", what, group));
      end
      first_beat[group] = beats[first_index].cycle;
      second_beat[group] = beats[second_index].cycle;
      $display("BENCH %s: group %0d in pair %0d taken at %0d, beats taken at %0d and %0d, ID %0d", what, group,
               group_of[group] % 2, accept[group], first_beat[group], second_beat[group],
               beats[first_index].id);

      // One warp, back to back
      if (second_index != first_index + 1 || beats[first_index].id !== beats[second_index].id ||
          beats[first_index].last !== 1'b0 || beats[second_index].last !== 1'b1 ||
          beats[first_index].qvalid !== 4'b0011 || beats[second_index].qvalid !== 4'b1100) begin
        fail($sformatf("%s: group %0d left in log entries %0d and %0d with IDs %0d and %0d, warp_last %b %b, warp_qvalid %b %b",
                       what, group, first_index, second_index, beats[first_index].id, beats[second_index].id,
                       beats[first_index].last, beats[second_index].last, beats[first_index].qvalid,
                       beats[second_index].qvalid));
      end
      if (BANKS == 16 && first_beat[group] > resume_cycle && second_beat[group] != first_beat[group] + 1) begin
        fail($sformatf("%s: the beats of group %0d were offered %0d cycles apart, expected consecutive cycles", what,
                       group, second_beat[group] - first_beat[group]));
      end
    end

    // The backlog leaves one beat a cycle
    // While the partner waits, the east register and its skid queue, the
    // dispatch queue and the packer's four warps fill with closed warps, at
    // least the first BACKLOG_WARPS of the run. Their first halves are read
    // ahead while the input writes both pairs, so none of them may wait.
    if (BANKS == 16 && backlog) begin
      for (int group = 1; group < BACKLOG_WARPS; group++) begin
        if (accept[group] >= resume_cycle - 20) begin
          fail($sformatf("%s: group %0d was taken too late to be placed before the partner resumed", what, group));
        end
        if (first_beat[group] != second_beat[group - 1] + 1) begin
          fail($sformatf("%s: the first beat of group %0d was taken %0d cycles after the last of group %0d, expected the next cycle",
                         what, group, first_beat[group] - second_beat[group - 1], group - 1));
        end
      end
    end
    drain(what);
  endtask

  task automatic run_read_ahead();
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int pauses = 0; pauses < 2; pauses++) begin
      for (int backlog = 0; backlog < 2; backlog++) begin
        for (int parity = 0; parity < 2; parity++) begin
          read_ahead_case(pauses[0], backlog[0], parity);
        end
      end
    end
    check_counters("read ahead");
  endtask

  // Test selection
  initial begin : main
    string name;
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    void'($value$plusargs("seed=%d", seed_value));
    random_state = random_state ^ (seed_value * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    rasterizer.seed(seed_value);
    shader_array.seed(seed_value * 7 + 3);
    $display("BENCH test %s seed %0d core period %0.3f ns, %0d scoreboard banks", test_name, seed_value, core_period,
             BANKS);

    power_on_reset();
    case (test_name)
      "scattered": run_scattered();
      "split_fill": run_split_fill();
      "bank_bits": run_bank_bits();
      "limit_replay": run_limit_replay();
      "tag_turn": run_tag_turn();
      "forwarding": run_forwarding();
      "resets": run_resets();
      "read_ahead": run_read_ahead();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of test");
    clock_gates.idle_stretch(128, {"the end of ", test_name});
    clock_gates.report();
    if (shader_array.accessed_quads != model.covered_quads_sent) begin
      fail($sformatf("pixel access: %0d covered quads sent since the last core reset, %0d accessed",
                     model.covered_quads_sent, shader_array.accessed_quads));
    end
    if (shader_array.credits != CREDITS) begin
      fail($sformatf("%0d completion credits held at the end, expected %0d", shader_array.credits, CREDITS));
    end
    $display("BENCH %0d quads in, %0d out, %0d warps, %0d grants, %0d held quads, %0d strays, %0d core cycles",
             model.quads_accepted_total, model.quads_sent_total, model.warps_out, model.grants, model.held_quads,
             model.stray_completions, model.cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
