`timescale 1ns / 1ps
`ifndef QDU_SCOREBOARD_BANKS
`define QDU_SCOREBOARD_BANKS 8
`endif

// Testbench of the scattered workload alone, for its spread over seeds
module qdu_bank_tb;
  import qdu_tb_pkg::*;

  localparam int BANKS = `QDU_SCOREBOARD_BANKS;
  localparam int READY_DELAY = 128;
  localparam real WATCHDOG_NS = 1.0e5;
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
  int next_primitive = 1;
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

  // Register access, one requester at a time
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb.access(1'b0, address, 0, 4'h0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read of %03h ended with error %0d, aborted %0d", address, error, aborted));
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
    window_order(seed_value, order);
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

  // The scattered workload, for the seed given
  initial begin : main
    void'($value$plusargs("seed=%d", seed_value));
    rasterizer.seed(seed_value);
    shader_array.seed(seed_value * 7 + 3);
    $display("BENCH test %s seed %0d core period %0.3f ns, %0d scoreboard banks", test_name, seed_value, core_period,
             BANKS);

    power_on_reset();
    run_scattered();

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
