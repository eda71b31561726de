`timescale 1ns / 1ps
`ifndef QDU_SCOREBOARD_BANKS
`define QDU_SCOREBOARD_BANKS 8
`endif

// Testbench of RING_FULL_CYCLES while a new warp waits for its ID
module qdu_ring_full_tb;
  import qdu_tb_pkg::*;

  localparam int BANKS = `QDU_SCOREBOARD_BANKS;
  localparam int READY_DELAY = 128;
  localparam real WATCHDOG_NS = 1.0e5;
  localparam int IDLE_LIMIT = 20000;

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

  string test_name = "all";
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

  task automatic wait_warps(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (model.warps_out < count) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d warps sent after %0d cycles; %s", what, model.warps_out, count, limit,
                       shader_array.stuck_report()));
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

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb.access(1'b1, address, data, 4'hF, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write of %08h to %03h ended with error %0d, aborted %0d", data, address, error, aborted));
    end
  endtask

  // The access starts at an APB edge, and the core cycle of that edge marks the read
  task automatic timed_read(input logic [11:0] address, output logic [31:0] data, output int cycle);
    @(posedge apb_clk);
    cycle = model.cycle;
    apb_read(address, data);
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

  // Waits for a warp ID
  localparam int IDS = 256;
  localparam int GROUP_SPACING = 7;
  localparam int FIRST_READ_DELAY = 50;
  localparam int READ_INTERVAL = 800;
  localparam int IDLE_INTERVAL = 400;

  // Each read samples the counter one core edge early or late as the request synchronizer
  // resolves, and the core edges between two APB edges vary by one, so the rise may differ from
  // the counted cycles by two.
  localparam int RISE_TOLERANCE = 2;

  // A waiting sub-group is replayed every fourth cycle. The bound allows a period of three to five.
  localparam int STALL_PERIOD_MIN = 3;
  localparam int STALL_PERIOD_MAX = 5;

  // Every group takes a scoreboard index of its own, so no quad is ever held
  int next_index = 0;

  task automatic push_single(input int primitive_number);
    if (next_index >= 1024) begin
      fail("the run needs more than the 1,024 scoreboard indices");
    end
    rasterizer.push_group(4'b0001, quad(next_index % 32, next_index / 32, 4'hF, primitive_number), quad(0, 0, 0, 0),
                          quad(0, 0, 0, 0), quad(0, 0, 0, 0), GROUP_SPACING);
    next_index++;
  endtask

  task automatic wait_quads(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (model.quads_in < count) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d quads taken after %0d cycles", what, model.quads_in, count, limit));
      end
    end
  endtask

  task automatic expect_ids_in_use(input int expected, input string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (int'(status[24:16]) != expected) begin
      fail($sformatf("%s: STATUS %08h shows %0d IDs in use, expected %0d", what, status, status[24:16], expected));
    end
  endtask

  // One more group, whose warp cannot open, and the two counters read twice during its wait
  task automatic measure_wait(input string what, input int primitive_number, input logic [31:0] ring_before);
    logic [31:0] ring_first;
    logic [31:0] ring_second;
    logic [31:0] stall_first;
    logic [31:0] stall_second;
    int ring_start;
    int ring_end;
    int stall_start;
    int stall_end;
    int warps_before;
    int ring_cycles;
    int ring_rise;
    int stall_cycles;
    int stall_rise;

    warps_before = model.warps_out;
    push_single(primitive_number);
    wait_quads(model.quads_in + 1, 200, {what, ", the waiting group"});

    core_cycles(FIRST_READ_DELAY);
    timed_read(REG_RING_FULL_CYCLES, ring_first, ring_start);
    timed_read(REG_STALL_CYCLES, stall_first, stall_start);
    core_cycles(READ_INTERVAL);
    timed_read(REG_RING_FULL_CYCLES, ring_second, ring_end);
    timed_read(REG_STALL_CYCLES, stall_second, stall_end);

    ring_cycles = ring_end - ring_start;
    ring_rise = int'(ring_second - ring_first);
    stall_cycles = stall_end - stall_start;
    stall_rise = int'(stall_second - stall_first);
    $display("BENCH %s at %0d banks: RING_FULL_CYCLES %0d before the group, %0d and %0d, rise %0d in %0d core cycles",
             what, BANKS, ring_before, ring_first, ring_second, ring_rise, ring_cycles);
    $display("BENCH %s at %0d banks: STALL_CYCLES %0d and %0d, rise %0d in %0d core cycles", what, BANKS, stall_first,
             stall_second, stall_rise, stall_cycles);

    if (model.warps_out != warps_before) begin
      fail($sformatf("%s: %0d warps sent while the new warp had no ID", what, model.warps_out - warps_before));
    end
    if (ring_rise < ring_cycles - RISE_TOLERANCE || ring_rise > ring_cycles + RISE_TOLERANCE) begin
      fail($sformatf("%s: RING_FULL_CYCLES rose by %0d (%0d to %0d) between reads %0d core cycles apart, expected %0d to %0d",
                     what, ring_rise, ring_first, ring_second, ring_cycles, ring_cycles - RISE_TOLERANCE,
                     ring_cycles + RISE_TOLERANCE));
    end
    if (stall_rise * STALL_PERIOD_MAX < stall_cycles || stall_rise * STALL_PERIOD_MIN > stall_cycles) begin
      fail($sformatf("%s: STALL_CYCLES rose by %0d between reads %0d core cycles apart, expected %0d to %0d",
                     what, stall_rise, stall_cycles, stall_cycles / STALL_PERIOD_MAX, stall_cycles / STALL_PERIOD_MIN));
    end
  endtask

  // After the drain the count must stand still
  task automatic check_idle(input string what);
    logic [31:0] first;
    logic [31:0] second;
    int start;
    int finish;
    check_counters(what);
    timed_read(REG_RING_FULL_CYCLES, first, start);
    core_cycles(IDLE_INTERVAL);
    timed_read(REG_RING_FULL_CYCLES, second, finish);
    $display("BENCH %s at %0d banks, idle: RING_FULL_CYCLES %0d and %0d, %0d core cycles apart", what, BANKS, first,
             second, finish - start);
    if (second != first) begin
      fail($sformatf("%s: RING_FULL_CYCLES rose from %0d to %0d at idle, over %0d core cycles", what, first, second,
                     finish - start));
    end
  endtask

  // Ring full: the shader array holds every completion, so every ID is in flight
  task automatic run_ring_full();
    logic [31:0] ring_before;
    int primitive_number;
    int start_warps;

    wait_idle("before the ring fills");
    shader_array.configure(100, 100, 300, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    apb_read(REG_RING_FULL_CYCLES, ring_before);

    start_warps = model.warps_out;
    primitive_number = new_primitive(1);
    for (int group = 0; group < IDS; group++) begin
      push_single(primitive_number);
    end
    wait_warps(start_warps + IDS, IDS * GROUP_SPACING + 200, "ring full");
    core_cycles(20);
    expect_ids_in_use(IDS, "ring full");
    expect_register(REG_RING_FULL_CYCLES, ring_before, "ring full, no warp has waited yet, RING_FULL_CYCLES");

    measure_wait("ring full", primitive_number, ring_before);

    shader_array.hold_completions(1'b0);
    wait_idle("ring full");
    check_idle("ring full");
  endtask

  // Grant held: the ring has wrapped, every ID is in use again, and the oldest warp of the lap
  // has completed, so its ID has passed the ring tail while its grant waits at the grant port.
  task automatic run_grant_held();
    logic [31:0] ring_before;
    int primitive_number;
    int start_warps;
    int next_id;
    int waited;

    wait_idle("before the wrap");
    shader_array.configure(100, 100, 300, 1, 1, 1'b0);
    shader_array.hold_completions(1'b0);
    start_warps = model.warps_out;
    primitive_number = new_primitive(1);
    for (int group = 0; group < IDS; group++) begin
      push_single(primitive_number);
    end
    wait_warps(start_warps + IDS, IDS * GROUP_SPACING + 200, "wrap");
    wait_idle("wrap");
    if (model.warps_out < IDS) begin
      fail($sformatf("grant held: %0d warps sent since the reset, the ring has not wrapped", model.warps_out));
    end

    // A lap of held warps with grant_ready low
    shader_array.configure(100, 0, 300, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    next_id = model.warps_out % IDS;
    start_warps = model.warps_out;
    primitive_number = new_primitive(1);
    for (int group = 0; group < IDS; group++) begin
      push_single(primitive_number);
    end
    wait_warps(start_warps + IDS, IDS * GROUP_SPACING + 200, "grant held");
    core_cycles(20);
    expect_ids_in_use(IDS, "grant held, lap sent");

    // The oldest warp completes, and its grant is offered and not taken
    shader_array.release_warp(next_id);
    waited = 0;
    while (grant_valid !== 1'b1) begin
      core_cycles(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("grant held: no grant offered within 200 cycles of releasing warp ID %0d; %s", next_id,
                       shader_array.stuck_report()));
      end
    end
    if (int'(grant_id) != next_id) begin
      fail($sformatf("grant held: grant offered for ID %0d, expected the released ID %0d", grant_id, next_id));
    end
    core_cycles(20);
    if (grant_valid !== 1'b1 || grant_ready !== 1'b0) begin
      fail($sformatf("grant held: grant_valid %b grant_ready %b, expected the grant of ID %0d waiting", grant_valid,
                     grant_ready, next_id));
    end
    expect_ids_in_use(IDS, "grant held, grant waiting");
    apb_read(REG_RING_FULL_CYCLES, ring_before);
    $display("BENCH grant held: the grant of ID %0d waits at the grant port, and the next warp would take that ID",
             next_id);

    measure_wait("grant held", primitive_number, ring_before);

    shader_array.configure(100, 100, 300, 1, 1, 1'b0);
    shader_array.hold_completions(1'b0);
    wait_idle("grant held");
    check_idle("grant held");
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "all" && test_name != "ring_full" && test_name != "grant_held") begin
      $display("BENCH FAIL unknown test %s, expected ring_full, grant_held or all", test_name);
      $finish;
    end
    $display("BENCH test %s core period %0.3f ns, %0d scoreboard banks", test_name, core_period, BANKS);

    power_on_reset();
    apb_write(REG_TIMEOUT, 1);
    expect_register(REG_TIMEOUT, 1, "TIMEOUT");

    if (test_name == "all" || test_name == "ring_full") begin
      run_ring_full();
    end
    if (test_name == "all" || test_name == "grant_held") begin
      run_grant_held();
    end

    wait_idle("end of test");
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
