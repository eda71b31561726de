`timescale 1ns / 1ps
`ifndef QDU_SCOREBOARD_BANKS
`define QDU_SCOREBOARD_BANKS 8
`endif

// Top-level testbench of the quad dispatcher
module qdu_tb;
  import qdu_tb_pkg::*;

  localparam int BANKS = `QDU_SCOREBOARD_BANKS;
  localparam real WATCHDOG_NS = 1.5e5;
  localparam int IDLE_LIMIT = 20000;
  localparam int RELEASE_MARGIN = 64;
  localparam int MINIMUM_RESET_CYCLES = 4;
  localparam int READY_DELAY = 128;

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

  string test_name = "workload";
  int unsigned seed_value = 1;
  int unsigned random_state = 32'h1357_9BDF;
  int probe_position = 0;
  int next_primitive = 1;
  logic [11:0] timeout_setting = TIMEOUT_RESET;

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

  // Clock gate activity, while nothing is in flight
  qdu_clock_gate_check clock_gates (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .quad_ready  (quad_ready),
    .warp_valid  (warp_valid),
    .warp_ready  (warp_ready),
    .warp_qvalid (warp_qvalid),
    .empty       (model.unsent_count == 0 && model.ungranted_count == 0)
  );

  // Clock generators; the APB clock starts at a phase that no core edge meets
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

  // Last core edge, for resets timed against it
  realtime core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish; %s", shader_array.stuck_report()));
  end

  // The bench keeps to the minimum reset width itself
  realtime core_fall_time = 0.0;
  realtime apb_fall_time = 0.0;
  bit core_fall_seen = 1'b0;
  bit apb_fall_seen = 1'b0;
  int core_reset_falls = 0;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
    core_reset_falls++;
  end

  always @(posedge core_rst_n) begin
    if (core_fall_seen && $realtime - core_fall_time < MINIMUM_RESET_CYCLES * core_period - 0.001) begin
      fail($sformatf("bench held core_rst_n low for %0.3f ns, under %0d core cycles", $realtime - core_fall_time,
                     MINIMUM_RESET_CYCLES));
    end
  end

  always @(negedge apb_rst_n) begin
    apb_fall_time = $realtime;
    apb_fall_seen = 1'b1;
  end

  always @(posedge apb_rst_n) begin
    if (apb_fall_seen && $realtime - apb_fall_time < MINIMUM_RESET_CYCLES * apb_period - 0.001) begin
      fail($sformatf("bench held apb_rst_n low for %0.3f ns, under %0d APB cycles", $realtime - apb_fall_time,
                     MINIMUM_RESET_CYCLES));
    end
  end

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

  // quad_ready is sampled just after each edge, so the count names the edge that registered it
  always @(posedge core_clk) begin
    if (awaiting_ready && core_rst_n === 1'b1) begin
      edges_after_reset++;
      #(core_period * 0.1);
      if (awaiting_ready && quad_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        ready_edges = edges_after_reset;
        if (ready_edges < READY_DELAY) begin
          fail($sformatf("quad_ready rose at edge %0d after the core reset ended, before the %0d that %0d banks need",
                         ready_edges, READY_DELAY, BANKS));
        end
      end
    end
  end

  // Beats taken at the east port, logged while a test asks for them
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
  int port_cycle = 0;

  always @(posedge core_clk) begin
    port_cycle++;
    if (logging_beats && core_rst_n === 1'b1 && warp_valid === 1'b1 && warp_ready === 1'b1) begin
      beat_t beat;
      beat.cycle = port_cycle;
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

  // Quads of two serials left in one beat
  function automatic bit share_beat(input int first, input int second);
    return model.quad_warp(first) == model.quad_warp(second) &&
           model.quad_beat_cycle(first) == model.quad_beat_cycle(second);
  endfunction

  // Common steps
  task automatic fail(input string message);
    $display("BENCH FAIL test %s time %0t core cycle %0d: %s", test_name, $time, model.cycle, message);
    $finish;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge apb_clk);
  endtask

  function automatic int random_below(input int limit);
    return qdu_tb_pkg::random_below(random_state, limit);
  endfunction

  function automatic int new_primitive(input int step);
    next_primitive += step;
    return next_primitive;
  endfunction

  task automatic push(input logic [3:0] valid, input quad_spec_t lane0, input quad_spec_t lane1,
                      input quad_spec_t lane2, input quad_spec_t lane3, input int spacing);
    rasterizer.push_group(valid, lane0, lane1, lane2, lane3, spacing);
  endtask

  task automatic push_single(input int x, input int y, input logic [3:0] coverage, input int primitive_number, output int serial);
    serial = int'(rasterizer.next_serial);
    push(4'b0001, quad(x, y, coverage, primitive_number), quad(0, 0, 0, 0), quad(0, 0, 0, 0), quad(0, 0, 0, 0), 1);
  endtask

  // Four quads in a row, which always fall in four banks
  task automatic push_row(input int x, input int y, input logic [3:0] coverage, input int primitive_number, input int spacing);
    push(4'b1111, quad(x, y, coverage, primitive_number), quad(x + 1, y, coverage, primitive_number),
         quad(x + 2, y, coverage, primitive_number), quad(x + 3, y, coverage, primitive_number), spacing);
  endtask

  // A 2 x 2 block of quads, which also falls in four banks
  task automatic push_block(input int x, input int y, input logic [3:0] coverage, input int primitive_number, input int spacing);
    push(4'b1111, quad(x, y, coverage, primitive_number), quad(x + 1, y, coverage, primitive_number),
         quad(x, y + 1, coverage, primitive_number), quad(x + 1, y + 1, coverage, primitive_number), spacing);
  endtask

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
    push(valid, spec[0], spec[1], spec[2], spec[3], spacing);
  endtask

  // Long waits and register accesses run in one process each, so that
  // their bodies are not copied into every step of every test.
  bit sent_pending = 1'b0;
  int sent_serial = 0;
  int sent_limit = 0;
  string sent_what = "";

  initial begin
    forever begin
      int waited;
      wait (sent_pending);
      waited = 0;
      while (!model.quad_was_sent(sent_serial)) begin
        core_cycles(1);
        waited++;
        if (waited > sent_limit) begin
          fail($sformatf("%s: quad %0d not sent within %0d cycles (unsent %0d, warps in flight %0d); %s",
                         sent_what, sent_serial, sent_limit, model.unsent_count, model.ungranted_count,
                         shader_array.stuck_report()));
        end
      end
      sent_pending = 1'b0;
    end
  end

  task automatic wait_sent(input int serial, input int limit, input string what);
    sent_serial = serial;
    sent_limit = limit;
    sent_what = what;
    sent_pending = 1'b1;
    wait (!sent_pending);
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

  // Everything accepted has left, every warp is granted, every credit is back
  bit idle_pending = 1'b0;
  string idle_what = "";

  initial begin
    forever begin
      int waited;
      int quiet;
      wait (idle_pending);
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
          fail($sformatf("%s: not drained after %0d cycles: %0d groups queued, %0d quads unsent, %0d warps ungranted, %0d warps held by the shader array, %0d credits held, %0d pixel accesses pending; %s",
                         idle_what, IDLE_LIMIT, rasterizer.pending(), model.unsent_count, model.ungranted_count,
                         shader_array.held_warps(), model.partner_credits, shader_array.accesses.size(),
                         shader_array.stuck_report()));
        end
      end
      idle_pending = 1'b0;
    end
  end

  task automatic wait_idle(input string what);
    idle_what = what;
    idle_pending = 1'b1;
    wait (!idle_pending);
  endtask

  task automatic drain(input string what);
    shader_array.hold_completions(1'b0);
    wait_idle(what);
  endtask

  task automatic check_outputs_low(input string what);
    if (quad_ready !== 1'b0 || warp_valid !== 1'b0 || grant_valid !== 1'b0 || cmpl_credit !== 1'b0) begin
      fail($sformatf("%s: quad_ready %b warp_valid %b grant_valid %b cmpl_credit %b still active after core_rst_n fell",
                     what, quad_ready, warp_valid, grant_valid, cmpl_credit));
    end
  endtask

  // Register access
  // Requesters take the bus one access at a time. A test that needs the first
  // access after a reset reserves it, so that no waiting requester starts first.
  bit apb_busy = 1'b0;
  bit apb_reserved = 1'b0;

  task automatic claim_apb();
    while (apb_busy || apb_reserved) begin
      wait (!apb_busy && !apb_reserved);
    end
    apb_busy = 1'b1;
  endtask

  task automatic claim_apb_first();
    apb_reserved = 1'b1;
    while (apb_busy) begin
      wait (!apb_busy);
    end
    apb_busy = 1'b1;
    apb_reserved = 1'b0;
  endtask

  task automatic free_apb();
    apb_busy = 1'b0;
  endtask

  bit apb_pending = 1'b0;
  bit apb_call_write = 1'b0;
  logic [11:0] apb_call_address = '0;
  logic [31:0] apb_call_data = '0;
  logic [3:0] apb_call_strobes = '0;
  logic [31:0] apb_call_read_data = '0;
  bit apb_call_error = 1'b0;
  bit apb_call_aborted = 1'b0;
  int apb_call_resets = 0;
  bit apb_call_check = 1'b0;
  bit apb_tolerant = 1'b0;
  logic [31:0] apb_call_expected = '0;
  string apb_call_what = "";

  initial begin
    forever begin
      wait (apb_pending);
      apb_call_resets = core_reset_falls;
      apb.access(apb_call_write, apb_call_address, apb_call_data, apb_call_strobes, apb_call_read_data,
                 apb_call_error, apb_call_aborted);
      if ((apb_call_error || apb_call_aborted) && !apb_tolerant) begin
        fail($sformatf("%s of %03h ended with error %0d, aborted %0d", apb_call_write ? "write" : "read",
                       apb_call_address, apb_call_error, apb_call_aborted));
      end
      if (!apb_call_write && !apb_call_error && !apb_call_aborted && $isunknown(apb_call_read_data)) begin
        fail($sformatf("read of %03h returned unknown bits %h", apb_call_address, apb_call_read_data));
      end
      if (apb_call_check && !apb_call_error && !apb_call_aborted && apb_call_read_data !== apb_call_expected) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", apb_call_what, apb_call_address,
                       apb_call_read_data, apb_call_expected));
      end
      apb_call_check = 1'b0;
      apb_pending = 1'b0;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    claim_apb();
    apb_call_write = 1'b1;
    apb_call_address = address;
    apb_call_data = data;
    apb_call_strobes = strobes;
    apb_pending = 1'b1;
    wait (!apb_pending);
    free_apb();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    claim_apb();
    apb_call_write = 1'b0;
    apb_call_address = address;
    apb_call_data = '0;
    apb_call_strobes = '0;
    apb_pending = 1'b1;
    wait (!apb_pending);
    data = apb_call_read_data;
    free_apb();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    claim_apb();
    apb_call_write = 1'b0;
    apb_call_address = address;
    apb_call_data = '0;
    apb_call_strobes = '0;
    apb_call_check = 1'b1;
    apb_call_expected = expected;
    apb_call_what = what;
    apb_pending = 1'b1;
    wait (!apb_pending);
    free_apb();
  endtask

  task automatic set_timeout(input int value);
    apb_write(REG_TIMEOUT, value, 4'hF);
    if (!apb_call_error && !apb_call_aborted) begin
      timeout_setting = (value[11:0] == 0) ? 12'h001 : value[11:0];
    end
  endtask

  task automatic check_counters(input string what);
    expect_register(REG_QUADS_IN, model.quads_in, {what, ", QUADS_IN"});
    expect_register(REG_WARPS_OUT, model.warps_out, {what, ", WARPS_OUT"});
    expect_register(REG_GRANTS, model.grants, {what, ", GRANTS"});
    expect_register(REG_HELD_QUADS, model.held_quads, {what, ", HELD_QUADS"});
    expect_register(REG_STRAY_CMPL, model.stray_completions, {what, ", STRAY_CMPL"});
  endtask

  // Counters only count up between core resets
  // A read that ends OKAY although the core reset pin fell during it was acknowledged before
  // that reset, and a read that starts after a fall returns values from after it. Each read
  // therefore counts the falls as it starts, and only reads with equal counts are compared.
  int counter_last [16];
  int counter_resets [16];

  task automatic check_counter_rises(input logic [11:0] address, input string what);
    int index;
    int resets_at_start;
    logic [31:0] value;
    index = int'(address[5:2]);
    apb_read(address, value);
    resets_at_start = apb_call_resets;
    if (!apb_call_error && !apb_call_aborted) begin
      if (counter_resets[index] == resets_at_start && value < counter_last[index]) begin
        fail($sformatf("%s: counter %03h fell from %0d to %0d without a core reset before the second read started (%0d resets, %0d by its end)",
                       what, address, counter_last[index], value, resets_at_start, core_reset_falls));
      end
      counter_last[index] = int'(value);
      counter_resets[index] = resets_at_start;
    end
  endtask

  task automatic read_stalls(output int value);
    logic [31:0] data;
    apb_read(REG_STALL_CYCLES, data);
    value = int'(data);
  endtask

  task automatic check_status_idle(input string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[10:8] !== 3'd0 || status[24:16] !== 9'd0) begin
      fail($sformatf("%s: STATUS %08h at idle, expected ready with no open warp and no ID in use", what, status));
    end
  endtask

  // IDs in use on every STATUS read
  // The core performs a read at one of its edges between the setup phase and
  // PREADY, so the field must lie within the model's least lower and greatest
  // upper bound over those edges. A read that a core reset met, or that ended
  // with PSLVERR, may hold values from before the reset and is not judged.
  localparam int STATUS_POLL_GAP = 4;

  string status_what = "IDs in use";
  bit status_open = 1'b0;
  int status_first_cycle = 0;
  int status_falls = 0;
  int status_reads = 0;
  int status_exact_reads = 0;
  int status_widest = 0;
  int status_lower = 0;
  int status_upper = 0;

  task automatic check_status_read(input logic [31:0] status, input int first, input int last);
    int lower;
    int upper;
    int ids;
    if ($isunknown(status)) begin
      fail($sformatf("%s: STATUS read returned unknown bits %h", status_what, status));
    end
    if (status[31:25] != 0 || status[15:11] != 0 || status[7:1] != 0) begin
      fail($sformatf("%s: STATUS %08h sets unused bits", status_what, status));
    end
    model.id_bounds(first, last, lower, upper);
    ids = int'(status[24:16]);
    if (ids < lower || ids > upper) begin
      fail($sformatf("%s: STATUS %08h shows %0d IDs in use, the ports allow %0d to %0d over core cycles %0d to %0d",
                     status_what, status, ids, lower, upper, first, last));
    end
    status_lower = lower;
    status_upper = upper;
    status_reads++;
    status_exact_reads += (lower == upper);
    status_widest = upper - lower > status_widest ? upper - lower : status_widest;
  endtask

  // The setup phase is taken from the moment the requester drives it, which
  // may be mid-cycle, and the end from the middle of the cycle that ends the access.
  always @(apb_psel or apb_penable or apb_pwrite or apb_paddr) begin
    if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
      status_open = apb_pwrite === 1'b0 && apb_paddr[11:2] == REG_STATUS[11:2];
      status_first_cycle = model.cycle;
      status_falls = core_reset_falls;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      status_open = 1'b0;
    end else if (status_open && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      status_open = 1'b0;
      if (apb_pslverr === 1'b0 && core_reset_falls == status_falls && core_rst_n === 1'b1) begin
        check_status_read(apb_prdata, status_first_cycle, model.cycle);
      end
    end
  end

  // Background STATUS reads through every run, unless +status_poll=off
  bit status_poll_enabled = 1'b1;
  bit status_polling = 1'b0;

  initial begin
    forever begin
      logic [31:0] value;
      bit error;
      bit aborted;
      wait (status_polling);
      apb_cycles(STATUS_POLL_GAP);
      claim_apb();
      if (status_polling) begin
        apb.access(1'b0, REG_STATUS, 0, 0, value, error, aborted);
      end
      free_apb();
    end
  end

  task automatic stop_status_polling();
    status_polling = 1'b0;
    claim_apb();
    free_apb();
  endtask

  // First access after a reset: STATUS, until it ends OKAY
  // After a core reset the APB side refuses accesses for a few cycles, so the
  // read is repeated. After an APB reset the first one must end OKAY. The
  // caller holds the bus.
  task automatic status_after_reset(input string what, input bit core_domain, output logic [31:0] value);
    bit error;
    bit aborted;
    int checked;
    status_what = what;
    checked = status_reads;
    error = 1'b1;
    aborted = 1'b0;
    for (int attempt = 0; attempt < (core_domain ? 20 : 1) && (error || aborted); attempt++) begin
      apb.access(1'b0, REG_STATUS, 0, 0, value, error, aborted);
    end
    if (error || aborted) begin
      fail($sformatf("%s: STATUS reads kept ending with error %0d, aborted %0d", what, error, aborted));
    end
    if (status_reads != checked + 1) begin
      fail($sformatf("%s: the STATUS read that ended OKAY was not judged against the model", what));
    end
    $display("BENCH %s: STATUS %08h, %0d IDs in use, %0d to %0d allowed", what, value, value[24:16], status_lower,
             status_upper);
    status_what = "IDs in use";
  endtask

  // A lone quad opens a warp that only the timeout closes
  task automatic measure_timeout(output int latency);
    int serial;
    wait_idle("before a timeout probe");
    probe_position = (probe_position + 1) % 64;
    push_single(2048 + probe_position, 2048, 4'hF, new_primitive(1), serial);
    wait_sent(serial, 6000, "timeout probe");
    latency = model.quad_latency(serial);
    wait_idle("after a timeout probe");
  endtask

  task automatic expect_timeout(input int value, input string what);
    int latency;
    measure_timeout(latency);
    if (latency < value || latency > value + 20) begin
      fail($sformatf("%s: a lone quad left %0d cycles after acceptance, the core timeout should be %0d",
                     what, latency, value));
    end
  endtask

  // Nothing in flight, so a quad of a new primitive must not wait
  task automatic probe_no_wait(input int x, input int y, input string what);
    int serial;
    wait_idle(what);
    core_cycles(RELEASE_MARGIN + 8);
    push_single(x, y, 4'hF, new_primitive(1), serial);
    wait_sent(serial, 6000, what);
    if (model.quad_wait(serial)) begin
      fail($sformatf("%s: quad at (%0d, %0d) waits with nothing in flight, so the scoreboard kept a stale count",
                     what, x, y));
    end
    wait_idle(what);
  endtask

  // Core reset asserted between edges, with everything still driving
  // The pin stays low for the rest of its first cycle, cycles_held more cycles
  // and 0.3 of the next, so cycles_held of at least 4 keeps to the minimum width.
  task automatic core_reset(input real phase, input int cycles_held);
    @(posedge core_clk);
    #(core_period * phase);
    core_rst_n = 1'b0;
    #(core_period * 0.02);
    check_outputs_low("core reset");
    repeat (cycles_held + 1) begin
      @(posedge core_clk);
      #(core_period * 0.01);
      check_outputs_low("core reset held");
    end
    #(core_period * 0.29);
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
  endtask

  task automatic power_on_reset();
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_cycles(5);
    #1.7;
    apb_rst_n = 1'b1;
    core_cycles(20);
    #0.2;
    core_rst_n = 1'b1;
    wait_fill_ready("power-on reset");
    $display("BENCH power-on reset: quad_ready rose at edge %0d after the core reset ended", ready_edges);
  endtask

  // Workload: four quads a cycle, no overlap, alternating bank halves
  task automatic run_workload();
    int groups;
    int window;
    int west_start;
    int east_start;
    int west_count;
    int east_count;
    real west_rate;
    real east_rate;
    real rate;
    groups = 2700;
    window = 2000;
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int group = 0; group < groups; group++) begin
      int x;
      int y;
      y = (group % 32) + 32 * ((group / 256) % 8);
      x = 4 * ((group / 32) % 8) + 32 * ((group / 2048) % 4);
      push_row(x, y, 4'hF, 1 + group / 4, 1);
    end
    while (model.groups_accepted_total < 300) begin
      core_cycles(1);
    end
    west_start = model.quads_accepted_total;
    east_start = model.quads_sent_total;
    core_cycles(window);
    west_count = model.quads_accepted_total - west_start;
    east_count = model.quads_sent_total - east_start;
    west_rate = real'(west_count) / real'(window);
    east_rate = real'(east_count) / real'(window);
    rate = west_rate < east_rate ? west_rate : east_rate;
    $display("BENCH west %0d quads, east %0d quads in %0d cycles", west_count, east_count, window);
    $display("FIGURE quads_per_cycle %0.3f", rate);
    wait_idle("workload");
    check_counters("workload");
    expect_register(REG_STALL_CYCLES, 32'h0, "workload has no overlap, so no replay");
    expect_register(REG_RING_FULL_CYCLES, 32'h0, "workload never fills the ring");
    if (model.waits_seen != 0) begin
      fail($sformatf("workload: %0d quads carried warp_wait without any overlap", model.waits_seen));
    end
    if (rate < 4.0) begin
      fail($sformatf("sustained rate %0.3f quads per cycle, below the specified 4.0", rate));
    end
  endtask

  // One-pair fill
  // Group n+1 repeats the scoreboard indices of group n in the same primitive, so
  // it is not held but opens a second warp, and group n+2 fills the warp of n.
  // The write pair alternates with each accepted group, so n and n+2 sit in one
  // pair, which the groups after them, one a cycle, write at every other edge.
  // Group n+3 fills the second warp, which then waits behind the first.
  localparam int ONE_PAIR_FOLLOWERS = 12;

  task automatic measure_one_pair_fill(input int phase, output int latency, output int queued_latency);
    int primitive_number;
    int lone_serial;
    int first_serial;
    int alias_serial;
    int fill_serial;
    int queued_serial;
    int last_serial;
    int warp;
    int first_beat;
    int second_beat;
    int fill_edge;
    int queued_first_beat;
    int queued_second_beat;
    int queued_edge;

    wait_idle("one-pair fill");
    if (phase == 1) begin
      push_single(3000, 3000, 4'hF, new_primitive(1), lone_serial);
      wait_idle("one-pair fill");
    end
    primitive_number = new_primitive(1);
    first_serial = int'(rasterizer.next_serial);
    push_row(8, 2, 4'hF, primitive_number, 1);
    alias_serial = int'(rasterizer.next_serial);
    push_row(40, 2, 4'hF, primitive_number, 1);
    fill_serial = int'(rasterizer.next_serial);
    push_row(12, 3, 4'hF, primitive_number, 1);
    queued_serial = int'(rasterizer.next_serial);
    for (int group = 0; group < ONE_PAIR_FOLLOWERS; group++) begin
      push_row(16 + 4 * (group % 4), 4 + group / 4, 4'hF, new_primitive(1), 1);
    end
    last_serial = int'(rasterizer.next_serial) - 1;
    wait_idle("one-pair fill");

    // Groups back to back, and the measured warp made of n and n+2 alone
    for (int serial = first_serial; serial <= last_serial; serial += 4) begin
      if (model.quad_accept_cycle(serial) != model.quad_accept_cycle(first_serial) + (serial - first_serial) / 4 ||
          model.quad_group(serial) != model.quad_group(first_serial) + (serial - first_serial) / 4) begin
        fail($sformatf("one-pair fill: group of quad %0d accepted at cycle %0d, not one cycle after the group before it",
                       serial, model.quad_accept_cycle(serial)));
      end
    end
    warp = model.quad_warp(first_serial);
    for (int lane = 0; lane < 4; lane++) begin
      if (model.quad_warp(first_serial + lane) != warp || model.quad_warp(fill_serial + lane) != warp ||
          model.quad_warp(alias_serial + lane) == warp) begin
        fail($sformatf("one-pair fill: lane %0d of groups n, n+1 and n+2 left in warps %0d, %0d and %0d, expected n and n+2 in one warp",
                       lane, model.quad_warp(first_serial + lane), model.quad_warp(alias_serial + lane),
                       model.quad_warp(fill_serial + lane)));
      end
    end
    first_beat = model.quad_beat_cycle(first_serial) - 1;
    second_beat = model.quad_beat_cycle(fill_serial) - 1;
    if (second_beat < first_beat) begin
      first_beat = second_beat;
      second_beat = model.quad_beat_cycle(first_serial) - 1;
    end
    fill_edge = model.quad_accept_cycle(fill_serial);
    latency = second_beat - fill_edge;
    $display("BENCH one-pair fill, pair phase %0d: groups %0d and %0d in one buffer pair, group %0d in the west register at edge 0, beats at edges %0d and %0d",
             phase, model.quad_group(first_serial), model.quad_group(fill_serial), model.quad_group(fill_serial),
             first_beat - fill_edge, latency);

    // Warp of n+1 and n+3, sent next after the warp of n and n+2
    for (int lane = 0; lane < 4; lane++) begin
      if (model.quad_warp(alias_serial + lane) != warp + 1 || model.quad_warp(queued_serial + lane) != warp + 1) begin
        fail($sformatf("one-pair fill: lane %0d of groups n+1 and n+3 left in warps %0d and %0d, expected both in warp %0d, the next after that of n and n+2",
                       lane, model.quad_warp(alias_serial + lane), model.quad_warp(queued_serial + lane), warp + 1));
      end
    end
    queued_first_beat = model.quad_beat_cycle(alias_serial) - 1;
    queued_second_beat = model.quad_beat_cycle(queued_serial) - 1;
    if (queued_second_beat < queued_first_beat) begin
      queued_first_beat = queued_second_beat;
      queued_second_beat = model.quad_beat_cycle(alias_serial) - 1;
    end
    queued_edge = model.quad_accept_cycle(queued_serial);
    queued_latency = queued_second_beat - queued_edge;
    $display("BENCH one-pair fill, pair phase %0d: warp of groups %0d and %0d behind it, group %0d in the west register at edge 0, beats at edges %0d and %0d",
             phase, model.quad_group(alias_serial), model.quad_group(queued_serial), model.quad_group(queued_serial),
             queued_first_beat - queued_edge, queued_latency);
  endtask

  // Fill and release latencies without contention
  task automatic run_latency();
    int fill_worst;
    int one_pair_worst;
    int queued_worst;
    int grant_worst;
    int serial;
    int first_serial;
    int second_serial;
    int start_groups;
    int start_cycle;
    int stream_cycles;
    fill_worst = 0;
    grant_worst = 0;
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);

    // Fill latency over spacings and both buffer pairs
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        push_single(3000, 3000, 4'hF, new_primitive(1), serial);
      end
      for (int spacing = 1; spacing <= 3; spacing++) begin
        wait_idle("latency");
        push_row(8, 2, 4'hF, new_primitive(1), 1);
        push_row(12, 3, 4'hF, next_primitive, spacing);
        wait_idle("latency");
        $display("BENCH fill latency %0d at spacing %0d, pair phase %0d", model.last_fill_latency, spacing, parity);
        if (model.last_fill_latency > fill_worst) begin
          fill_worst = model.last_fill_latency;
        end
      end
    end

    // Halves from groups n and n+2, which the specification counts as contention
    one_pair_worst = 0;
    queued_worst = 0;
    for (int phase = 0; phase < 2; phase++) begin
      int latency;
      int queued_latency;
      measure_one_pair_fill(phase, latency, queued_latency);
      if (latency > one_pair_worst) begin
        one_pair_worst = latency;
      end
      if (queued_latency > queued_worst) begin
        queued_worst = queued_latency;
      end
    end

    // Grant of a warp without wait
    shader_array.hold_completions(1'b1);
    first_serial = int'(rasterizer.next_serial);
    push_block(40, 40, 4'hF, new_primitive(1), 1);
    push_row(44, 41, 4'hF, next_primitive, 1);
    wait_sent(first_serial, 500, "grant latency warp");
    core_cycles(20);
    shader_array.release_warp(model.quad_warp_id(first_serial));
    wait_idle("grant latency");
    $display("BENCH grant latency %0d, warp without wait", model.last_grant_latency);
    grant_worst = model.last_grant_latency;

    // Grant of a waiting warp that is the oldest
    first_serial = int'(rasterizer.next_serial);
    push_block(40, 40, 4'hF, new_primitive(1), 1);
    push_row(44, 41, 4'hF, next_primitive, 1);
    second_serial = int'(rasterizer.next_serial);
    push_block(40, 40, 4'hF, new_primitive(1), 1);
    push_row(48, 45, 4'hF, next_primitive, 1);
    wait_sent(second_serial, 500, "waiting warp");
    core_cycles(20);
    if (!model.quad_wait(second_serial)) begin
      fail("latency: a quad over an ungranted quad of another primitive left without warp_wait");
    end
    shader_array.release_warp(model.quad_warp_id(first_serial));
    while (model.ungranted_count > 1) begin
      core_cycles(1);
    end
    core_cycles(20);
    shader_array.release_warp(model.quad_warp_id(second_serial));
    wait_idle("grant latency");
    $display("BENCH grant latency %0d, waiting warp at the tail", model.last_grant_latency);
    if (model.last_grant_latency > grant_worst) begin
      grant_worst = model.last_grant_latency;
    end
    shader_array.hold_completions(1'b0);

    // A short group inside a stream keeps the rate
    start_groups = model.groups_accepted_total;
    for (int group = 0; group < 160; group++) begin
      int x;
      int y;
      y = group % 32;
      x = 4 * ((group / 32) % 8);
      if (group == 40) begin
        push(4'b0111, quad(x, y, 4'hF, next_primitive), quad(x + 1, y, 4'hF, next_primitive),
             quad(x + 2, y, 4'hF, next_primitive), quad(0, 0, 0, 0), 1);
      end else begin
        push_row(x, y, 4'hF, new_primitive(group % 2), 1);
      end
    end
    while (model.groups_accepted_total < start_groups + 60) begin
      core_cycles(1);
    end
    start_cycle = model.cycle;
    while (model.groups_accepted_total < start_groups + 140) begin
      core_cycles(1);
    end
    stream_cycles = model.cycle - start_cycle;
    $display("BENCH 80 groups after a short group took %0d cycles", stream_cycles);
    if (stream_cycles > 82) begin
      fail($sformatf("after a short group the stream took %0d cycles for 80 groups", stream_cycles));
    end
    wait_idle("short group stream");

    $display("FIGURE fill_latency_cycles %0d", fill_worst);
    $display("NOTE fill_latency_cycles covers warps whose halves come from consecutive groups");
    $display("FIGURE fill_latency_one_pair_cycles %0d", one_pair_worst);
    $display("NOTE fill_latency_one_pair_cycles covers a warp whose halves come from groups n and n+2 under one group a cycle");
    $display("FIGURE fill_latency_queued_one_pair_cycles %0d", queued_worst);
    $display("NOTE fill_latency_queued_one_pair_cycles covers the warp of groups n+1 and n+3 queued behind that warp, which is contention and not held to the limit of 8");
    $display("FIGURE grant_latency_cycles %0d", grant_worst);
    if (fill_worst > 8) begin
      fail($sformatf("fill latency %0d cycles, over the specified 8", fill_worst));
    end
    if (one_pair_worst > 8) begin
      fail($sformatf("fill latency %0d cycles for halves in one buffer pair, over the specified 8", one_pair_worst));
    end
    if (queued_worst > 9) begin
      fail($sformatf("fill latency %0d cycles for the warp queued behind a one-pair warp, over the interface's 9", queued_worst));
    end
    if (grant_worst > 7) begin
      fail($sformatf("grant latency %0d cycles, over the specified 7", grant_worst));
    end
    check_counters("latency");
  endtask

  // Overlapping sprites with completions in any order
  task automatic overlap_sprites(input int count);
    shader_array.configure(80, 80, 16, 1, 12, 1'b1);
    for (int sprite = 0; sprite < count; sprite++) begin
      int x;
      int y;
      int primitive_number;
      x = 100 + random_below(4);
      y = 200 + random_below(4);
      primitive_number = new_primitive(1);
      push(4'b1111, quad(x, y, 4'(1 + random_below(15)), primitive_number), quad(x + 1, y, 4'(1 + random_below(15)), primitive_number),
           quad(x, y + 1, 4'(1 + random_below(15)), primitive_number), quad(x + 1, y + 1, 4'(1 + random_below(15)), primitive_number),
           1 + random_below(3));
    end
    drain("overlapping sprites");
  endtask

  // One primitive may sit twice on an entry, 64 pixels apart, without waiting
  task automatic aliasing();
    int primitive_number;
    int serial [5];
    shader_array.hold_completions(1'b1);
    primitive_number = new_primitive(1);
    push_single(5, 7, 4'hF, primitive_number, serial[0]);
    push_single(37, 7, 4'hF, primitive_number, serial[1]);
    push_single(5, 39, 4'hF, primitive_number, serial[2]);
    push_single(37, 39, 4'hF, new_primitive(1), serial[3]);
    push_single(69, 71, 4'b0000, new_primitive(1), serial[4]);
    wait_sent(serial[4], 2000, "aliasing");
    if (model.quad_wait(serial[1])) begin
      fail("aliasing: second quad of one primitive on an entry waits (false wait)");
    end
    if (!model.quad_wait(serial[2]) || !model.quad_wait(serial[3])) begin
      fail("aliasing: a third quad on an entry with count 2 did not wait");
    end
    drain("aliasing");

    // Disjoint coverage on one entry is no overlap
    shader_array.hold_completions(1'b1);
    push_single(9, 9, 4'b0011, new_primitive(1), serial[0]);
    push_single(41, 9, 4'b1100, new_primitive(1), serial[1]);
    wait_sent(serial[1], 2000, "disjoint coverage");
    if (model.quad_wait(serial[1])) begin
      fail("aliasing: quads with disjoint coverage on one entry waited");
    end
    drain("disjoint coverage");
  endtask

  // One entry updated by groups 1, 2 and 3 apart, in every lane pairing
  task automatic input_pairs();
    shader_array.configure(100, 100, 64, 4, 8, 1'b0);
    for (int distance = 1; distance <= 3; distance++) begin
      for (int lane_pair = 0; lane_pair < 4; lane_pair++) begin
        int first_lane;
        int last_lane;
        int primitive_number;
        int serial;
        quad_spec_t lanes [4];
        first_lane = lane_pair;
        last_lane = 3 - lane_pair;
        primitive_number = new_primitive(1);
        for (int step = 0; step <= distance; step++) begin
          for (int lane = 0; lane < 4; lane++) begin
            lanes[lane] = quad(160 + 4 * step + lane, 300 + 2 * step, 4'hF, (step == distance) ? primitive_number + 1 : primitive_number);
          end
          if (step == 0) begin
            lanes[first_lane] = quad(500 + first_lane, 501, 4'hF, primitive_number);
          end
          if (step == distance) begin
            lanes[last_lane] = quad(500 + first_lane, 501, 4'hF, primitive_number + 1);
            serial = int'(rasterizer.next_serial) + last_lane;
          end
          push(4'b1111, lanes[0], lanes[1], lanes[2], lanes[3], 1);
        end
        next_primitive = primitive_number + 1;
        wait_sent(serial, 2000, "input pairs");
        if (!model.quad_wait(serial)) begin
          fail($sformatf("groups %0d apart on one entry: the later quad has no warp_wait", distance));
        end
      end
      probe_no_wait(500 + distance, 501, "after input pairs");
    end
  endtask

  // Same position in groups n and n+2 while the warp of n is newest and open
  task automatic stale_compare();
    int primitive_number;
    int serial;
    set_timeout(400);
    for (int spacing = 1; spacing <= 2; spacing++) begin
      shader_array.hold_completions(1'b1);
      primitive_number = new_primitive(1);
      push_single(600, 600, 4'hF, primitive_number, serial);
      push(4'b0011, quad(600, 600, 4'hF, primitive_number + 1), quad(601, 600, 4'hF, primitive_number + 1),
           quad(0, 0, 0, 0), quad(0, 0, 0, 0), spacing);
      push_row(700, 601, 4'hF, primitive_number + 1, spacing);
      push(4'b0010, quad(0, 0, 0, 0), quad(601, 600, 4'hF, primitive_number + 2), quad(0, 0, 0, 0), quad(0, 0, 0, 0), spacing);
      next_primitive = primitive_number + 2;
      core_cycles(40);
      set_timeout(16);
      drain("stale compare");
      set_timeout(400);
    end
    set_timeout(TIMEOUT_RESET);
  endtask

  // Entry released while the input reads it, 0 to 12 cycles apart
  task automatic release_against_input();
    int first;
    int second;
    int serial;
    int primitive_number;
    set_timeout(16);
    for (int waiting = 0; waiting < 2; waiting++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        wait_idle("release against input");
        shader_array.hold_completions(1'b1);
        primitive_number = new_primitive(1);
        push_single(900, 900, 4'hF, primitive_number, first);
        if (waiting == 1) begin
          push_single(900, 900, 4'hF, primitive_number + 1, second);
        end else begin
          second = first;
        end
        next_primitive = primitive_number + 2;
        wait_sent(second, 500, "release against input");
        core_cycles(20);
        shader_array.release_warp(model.quad_warp_id(first));
        core_cycles(offset);
        push_single(900, 900, 4'hF, primitive_number + 2, serial);
        push_row(904, 901, 4'hF, primitive_number + 2, 1);
        wait_sent(serial, 500, "release against input");
        if (waiting == 1 && !model.quad_wait(serial)) begin
          fail($sformatf("entry with two quads in flight, one released %0d cycles earlier: new quad has no warp_wait", offset));
        end
        drain("release against input");
      end
      probe_no_wait(900, 900, "after releases against the input");
    end

    // Two releases of one entry 0 to 3 cycles apart
    for (int gap = 0; gap <= 3; gap++) begin
      shader_array.hold_completions(1'b1);
      primitive_number = new_primitive(1);
      push_single(950, 950, 4'hF, primitive_number, first);
      push_single(982, 950, 4'hF, primitive_number, second);
      wait_sent(second, 500, "two releases");
      core_cycles(20);
      shader_array.release_warp(model.quad_warp_id(first));
      core_cycles(gap);
      shader_array.release_warp(model.quad_warp_id(second));
      drain("two releases");
      probe_no_wait(950, 950, "after two releases");
    end
    set_timeout(TIMEOUT_RESET);
  endtask

  // Groups whose lanes share a bank are split, and a warp decrements one bank
  task automatic shared_banks();
    shader_array.configure(100, 100, 64, 1, 6, 1'b1);
    for (int round = 0; round < 6; round++) begin
      int primitive_number;
      primitive_number = new_primitive(1);
      push(4'b1111, quad(1000, 1000, 4'hF, primitive_number), quad(1004, 1000, 4'hF, primitive_number),
           quad(1008, 1002, 4'hF, primitive_number), quad(1000, 1000, 4'b0101, primitive_number + 1), 1);
      push(4'b1011, quad(1012, 1002, 4'hF, primitive_number + 1), quad(1016, 1000, 4'hF, primitive_number + 1),
           quad(0, 0, 0, 0), quad(1000 + 4 * round, 1000, 4'hF, primitive_number + 1), 1);
      next_primitive = primitive_number + 1;
    end
    drain("shared banks");
    probe_no_wait(1000, 1000, "after shared banks");
  endtask

  // All four slots open on one position; the fifth group has no room
  task automatic full_slots();
    set_timeout(4000);
    shader_array.hold_completions(1'b1);
    for (int group = 0; group < 7; group++) begin
      push_block(1100, 1100, 4'hF, new_primitive(1), 1);
    end
    core_cycles(200);
    set_timeout(16);
    drain("full slots");
    probe_no_wait(1100, 1100, "after full slots");
    probe_no_wait(1101, 1101, "after full slots");
    set_timeout(TIMEOUT_RESET);
  endtask

  // All four slots open with a free half, and the next groups fit them
  // Groups 0 to 3 sit on one block in four primitives, so each is held and
  // opens a warp. Groups 4 to 7 are rows on free positions, so each goes into
  // the oldest open warp with a free half and fills it. No warp may close
  // early, since every later group has a place.
  task automatic fitting_groups();
    int first_serial [8];
    int start_warps;
    int start_empty;
    logic [31:0] start_stalls;
    logic [31:0] stalls;

    wait_idle("fitting groups");
    set_timeout(4000);
    start_warps = model.warps_out;
    start_empty = model.warps_with_empty_half;
    apb_read(REG_STALL_CYCLES, start_stalls);

    // Four warps with half 0 used
    for (int group = 0; group < 4; group++) begin
      first_serial[group] = int'(rasterizer.next_serial);
      push_block(1100, 1100, 4'hF, new_primitive(1), 1);
    end
    core_cycles(60);
    if (model.warps_out != start_warps) begin
      fail($sformatf("fitting groups: %0d warps left while four warps were open with TIMEOUT 4000",
                     model.warps_out - start_warps));
    end

    // Group 4 fits the oldest warp
    first_serial[4] = int'(rasterizer.next_serial);
    push_row(1120, 1104, 4'hF, new_primitive(1), 1);
    wait_sent(first_serial[4] + 3, 200, "fitting groups");
    core_cycles(60);
    if (model.warps_out != start_warps + 1) begin
      fail($sformatf("fitting groups: %0d warps left after a group that fits the oldest of four open warps, expected 1",
                     model.warps_out - start_warps));
    end

    // Groups 5 to 7 fill the other three in turn
    for (int group = 5; group < 8; group++) begin
      first_serial[group] = int'(rasterizer.next_serial);
      push_row(1120 + 4 * (group - 4), 1104, 4'hF, new_primitive(1), 1);
    end
    wait_sent(first_serial[7] + 3, 200, "fitting groups");
    core_cycles(20);

    // Warp k holds groups k and k + 4, in ring order
    for (int group = 0; group < 8; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (model.quad_warp(first_serial[group] + lane) != model.quad_warp(first_serial[0]) + group % 4) begin
          fail($sformatf("fitting groups: lane %0d of group %0d left in warp %0d (ID %0d), expected warp %0d, the one of group %0d",
                         lane, group, model.quad_warp(first_serial[group] + lane),
                         model.quad_warp_id(first_serial[group] + lane),
                         model.quad_warp(first_serial[0]) + group % 4, group % 4));
        end
      end
    end
    if (model.warps_out != start_warps + 4 || model.warps_with_empty_half != start_empty) begin
      fail($sformatf("fitting groups: %0d warps left, %0d of them with an empty half, expected 4 full warps",
                     model.warps_out - start_warps, model.warps_with_empty_half - start_empty));
    end
    apb_read(REG_STALL_CYCLES, stalls);
    if (stalls != start_stalls) begin
      fail($sformatf("fitting groups: STALL_CYCLES rose from %0d to %0d, although every group had a place",
                     start_stalls, stalls));
    end
    set_timeout(TIMEOUT_RESET);
    drain("fitting groups");
  endtask

  task automatic run_overlap();
    shader_array.configure(100, 100, 64, 1, 6, 1'b1);
    overlap_sprites(60);
    aliasing();
    input_pairs();
    stale_compare();
    release_against_input();
    shared_banks();
    full_slots();
    fitting_groups();
    shader_array.configure(90, 90, 8, 1, 30, 1'b1);
    overlap_sprites(80);
    drain("overlap");
    check_counters("overlap");
  endtask

  // Fifteen quads on one pixel, then a sixteenth that must stall
  task automatic count_limit();
    int serial [16];
    int primitive_number;
    logic [31:0] stalls;
    set_timeout(16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    for (int quad_number = 0; quad_number < 16; quad_number++) begin
      push_single(1200, 1200, 4'b0001, new_primitive(1), serial[quad_number]);
    end
    wait_sent(serial[14], 2000, "count limit");
    core_cycles(300);
    if (model.quad_was_sent(serial[15])) begin
      fail("count limit: a sixteenth quad on one pixel left while fifteen were in flight");
    end
    apb_read(REG_STALL_CYCLES, stalls);
    if (stalls == 0) begin
      fail("count limit: STALL_CYCLES stayed 0 while a quad stalled");
    end
    shader_array.release_warp(model.quad_warp_id(serial[0]));
    wait_sent(serial[15], 500, "replay after a release");
    if (!model.quad_wait(serial[15])) begin
      fail("count limit: the replayed quad left without warp_wait");
    end
    drain("count limit");
    probe_no_wait(1200, 1200, "after the count limit");
    set_timeout(TIMEOUT_RESET);
  endtask

  // Decrements that meet a dropped read of their entry
  // A group stalls on a saturated pixel of bank 0, so its lane on a pixel of
  // bank 6 is read and dropped at every replay. Warps that hold the bank 6
  // pixel in lane 3 are released at eight cycles of that replay, so that one
  // decrement is ready in the cycle after a dropped read, and must not count
  // the dropped quad.
  task automatic dropped_read_release();
    int holder [8];
    int saturating [15];
    int stalled;
    int primitive_number;
    set_timeout(16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    primitive_number = new_primitive(1);

    // Lanes 0 to 2 of the holders fall in banks 1 to 3
    for (int warp = 0; warp < 8; warp++) begin
      int x;
      x = 1281 + 4 * warp;
      holder[warp] = int'(rasterizer.next_serial) + 3;
      push(4'b1111, quad(x, 1282, 4'b0001, primitive_number + warp), quad(x + 1, 1282, 4'b0001, primitive_number + warp),
           quad(x + 2, 1282, 4'b0001, primitive_number + warp), quad(1250, 1251, 4'b0001, primitive_number + warp), 1);
    end
    wait_sent(holder[7], 2000, "holders of a bank 6 pixel");
    for (int warp = 0; warp < 15; warp++) begin
      push_single(1260, 1262, 4'b0001, primitive_number + 8 + warp, saturating[warp]);
    end
    wait_sent(saturating[14], 2000, "saturated bank 0 pixel");
    core_cycles(20);

    stalled = int'(rasterizer.next_serial) + 1;
    push(4'b0011, quad(1260, 1262, 4'b0001, primitive_number + 23), quad(1250, 1251, 4'b0001, primitive_number + 23),
         quad(0, 0, 0, 0), quad(0, 0, 0, 0), 1);
    for (int offset = 0; offset < 8; offset++) begin
      core_cycles(40 + offset);
      shader_array.release_warp(model.quad_warp_id(holder[offset]));
    end
    core_cycles(100);
    if (model.quad_was_sent(stalled)) begin
      fail("dropped reads: a quad left behind a lane on a pixel with fifteen quads in flight");
    end
    shader_array.release_warp(model.quad_warp_id(saturating[0]));
    wait_sent(stalled, 500, "group behind the saturated pixel");
    next_primitive = primitive_number + 24;
    drain("dropped reads");
    probe_no_wait(1250, 1251, "after releases that met dropped reads");
    set_timeout(TIMEOUT_RESET);
  endtask

  // Tags cross 2048 and 4096; a new lap of a half waits for the last one.
  // Each quad waits for the timeout of its own warp, so that one release
  // frees exactly one tag. Every step between covered quads stays under 2048,
  // as the tag rule of the quad input asks.
  task automatic tag_halves();
    int serial [9];
    int laps [9] = '{2000, 2500, 3000, 4000, 4100, 4600, 6200, 8196, 8200};
    set_timeout(16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    for (int step = 0; step < 4; step++) begin
      push_single(1300 + 4 * step, 1300, 4'hF, laps[step], serial[step]);
      wait_sent(serial[step], 500, "tag halves");
    end

    // Tag 004 starts half 0 again while tag 7D0 is in flight
    push_single(1300 + 4 * 4, 1300, 4'hF, laps[4], serial[4]);
    core_cycles(200);
    if (model.quad_was_sent(serial[4])) begin
      fail("tag halves: tag 004 left while tag 7D0 of the last lap of its half was in flight");
    end
    shader_array.release_warp(model.quad_warp_id(serial[0]));
    wait_sent(serial[4], 500, "tag lap start");
    push_single(1300 + 4 * 5, 1300, 4'hF, laps[5], serial[5]);
    wait_sent(serial[5], 500, "tag lap continues");

    // Tag 838 starts half 1 again while 9C4, BB8 and FA0 are in flight
    push_single(1300 + 4 * 6, 1300, 4'hF, laps[6], serial[6]);
    core_cycles(200);
    if (model.quad_was_sent(serial[6])) begin
      fail("tag halves: tag 838 left while the last lap of its half was in flight");
    end
    shader_array.release_warp(model.quad_warp_id(serial[1]));
    shader_array.release_warp(model.quad_warp_id(serial[2]));
    core_cycles(100);
    if (model.quad_was_sent(serial[6])) begin
      fail("tag halves: tag 838 left while tag FA0 of the last lap of its half was in flight");
    end
    shader_array.release_warp(model.quad_warp_id(serial[3]));
    wait_sent(serial[6], 500, "second lap start");

    // Coverage 0 is not held by the tag halves, the next covered quad is
    push_single(1300 + 4 * 7, 1300, 4'b0000, laps[7], serial[7]);
    wait_sent(serial[7], 500, "coverage 0 across a tag half");
    push_single(1300 + 4 * 8, 1301, 4'hF, laps[8], serial[8]);
    core_cycles(200);
    if (model.quad_was_sent(serial[8])) begin
      fail("tag halves: tag 008 left while tags 004 and 1F4 of the last lap of its half were in flight");
    end
    shader_array.release_warp(model.quad_warp_id(serial[4]));
    shader_array.release_warp(model.quad_warp_id(serial[5]));
    wait_sent(serial[8], 500, "third lap start");
    next_primitive = laps[8] + 1;
    drain("tag halves");
    set_timeout(TIMEOUT_RESET);
  endtask

  // 256 warps in flight and a partner that holds every completion
  task automatic ring_full();
    logic [31:0] status;
    logic [31:0] ring_cycles;
    int primitive_number;
    int start_warps;
    wait_idle("before the ring fills");
    start_warps = model.warps_out;
    set_timeout(16);
    shader_array.configure(100, 100, 300, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    primitive_number = new_primitive(1);
    for (int group = 0; group < 520; group++) begin
      int x;
      int y;
      y = (group % 32);
      x = 1600 + 4 * ((group / 32) % 8);
      push_row(x, y, 1 << ((group / 256) % 4), primitive_number + group / 8, 1);
    end
    next_primitive = primitive_number + 520 / 8 + 1;
    wait_warps(start_warps + 256, 4000, "ring full");
    core_cycles(150);
    if (model.warps_out != start_warps + 256) begin
      fail($sformatf("ring full: %0d warps sent with 256 IDs in flight", model.warps_out - start_warps));
    end
    apb_read(REG_STATUS, status);
    if (status[24:16] != 9'd256) begin
      fail($sformatf("ring full: STATUS %08h shows %0d IDs in use, expected 256", status, status[24:16]));
    end
    apb_read(REG_RING_FULL_CYCLES, ring_cycles);
    if (ring_cycles < 30) begin
      fail($sformatf("ring full: RING_FULL_CYCLES is %0d after 150 cycles with no free ID", ring_cycles));
    end
    check_counter_rises(REG_RING_FULL_CYCLES, "ring full");
    drain("ring full");
    set_timeout(TIMEOUT_RESET);
  endtask

  // The east link stops until the input fills up
  task automatic buffer_full();
    int start_groups;
    int taken;
    int primitive_number;
    shader_array.configure(0, 100, 64, 1, 1, 1'b0);
    start_groups = model.groups_accepted_total;
    primitive_number = new_primitive(1);
    for (int group = 0; group < 200; group++) begin
      push_row(1800 + 4 * ((group / 32) % 8), group % 32, 4'hF, primitive_number + group / 4, 1);
    end
    next_primitive = primitive_number + 51;
    core_cycles(500);
    taken = model.groups_accepted_total - start_groups;
    $display("BENCH %0d groups taken with the east link stopped", taken);
    if (quad_ready !== 1'b0) begin
      fail("buffer full: quad_ready still high with the east link stopped for 500 cycles");
    end
    if (taken > 136) begin
      fail($sformatf("buffer full: %0d groups taken, more than the 128-group buffer holds", taken));
    end
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    drain("buffer full");
  endtask

  // TIMEOUT 0 is stored as the minimum
  task automatic minimum_timeout();
    int start_empty;
    int primitive_number;
    set_timeout(0);
    expect_register(REG_TIMEOUT, 32'h1, "TIMEOUT written 0");
    expect_timeout(1, "minimum timeout");
    start_empty = model.warps_with_empty_half;
    primitive_number = new_primitive(1);
    for (int group = 0; group < 40; group++) begin
      push_row(1900 + 4 * (group % 4), group % 8, 4'hF, primitive_number + group, 4);
    end
    next_primitive = primitive_number + 40;
    wait_idle("minimum timeout stream");
    if (model.warps_with_empty_half - start_empty != 40) begin
      fail($sformatf("minimum timeout: %0d of 40 lone groups left in a warp with an empty half",
                     model.warps_with_empty_half - start_empty));
    end
    set_timeout(TIMEOUT_RESET);
  endtask

  // Oldest warp holds one quad; younger overlapping sprites fill a small partner
  task automatic small_room();
    int oldest;
    int serial;
    int start_groups;
    int waited;
    set_timeout(4000);
    for (int order = 0; order < 2; order++) begin
      wait_idle("small room");
      shader_array.configure(100, 70, 2, 1, 20, order == 1);
      start_groups = model.groups_accepted_total;
      push_single(2200, 2200, 4'hF, new_primitive(1), oldest);
      for (int sprite = 0; sprite < 60; sprite++) begin
        push_block(2200, 2200, 4'hF, new_primitive(1), 1);
      end
      waited = 0;
      while (model.groups_accepted_total < start_groups + 61) begin
        core_cycles(1);
        waited++;
        if (waited > 8000) begin
          fail($sformatf("small room: deadlock, %0d of 61 groups taken, %0d warps held by the partner",
                         model.groups_accepted_total - start_groups, shader_array.held_warps()));
        end
      end
      wait_sent(oldest, 4000, "small room oldest warp");
      set_timeout(32);
      drain("small room");
      set_timeout(4000);
    end
    set_timeout(TIMEOUT_RESET);
  endtask

  task automatic run_limits();
    count_limit();
    check_counter_rises(REG_STALL_CYCLES, "after the count limit");
    dropped_read_release();
    tag_halves();
    check_counter_rises(REG_STALL_CYCLES, "after the tag halves");
    ring_full();
    check_counter_rises(REG_STALL_CYCLES, "after the ring filled");
    check_counter_rises(REG_RING_FULL_CYCLES, "after the ring filled");
    buffer_full();
    minimum_timeout();
    small_room();
    check_counter_rises(REG_STALL_CYCLES, "after the small partner");
    check_counter_rises(REG_RING_FULL_CYCLES, "after the small partner");
    drain("limits");
    check_counters("limits");
  endtask

  // Random traffic and back-pressure on every link
  bit traffic_done = 1'b0;

  task automatic random_traffic(input int groups, input int window_x, input int window_y);
    int primitive_number;
    primitive_number = new_primitive(1);
    for (int group = 0; group < groups; group++) begin
      quad_spec_t lanes [4];
      logic [3:0] valid;
      int roll;
      valid = (random_below(4) == 0) ? 4'(1 + random_below(15)) : 4'hF;
      roll = random_below(100);
      if (roll < 25) begin
        primitive_number = primitive_number + 1;
      end else if (roll < 27) begin
        primitive_number = primitive_number + 300 + random_below(700);
      end
      for (int lane = 0; lane < 4; lane++) begin
        int x;
        int y;
        int coverage;
        if (random_below(100) < 70) begin
          x = 3000 + random_below(window_x);
          y = 3000 + random_below(window_y);
        end else begin
          x = random_below(8192);
          y = random_below(8192);
        end
        coverage = (random_below(20) == 0) ? 0 : 1 + random_below(15);
        lanes[lane] = quad(x, y, 4'(coverage), primitive_number);
      end
      push(valid, lanes[0], lanes[1], lanes[2], lanes[3], (random_below(3) == 0) ? 1 + random_below(4) : 1);
      while (rasterizer.pending() > 6) begin
        core_cycles(1);
      end
    end
    next_primitive = primitive_number + 1;
  endtask

  task automatic random_knobs();
    while (!traffic_done) begin
      shader_array.configure(40 + random_below(61), 40 + random_below(61), 2 + random_below(40),
                             1, 1 + random_below(40), random_below(2) == 1);
      rasterizer.idle_percent = random_below(40);
      core_cycles(300 + random_below(400));
    end
  endtask

  task automatic random_registers();
    logic [31:0] value;
    while (!traffic_done) begin
      apb_cycles(20 + random_below(60));
      case (random_below(4))
        0: set_timeout(random_below(4) == 0 ? 0 : 1 + random_below(200));
        1: apb_read(REG_STATUS, value);
        2: check_counter_rises(REG_QUADS_IN + 12'(4 * random_below(7)), "counter during traffic");
        default: expect_register(REG_TIMEOUT, timeout_setting, "TIMEOUT during traffic");
      endcase
    end
  endtask

  task automatic random_strays();
    while (!traffic_done) begin
      int id;
      core_cycles(200 + random_below(300));
      if (random_below(2) == 0) begin
        id = model.completed_ungranted_id();
      end else begin
        id = (model.expected_id + 128 + random_below(64)) % 256;
        if (model.expected_id < 0 || model.id_in_flight(id)) begin
          id = -1;
        end
      end
      if (id >= 0) begin
        shader_array.send_completion(id);
      end
    end
  endtask

  // Either domain reset at random times; registers and traffic go on
  // The first access that starts after each reset reads STATUS. Accesses in
  // flight at the reset go on as before.
  task automatic random_resets();
    logic [31:0] status;
    while (!traffic_done) begin
      core_cycles(700 + random_below(1500));
      if (traffic_done) begin
        break;
      end
      if (random_below(3) == 0) begin
        $display("BENCH APB reset at core cycle %0d", model.cycle);
        apb_reset(0.1 + 0.8 * real'(random_below(100)) / 100.0, MINIMUM_RESET_CYCLES + random_below(3));
        timeout_setting = TIMEOUT_RESET;
        claim_apb_first();
        status_after_reset("first read after a random APB reset", 1'b0, status);
      end else begin
        $display("BENCH core reset at core cycle %0d", model.cycle);
        core_reset(0.05 + 0.9 * real'(random_below(100)) / 100.0, MINIMUM_RESET_CYCLES + random_below(20));
        claim_apb_first();
        status_after_reset("first read after a random core reset", 1'b1, status);
      end
      free_apb();
    end
  endtask

  task automatic run_random(input int groups, input int window_x, input int window_y, input bit with_resets);
    traffic_done = 1'b0;
    apb_tolerant = with_resets;
    fork
      begin
        random_traffic(groups, window_x, window_y);
        traffic_done = 1'b1;
      end
      random_knobs();
      random_registers();
      random_strays();
      if (with_resets) begin
        random_resets();
      end
    join
    apb_tolerant = 1'b0;
    wait_fill_ready("random");
    rasterizer.idle_percent = 0;
    shader_array.configure(100, 100, 64, 1, 4, 1'b1);
    drain("random");
    check_counters("random");
    check_status_idle("random");
  endtask

  // Resets of either domain in mid-traffic, at access phases, and after
  task automatic traffic_background(input int groups);
    int primitive_number;
    primitive_number = new_primitive(1);
    for (int group = 0; group < groups; group++) begin
      push_row(3400 + 4 * random_below(4), 3400 + random_below(8), 4'(1 + random_below(15)),
               primitive_number + group / 3, 1);
    end
    next_primitive = primitive_number + groups / 3 + 1;
  endtask

  task automatic core_reset_in_traffic();
    real phases [4] = '{0.1, 0.35, 0.6, 0.9};
    logic [31:0] value;
    bit error;
    bit aborted;
    for (int round = 0; round < 4; round++) begin
      shader_array.configure(90, 90, 16, 1, 10, 1'b1);
      traffic_background(200);
      core_cycles(150 + 37 * round);
      claim_apb();
      fork
        core_reset(phases[round], 10 + round);
        apb.access(1'b0, REG_QUADS_IN, 0, 0, value, error, aborted);
      join
      // Offered from the first cycle after the reset ends, enough to reuse every buffer slot
      traffic_background(160);
      status_after_reset($sformatf("first read after a core reset in traffic, phase %0.2f", phases[round]), 1'b1, value);
      free_apb();
      wait_fill_ready("core reset in traffic");
      core_cycles(3);
      if (round == 1) begin
        shader_array.send_completion(100);
        shader_array.send_completion(200);
      end
      drain("core reset in traffic");
      check_counters("after core reset");
    end
  endtask

  task automatic saturated_pixel_reset();
    int serial;
    logic [31:0] status;
    set_timeout(16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    for (int quad_number = 0; quad_number < 16; quad_number++) begin
      push_single(3600, 3600, 4'hF, new_primitive(1), serial);
    end
    core_cycles(400);
    claim_apb();
    core_reset(0.45, 6);
    status_after_reset("first read after a core reset with a saturated pixel", 1'b1, status);
    free_apb();
    wait_fill_ready("reset after a saturated pixel");
    shader_array.hold_completions(1'b0);
    expect_timeout(16, "core copy after a core reset");
    probe_no_wait(3600, 3600, "first quad after a reset of a saturated pixel");
    set_timeout(TIMEOUT_RESET);
  endtask

  // APB reset alone while the core streams at full rate
  task automatic apb_reset_in_traffic();
    int start_groups;
    int stalls;
    logic [31:0] status;
    set_timeout(96);
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int group = 0; group < 600; group++) begin
      push_row(4 * ((group / 32) % 8), (group % 32) + 64, 4'hF, new_primitive(group % 2), 1);
    end
    core_cycles(100);
    start_groups = model.groups_accepted_total;
    stalls = 0;
    claim_apb();
    fork
      begin
        apb_reset(0.55, MINIMUM_RESET_CYCLES);
        status_after_reset("first read after an APB reset in a full-rate stream", 1'b0, status);
      end
      repeat (300) begin
        @(posedge core_clk);
        if (quad_ready !== 1'b1) begin
          stalls++;
        end
      end
    join
    free_apb();
    if (stalls != 0) begin
      fail($sformatf("APB reset alone: quad_ready fell for %0d cycles of a full-rate stream", stalls));
    end
    if (model.groups_accepted_total - start_groups < 290) begin
      fail($sformatf("APB reset alone: only %0d groups taken in 300 cycles", model.groups_accepted_total - start_groups));
    end
    timeout_setting = TIMEOUT_RESET;
    wait_idle("APB reset in traffic");
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after an APB reset");
    expect_timeout(TIMEOUT_RESET, "core copy after an APB reset");
  endtask

  // APB reset alone while the partner holds 40 warps, so the count is known
  task automatic apb_reset_with_ids_held();
    int start_warps;
    int primitive_number;
    logic [31:0] status;
    wait_idle("APB reset with IDs held");
    set_timeout(16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    start_warps = model.warps_out;
    primitive_number = new_primitive(1);
    for (int group = 0; group < 80; group++) begin
      push_row(3500 + 4 * ((group / 32) % 8), group % 32, 4'hF, primitive_number + group / 8, 1);
    end
    next_primitive = primitive_number + 11;
    wait_warps(start_warps + 40, 2000, "APB reset with IDs held");
    core_cycles(20);
    claim_apb();
    apb_reset(0.25, MINIMUM_RESET_CYCLES);
    timeout_setting = TIMEOUT_RESET;
    status_after_reset("first read after an APB reset with 40 warps held", 1'b0, status);
    free_apb();
    if (status[24:16] != 9'(model.ungranted_count)) begin
      fail($sformatf("APB reset with IDs held: STATUS %08h shows %0d IDs in use, expected the %0d warps held",
                     status, status[24:16], model.ungranted_count));
    end
    drain("APB reset with IDs held");
  endtask

  // APB reset asserted in the cycle in which apb_pready is 1, then an access that
  // starts in the first APB cycle after the reset ends. The pin must take
  // apb_pready down at once, so the requester never sees the cut access complete.
  // The new access is first seen in its setup phase while the synchronized reset
  // still holds, and must wait for the resend of TIMEOUT.
  task automatic apb_reset_at_ready();
    real fall_phases [3] = '{0.05, 0.5, 0.95};
    real rise_phases [3] = '{0.3, 0.9, 0.1};
    for (int round = 0; round < 6; round++) begin
      bit cut_write;
      logic [31:0] cut_data;
      logic [31:0] first_data;
      bit cut_error;
      bit cut_aborted;
      bit first_error;
      bit first_aborted;
      int first_waits;
      int expected;
      cut_write = (round % 2 == 0);
      wait_idle("APB reset at PREADY");
      set_timeout(96);
      claim_apb();
      @(posedge apb_clk);
      #(apb_period * 0.2);
      fork
        apb.access(cut_write, cut_write ? REG_TIMEOUT : REG_ID, 160, 4'hF, cut_data, cut_error, cut_aborted);
        begin
          wait (apb_pready === 1'b1);
          #(apb_period * fall_phases[round / 2]);
          if (apb_pready !== 1'b1) begin
            fail("APB reset at PREADY: apb_pready fell before the reset, so the reset missed its cycle");
          end
          apb_rst_n = 1'b0;
          #(apb_period * 0.01);
          if (apb_pready !== 1'b0) begin
            fail($sformatf("APB reset at PREADY: apb_pready %b after apb_rst_n fell in its cycle", apb_pready));
          end
        end
      join
      if (!cut_aborted) begin
        fail($sformatf("APB reset at PREADY: the cut %s ended with error %0d while its reset was asserted",
                       cut_write ? "TIMEOUT write" : "ID read", cut_error));
      end
      repeat (MINIMUM_RESET_CYCLES + 1) @(posedge apb_clk);
      #(apb_period * rise_phases[round / 2]);
      apb_rst_n = 1'b1;

      // Access in the first cycle after the reset, a read of TIMEOUT after a cut
      // write and a TIMEOUT write after a cut read
      first_waits = apb.wait_states;
      apb.access(!cut_write, REG_TIMEOUT, 200, 4'hF, first_data, first_error, first_aborted);
      first_waits = apb.wait_states - first_waits;
      free_apb();
      if (first_error || first_aborted) begin
        fail($sformatf("first access after an APB reset at PREADY: error %0d, aborted %0d", first_error,
                       first_aborted));
      end
      expected = cut_write ? TIMEOUT_RESET : 200;
      if (cut_write && first_data !== TIMEOUT_RESET) begin
        fail($sformatf("first access after an APB reset at PREADY read TIMEOUT %03h, expected the resent %03h",
                       first_data, TIMEOUT_RESET));
      end
      $display("BENCH APB reset %0.2f into the PREADY cycle of a%s, then a TIMEOUT %s with %0d wait states",
               fall_phases[round / 2], cut_write ? " TIMEOUT write" : "n ID read", cut_write ? "read" : "write",
               first_waits);
      timeout_setting = expected[11:0];
      expect_register(REG_TIMEOUT, expected, "TIMEOUT after an APB reset at PREADY");
      expect_timeout(expected, "core copy after an APB reset at PREADY");
    end
    set_timeout(TIMEOUT_RESET);
  endtask

  // Pulses of exactly the minimum width still reset each domain
  task automatic minimum_width_resets();
    int serial;
    int low_cycles;
    set_timeout(40);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    serial = int'(rasterizer.next_serial);
    push_block(3650, 3650, 4'hF, new_primitive(1), 1);
    wait_sent(serial, 500, "warp before a minimum core reset");
    core_cycles(20);

    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    #(core_period * 0.02);
    check_outputs_low("minimum core reset");
    #(core_period * (MINIMUM_RESET_CYCLES - 0.02));
    core_rst_n = 1'b1;

    // The scoreboard clear keeps the input closed
    low_cycles = 0;
    while (quad_ready !== 1'b1) begin
      core_cycles(1);
      low_cycles++;
      if (low_cycles > 2000) begin
        fail("minimum core reset: quad_ready did not rise within 2000 cycles");
      end
    end
    if (low_cycles < 128) begin
      fail($sformatf("minimum core reset: quad_ready back %0d cycles after the pin rose, so the scoreboard was not cleared",
                     low_cycles));
    end
    shader_array.hold_completions(1'b0);
    wait_idle("minimum core reset");
    check_counters("after a minimum core reset");
    expect_timeout(40, "configuration resent after a minimum core reset");

    // The APB side returns TIMEOUT to its reset value and resends it
    set_timeout(40);
    @(posedge apb_clk);
    #(apb_period * 0.4);
    apb_rst_n = 1'b0;
    #(apb_period * MINIMUM_RESET_CYCLES);
    apb_rst_n = 1'b1;
    timeout_setting = TIMEOUT_RESET;
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after a minimum APB reset");
    expect_timeout(TIMEOUT_RESET, "core copy after a minimum APB reset");
  endtask

  // Each domain reset at every phase of a register access
  task automatic resets_across_access();
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit aborted;
    int old_value;
    int new_value;
    int expected;
    old_value = 96;
    new_value = 16;
    for (int domain = 0; domain < 2; domain++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < 16; step++) begin
          real delay;
          bit next_error;
          bit next_aborted;
          wait_idle("reset across an access");
          if (write == 1) begin
            set_timeout(old_value);
          end
          delay = apb_period * (0.3 + 0.45 * step);
          error = 1'b0;
          aborted = 1'b0;
          claim_apb();
          @(posedge apb_clk);
          #(apb_period * 0.2);
          fork
            apb.access(write == 1, write == 1 ? REG_TIMEOUT : REG_ID, new_value, 4'hF, read_data, error, aborted);
            begin
              #(delay);
              if (domain == 0) begin
                core_rst_n = 1'b0;
                #(core_period * 0.02);
                check_outputs_low("core reset across an access");
                #(core_period * (step % 3 == 0 ? 4.4 : 30.4));
                core_rst_n = 1'b1;
              end else begin
                apb_rst_n = 1'b0;
                #(apb_period * 4.6);
                apb_rst_n = 1'b1;
              end
            end
          join

          // Access in the first cycle after the reset ends
          if (domain == 1) begin
            wait (apb_rst_n === 1'b1);
            apb.access(1'b0, REG_ID, 0, 0, value, next_error, next_aborted);
            if (next_error || next_aborted || value !== ID_VALUE) begin
              fail($sformatf("first access after an APB reset: error %0d, aborted %0d, ID %08h",
                             next_error, next_aborted, value));
            end
          end else begin
            if (write == 0 && !aborted && !error && read_data !== ID_VALUE) begin
              fail($sformatf("ID read across a core reset ended OKAY with %08h", read_data));
            end
            wait (core_rst_n === 1'b1);
            next_error = 1'b1;
            for (int attempt = 0; attempt < 20 && next_error; attempt++) begin
              apb.access(1'b0, REG_ID, 0, 0, value, next_error, next_aborted);
              if (!next_error && value !== ID_VALUE) begin
                fail($sformatf("first access after a core reset returned %08h", value));
              end
            end
            if (next_error) begin
              fail("accesses after a core reset kept ending with PSLVERR");
            end
          end
          free_apb();

          if (write == 1) begin
            if (domain == 1) begin
              expected = TIMEOUT_RESET;
            end else begin
              expected = (error || aborted) ? old_value : new_value;
            end
            $display("BENCH %s reset %0.2f ns into a TIMEOUT write: error %0d, aborted %0d, TIMEOUT %0d",
                     domain == 0 ? "core" : "APB", delay, error, aborted, expected);
            timeout_setting = expected[11:0];
            wait_fill_ready("reset across an access");
            expect_register(REG_TIMEOUT, expected, "TIMEOUT after a reset across its write");
            expect_timeout(expected, "core copy after a reset across a TIMEOUT write");
          end else begin
            $display("BENCH %s reset %0.2f ns into an ID read: error %0d, aborted %0d",
                     domain == 0 ? "core" : "APB", delay, error, aborted);
            wait_fill_ready("reset across an access");
          end
        end
      end
    end
    set_timeout(TIMEOUT_RESET);
  endtask

  // Completions for IDs that are not in flight are dropped and counted
  task automatic stray_completions();
    int serial;
    int id;
    int strays_before;
    set_timeout(16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    push_block(3700, 3700, 4'hF, new_primitive(1), 1);
    serial = int'(rasterizer.next_serial);
    push_block(3700, 3700, 4'hF, new_primitive(1), 1);
    wait_sent(serial, 500, "stray completions");
    core_cycles(20);
    id = model.quad_warp_id(serial);
    strays_before = model.stray_completions;

    // A shader array that keeps the access rules completes a held warp only after
    // every older grant has been taken, so the waiting warp's first completion is
    // sent out of turn here. Its own completion after the drain is a stray too.
    shader_array.send_completion(id);
    core_cycles(30);
    shader_array.send_completion(id);
    shader_array.send_completion((id + 100) % 256);
    shader_array.send_completion((id + 1) % 256);
    core_cycles(30);
    if (model.stray_completions - strays_before != 3) begin
      fail($sformatf("stray completions: model counted %0d of 3", model.stray_completions - strays_before));
    end
    drain("stray completions");
    check_counters("stray completions");

    // Completions for warps of before a core reset
    shader_array.hold_completions(1'b1);
    serial = int'(rasterizer.next_serial);
    push_block(3700, 3710, 4'hF, new_primitive(1), 1);
    push_block(3702, 3710, 4'hF, next_primitive, 1);
    wait_sent(serial, 500, "warp before a reset");
    core_cycles(20);
    id = model.quad_warp_id(serial);
    core_reset(0.7, 4);
    core_cycles(3);
    shader_array.send_completion(id);
    shader_array.send_completion((id + 1) % 256);
    wait_fill_ready("stray after reset");
    drain("stray after reset");
    check_counters("stray completions after a reset");
    set_timeout(TIMEOUT_RESET);
  endtask

  // TIMEOUT rewritten between 0x100 and 0x0FF while warps fill slowly
  task automatic timeout_during_traffic();
    int start_empty;
    int primitive_number;
    set_timeout(256);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    start_empty = model.warps_with_empty_half;
    primitive_number = new_primitive(1);
    fork
      for (int group = 0; group < 40; group++) begin
        push_row(3800 + 4 * (group % 8), 3800 + group % 4, 4'hF, primitive_number + group, 30);
      end
      for (int write = 0; write < 30; write++) begin
        set_timeout((write % 2 == 0) ? 12'h0FF : 12'h100);
        apb_cycles(random_below(3));
      end
    join
    next_primitive = primitive_number + 41;
    wait_idle("timeout during traffic");
    if (model.warps_with_empty_half != start_empty) begin
      fail($sformatf("timeout written between 0x100 and 0x0FF: %0d warps closed half empty after 30 cycles",
                     model.warps_with_empty_half - start_empty));
    end
    set_timeout(TIMEOUT_RESET);
  endtask

  task automatic run_resets();
    apb_reset_at_ready();
    core_reset_in_traffic();
    saturated_pixel_reset();
    apb_reset_in_traffic();
    apb_reset_with_ids_held();
    minimum_width_resets();
    resets_across_access();
    stray_completions();
    timeout_during_traffic();
    drain("resets");
    check_counters("resets");
  endtask

  // Reads with the APB clock at 8, 9 and 10 core periods
  // The read data crosses as a held level, so the number of core edges between
  // the core's load and the APB capture changes with the clock ratio.
  task automatic reads_at_clock_ratios();
    for (int ratio = 8; ratio <= 10; ratio++) begin
      claim_apb();
      apb_cycles(1);
      apb_period = ratio * core_period;
      apb_cycles(2);
      free_apb();
      expect_register(REG_ID, ID_VALUE, $sformatf("ID with the APB clock at %0d core periods", ratio));
      expect_register(REG_TIMEOUT, 32'(timeout_setting), $sformatf("TIMEOUT with the APB clock at %0d core periods", ratio));
      check_counters($sformatf("APB clock at %0d core periods", ratio));
    end
    claim_apb();
    apb_cycles(1);
    apb_period = 10.0;
    apb_cycles(2);
    free_apb();
  endtask

  // An access whose setup phase meets the core reset
  // The pin falls so that the core's synchronized reset lands at the last core
  // edge before the APB edge that starts the access. The APB side sees it two
  // edges later and ends the access at the edge after, so two wait states.
  task automatic access_meets_core_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits_before;
    realtime start_edge;
    realtime reset_edge;
    wait_idle("before a reset that meets an access");
    claim_apb();
    @(posedge apb_clk);
    start_edge = $realtime + apb_period;
    reset_edge = core_edge_time + $floor((start_edge - core_edge_time) / core_period) * core_period;
    if (start_edge - reset_edge < 0.05 || start_edge - reset_edge > core_period - 0.05) begin
      fail($sformatf("reset meeting an access: APB edge %0.3f ns too close to a core edge", start_edge));
    end
    waits_before = apb.wait_states;
    fork
      begin
        #(apb_period * 0.2);
        apb.access(1'b0, REG_ID, 0, 0, value, error, aborted);
      end
      begin
        #(reset_edge - 1.6 * core_period - $realtime);
        core_rst_n = 1'b0;
        #(core_period * 0.02);
        check_outputs_low("core reset meeting an access");
        #(core_period * 6.0);
        core_rst_n = 1'b1;
      end
    join
    free_apb();
    if (!error || aborted || apb.wait_states - waits_before != 2) begin
      fail($sformatf("ID read starting as the core reset lands: error %0d, aborted %0d after %0d wait states, expected PSLVERR after 2",
                     error, aborted, apb.wait_states - waits_before));
    end
    wait_fill_ready("reset meeting an access");
    expect_register(REG_ID, ID_VALUE, "ID after a reset that met an access");
  endtask

  // Register map
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit aborted;
    int primitive_number;
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_ID + 12'h3, ID_VALUE, "ID with low address bits");
    expect_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT reset value");
    check_status_idle("after reset");
    check_counters("after reset");
    expect_register(REG_STALL_CYCLES, 0, "STALL_CYCLES after reset");
    expect_register(REG_RING_FULL_CYCLES, 0, "RING_FULL_CYCLES after reset");

    // Writes and strobes
    apb_write(REG_ID, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    apb_write(REG_TIMEOUT, 32'h0000_0ABC, 4'hF);
    expect_register(REG_TIMEOUT, 32'h0000_0ABC, "TIMEOUT full write");
    apb_write(REG_TIMEOUT, 32'h0000_0123, 4'b0001);
    expect_register(REG_TIMEOUT, 32'h0000_0A23, "TIMEOUT low byte");
    apb_write(REG_TIMEOUT, 32'h0000_05FF, 4'b0010);
    expect_register(REG_TIMEOUT, 32'h0000_0523, "TIMEOUT second byte");
    apb_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b1100);
    expect_register(REG_TIMEOUT, 32'h0000_0523, "TIMEOUT upper bytes");
    apb_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'h0);
    expect_register(REG_TIMEOUT, 32'h0000_0523, "TIMEOUT without strobes");
    apb_write(REG_TIMEOUT + 12'h1, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_TIMEOUT, 32'h0000_0FFF, "TIMEOUT all ones, low address bits");
    apb_write(REG_TIMEOUT, 32'h0000_0000, 4'hF);
    expect_register(REG_TIMEOUT, 32'h0000_0001, "TIMEOUT written 0");
    apb_write(REG_TIMEOUT, 32'h0000_0100, 4'hF);
    apb_write(REG_TIMEOUT, 32'h0000_0000, 4'b0010);
    expect_register(REG_TIMEOUT, 32'h0000_0001, "TIMEOUT cleared by a byte write");
    apb_write(REG_TIMEOUT, 32'h0000_0030, 4'hF);
    timeout_setting = 12'h030;
    expect_timeout(48, "TIMEOUT 0x030 in the core");

    // Unknown addresses read 0 and ignore writes
    for (int address = 12; address < 4096; address += 500) begin
      logic [11:0] offset;
      offset = address[11:0] & 12'hFFC;
      if (offset == 12'h00C || offset >= 12'h02C) begin
        apb_write(offset, 32'hFFFF_FFFF, 4'hF);
        expect_register(offset, 32'h0, "unknown address");
      end
    end
    expect_register(12'hFFC, 32'h0, "last address");
    expect_register(REG_TIMEOUT, 32'h0000_0030, "TIMEOUT after writes elsewhere");
    apb_write(REG_QUADS_IN, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_QUADS_IN, model.quads_in, "QUADS_IN after a write");

    // STATUS with open warps and IDs in use
    set_timeout(4000);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    for (int group = 0; group < 3; group++) begin
      push_block(4000, 4000, 4'hF, new_primitive(1), 1);
    end
    core_cycles(100);
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[10:8] !== 3'd3 || status[24:16] !== 9'd3) begin
      fail($sformatf("STATUS %08h with three open warps, expected 3 open and 3 IDs in use", status));
    end
    for (int group = 0; group < 3; group++) begin
      push_block(4000, 4000, 4'hF, new_primitive(1), 1);
    end
    core_cycles(100);
    apb_read(REG_STATUS, status);
    if (status[10:8] !== 3'd4 || status[24:16] !== 9'd6 || model.warps_out != 2 + model.grants) begin
      fail($sformatf("STATUS %08h with six warps opened and four slots, expected 4 open and 6 IDs in use (%0d warps sent)",
                     status, model.warps_out - model.grants));
    end
    set_timeout(16);
    drain("status");
    check_status_idle("after draining");
    check_counters("after traffic");
    apb_read(REG_STALL_CYCLES, value);
    if (value == 0) begin
      fail("STALL_CYCLES stayed 0 after a fifth warp found every slot taken");
    end

    // Counters against the bench's counts after mixed traffic
    shader_array.configure(80, 80, 8, 1, 20, 1'b1);
    primitive_number = new_primitive(1);
    for (int group = 0; group < 120; group++) begin
      push_block(4100 + random_below(3), 4100 + random_below(3), 4'(1 + random_below(15)), primitive_number + group / 2, 1);
    end
    next_primitive = primitive_number + 61;
    core_cycles(200);
    shader_array.send_completion(33);
    drain("counters");
    check_counters("after mixed traffic");
    if (model.held_quads == 0) begin
      fail("mixed traffic made no held quad, so HELD_QUADS was not tested");
    end

    // Access during a long core reset ends with PSLVERR and does nothing
    claim_apb();
    fork
      begin
        @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1'b0;
        #(apb_period * 12.3);
        core_rst_n = 1'b1;
      end
      begin
        apb_cycles(6);
        apb.access(1'b1, REG_TIMEOUT, 32'h0000_0077, 4'hF, value, error, aborted);
        if (!error) begin
          fail("write during a long core reset ended without PSLVERR");
        end
      end
    join
    free_apb();
    wait_fill_ready("register test reset");
    expect_register(REG_TIMEOUT, 32'h0000_0010, "TIMEOUT after a write refused in core reset");
    check_counters("counters after a core reset");
    expect_register(REG_STALL_CYCLES, 0, "STALL_CYCLES after a core reset");
    access_meets_core_reset();
    reads_at_clock_ratios();
    set_timeout(TIMEOUT_RESET);
  endtask

  // Interlock cases
  // Selected by +case (letters a to d, all by default), as are the grant cases.
  // +tags=skip_half leaves the other half of the tag space out of case d, for a
  // negative run only.
  string selected_cases = "";
  bit skip_half = 1'b0;

  task automatic wait_granted(input int serial, input int limit, input string what);
    int waited;
    waited = 0;
    while (model.quad_grant_cycle(serial) < 0) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: the warp of quad %0d was not granted within %0d cycles; %s", what, serial, limit,
                       shader_array.stuck_report()));
      end
    end
  endtask

  // Covered quads on a spare position bring the tags close to the target in
  // legal steps, so that the next new primitive is the target
  task automatic advance_primitives(input int target);
    int serial;
    while (target - next_primitive > 1024) begin
      push_single(2300, 2300, 4'hF, new_primitive(1024), serial);
    end
    next_primitive = target - 1;
    wait_idle("tags advanced");
    core_cycles(16);
  endtask

  // Speculative update against a decrement
  // Entry E holds Q1, whose warp the partner holds back. Four open warps hold the
  // blocker position, so the group of a blocker quad and Q2 on E finds no warp and
  // closes the oldest. The east link is stopped with the dispatch queue full, so
  // no slot frees and the group replays every four cycles until the link starts
  // again. Q1's completion is released at 16 offsets around the group, and at some
  // of them the decrement of E wants to read at the edge after a read of Q2, whose
  // update is then dropped. A replay that reads E again exactly as the decrement
  // writes would hide a wrong count, which the repeated replays do not.
  localparam int DISPATCH_FILLERS = 5;
  localparam int SWEEP_FIRST_OFFSET = -10;
  localparam int SWEEP_OFFSETS = 16;
  localparam int SWEEP_REPEATS = 16;

  task automatic interlock_speculative();
    int entry_x = 102;
    int entry_y = 40;
    int blocker_x = 100;
    int blocker_y = 40;
    int spare_x = 101;
    int spare_y = 41;
    int held_q2 = 0;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    set_timeout(1024);
    shader_array.configure(100, 100, 240, 2, 2, 1'b0);
    apb_read(REG_STALL_CYCLES, stalls_before);
    for (int offset = SWEEP_FIRST_OFFSET; offset < SWEEP_FIRST_OFFSET + SWEEP_OFFSETS; offset++) begin
      for (int repeat_number = 0; repeat_number < SWEEP_REPEATS; repeat_number++) begin
        int first;
        int second;
        int serial;
        int slow_id;
        int primitive_number;
        wait_idle("speculative update");
        core_cycles(8);

        // Q1 and a blocker quad fill the warp that the partner holds back
        shader_array.hold_completions(1'b1);
        push_single(entry_x, entry_y, 4'hF, new_primitive(1), first);
        push_single(blocker_x, blocker_y, 4'hF, new_primitive(1), serial);
        wait_sent(first, 500, "speculative update, warp of Q1");
        slow_id = model.quad_warp_id(first);
        shader_array.hold_next_warps(1'b0);

        // Full warps wait for the stopped east link and fill the dispatch queue
        shader_array.warp_ready_percent = 0;
        for (int warp = 0; warp < DISPATCH_FILLERS; warp++) begin
          primitive_number = new_primitive(1);
          push_row(120 + 8 * (warp % 4), 44 + 2 * (warp / 4), 4'hF, primitive_number, 1);
          push_row(124 + 8 * (warp % 4), 44 + 2 * (warp / 4), 4'hF, primitive_number, 1);
        end
        core_cycles(20);

        // Four open warps on the blocker position, the last with a spare quad
        for (int warp = 0; warp < 3; warp++) begin
          push_single(blocker_x, blocker_y, 4'hF, new_primitive(1), serial);
        end
        primitive_number = new_primitive(1);
        push(4'b0011, quad(blocker_x, blocker_y, 4'hF, primitive_number), quad(spare_x, spare_y, 4'hF, primitive_number),
             quad(0, 0, 0, 0), quad(0, 0, 0, 0), 1);
        core_cycles(20);

        // Q2's group, then a held spare quad that fills the newest warp and closes them all
        primitive_number = new_primitive(1);
        if (offset <= 0) begin
          shader_array.release_warp(slow_id);
          core_cycles(-offset);
        end
        second = int'(rasterizer.next_serial) + 1;
        push(4'b0011, quad(blocker_x, blocker_y, 4'hF, primitive_number), quad(entry_x, entry_y, 4'hF, primitive_number),
             quad(0, 0, 0, 0), quad(0, 0, 0, 0), 1);
        push_single(spare_x, spare_y, 4'hF, new_primitive(1), serial);
        if (offset > 0) begin
          core_cycles(offset);
          shader_array.release_warp(slow_id);
        end
        core_cycles(40 - (offset > 0 ? offset : 0));
        shader_array.warp_ready_percent = 100;
        wait_sent(second, 500, "speculative update, Q2 on E, which a count left high by earlier repeats saturates");
        held_q2 += model.quad_wait(second);
      end
    end
    apb_read(REG_STALL_CYCLES, stalls_after);
    if (stalls_after - stalls_before < SWEEP_OFFSETS * SWEEP_REPEATS * 8) begin
      fail($sformatf("speculative update: %0d replay cycles in %0d groups, so Q2 did not replay repeatedly",
                     stalls_after - stalls_before, SWEEP_OFFSETS * SWEEP_REPEATS));
    end
    probe_no_wait(entry_x, entry_y, "entry E after the speculative update sweep");
    probe_no_wait(blocker_x, blocker_y, "blocker position after the speculative update sweep");
    set_timeout(TIMEOUT_RESET);
    $display("INFO interlock a: Q1 released %0d to %0d cycles after Q2's group, %0d times each, Q2 held %0d times, %0d replay cycles, entry E free after the sweep",
             SWEEP_FIRST_OFFSET, SWEEP_FIRST_OFFSET + SWEEP_OFFSETS - 1, SWEEP_REPEATS, held_q2, stalls_after - stalls_before);
  endtask

  // Pixel access against a grant
  // B is held behind A, so it may access P only once the grant of A's warp is
  // taken, and C arrives after the grant of B's warp. The partner's delays are 40
  // cycles until B's grant is taken and 0 after it. A partner that accesses at
  // the grant instead reaches P with C 16 cycles after B's grant, before A (30
  // cycles after it) and B (40).
  task automatic interlock_pixel_access();
    int x = 1400;
    int y = 1402;
    int serial_a;
    int serial_b;
    int serial_c;
    int cycle_a;
    int cycle_b;
    int cycle_c;
    set_timeout(1);
    shader_array.configure(100, 100, 240, 40, 40, 1'b0);
    shader_array.hold_completions(1'b1);
    push_single(x, y, 4'hF, new_primitive(1), serial_a);
    wait_sent(serial_a, 500, "pixel access, A");
    push_single(x, y, 4'hF, new_primitive(1), serial_b);
    wait_sent(serial_b, 500, "pixel access, B");
    if (!model.quad_wait(serial_b)) begin
      fail("pixel access: B left without warp_wait while the warp of A was held back");
    end
    core_cycles(20);
    shader_array.release_warp(model.quad_warp_id(serial_a));
    shader_array.release_warp(model.quad_warp_id(serial_b));
    wait_granted(serial_b, 2000, "pixel access, grant of B's warp");
    shader_array.set_delays(0, 0);
    shader_array.hold_completions(1'b0);
    push_single(x, y, 4'hF, new_primitive(1), serial_c);
    wait_idle("pixel access");
    cycle_a = shader_array.access_cycle(serial_a);
    cycle_b = shader_array.access_cycle(serial_b);
    cycle_c = shader_array.access_cycle(serial_c);
    if (cycle_a < 0 || cycle_b <= cycle_a || cycle_c <= cycle_b) begin
      fail($sformatf("pixel order: accesses to P by A, B and C at cycles %0d, %0d and %0d", cycle_a, cycle_b, cycle_c));
    end
    shader_array.set_delays(1, 1);
    set_timeout(TIMEOUT_RESET);
    $display("INFO interlock b: P accessed by A, B and C at cycles %0d, %0d and %0d, B's warp granted at %0d",
             cycle_a, cycle_b, cycle_c, model.quad_grant_cycle(serial_b));
  endtask

  // Replays against decrements
  // The oldest warp W0 is held back while younger warps on even rows, banks 0 to
  // 3, complete at once, so their decrements meet the input in every bank. The
  // last twelve younger warps before the ring fills are held back too. Once 256
  // IDs from W0 are out, the groups that replay on the full ring read the rows of
  // the first of the twelve, which leaves the replays no cycle for half of that
  // warp's decrements. The twelve are then released and W0 8 to 20 cycles later, so
  // that W0's completion is read only once the guard has let those decrements in.
  localparam int HELD_YOUNG_WARPS = 12;
  localparam int RING_STREAM_GROUPS = 2 * 255;

  // W0's completion is read after at most five decrement jobs leave the
  // scoreboard, one to free each of the four credits ahead of it and one for its
  // own read. The guard starts a waiting decrement within four cycles, so a job
  // of eight quads leaves within 32, and the path from release to grant adds 6.
  localparam int OLDEST_GRANT_BOUND = 5 * 32 + 6;

  task automatic interlock_ring_replays();
    int release_gaps [4] = '{8, 12, 16, 20};
    int worst = 0;
    set_timeout(16);
    shader_array.configure(100, 100, 240, 1, 4, 1'b0);
    for (int round = 0; round < 4; round++) begin
      int oldest;
      int oldest_id;
      int start_warps;
      int release_cycle;
      int grant_delay;
      logic [31:0] ring_before;
      logic [31:0] ring_after;
      wait_idle("replays against decrements");
      apb_read(REG_RING_FULL_CYCLES, ring_before);
      start_warps = model.warps_out;
      shader_array.hold_completions(1'b1);
      oldest = int'(rasterizer.next_serial);
      push_row(3000, 3030, 4'hF, new_primitive(1), 1);
      wait_sent(oldest, 500, "replays against decrements, W0");
      oldest_id = model.quad_warp_id(oldest);
      shader_array.hold_next_warps(1'b0);

      // 120 positions on 15 even rows, one primitive a warp, a group every other cycle
      for (int group = 0; group < RING_STREAM_GROUPS + 8; group++) begin
        int position;
        position = group % 120;
        if (group >= RING_STREAM_GROUPS) begin
          position = (RING_STREAM_GROUPS - 2 * HELD_YOUNG_WARPS) % 120;
        end
        push_row(3000 + 4 * (position % 8), 3000 + 2 * (position / 8), 4'hF, new_primitive(1 - group % 2), 2);
      end
      wait_warps(start_warps + 256 - HELD_YOUNG_WARPS, 6000, "replays against decrements, stream");
      shader_array.hold_next_warps(1'b1);
      wait_warps(start_warps + 256, 1000, "replays against decrements, ring of 256 IDs");
      core_cycles(20);
      if (model.warps_out != start_warps + 256) begin
        fail($sformatf("replays against decrements: %0d warps sent with W0 held back, 256 IDs allow 256",
                       model.warps_out - start_warps));
      end
      for (int warp = 256 - HELD_YOUNG_WARPS; warp < 256; warp++) begin
        shader_array.release_warp((oldest_id + warp) % 256);
      end
      core_cycles(release_gaps[round]);
      shader_array.release_warp(oldest_id);
      release_cycle = model.cycle;
      wait_granted(oldest, OLDEST_GRANT_BOUND, "replays against decrements, W0 released");
      grant_delay = model.quad_grant_cycle(oldest) - release_cycle;
      worst = grant_delay > worst ? grant_delay : worst;
      $display("BENCH W0 granted %0d cycles after its release, %0d cycles after twelve younger warps",
               grant_delay, release_gaps[round]);
      drain("replays against decrements");
      apb_read(REG_RING_FULL_CYCLES, ring_after);
      if (ring_after <= ring_before) begin
        fail($sformatf("replays against decrements: RING_FULL_CYCLES stayed at %0d with the ring full", ring_after));
      end
    end
    set_timeout(TIMEOUT_RESET);
    $display("INFO interlock c: W0 granted at most %0d cycles after its release behind the replays of a full ring (bound %0d)",
             worst, OLDEST_GRANT_BOUND);
  endtask

  // A full lap of tags at one port
  // S, the last tag of a half, sits on P in a warp that the partner holds back.
  // One quad a primitive then runs through the other half and back to S's half,
  // whose first quad must wait for S's decrement, and on to S's tag on P. The IDs
  // from S's warp fill only with eight quads a warp, so three older warps are
  // opened first and take four quads each after S.
  localparam int LAP_PIXEL_X = 2101;
  localparam int LAP_PIXEL_Y = 2074;

  function automatic quad_spec_t lap_quad(input int first_primitive, input int number, input int count);
    int primitive_number;
    int position;
    logic [11:0] tag;
    primitive_number = first_primitive + number;
    tag = skip_half ? 12'((first_primitive & 32'h800) + (number - 1) % 2048) : primitive_number[11:0];
    if (number == count) begin
      return tagged_quad(LAP_PIXEL_X, LAP_PIXEL_Y, 4'hF, primitive_number, tag);
    end
    position = (number + 1) % 768;
    return tagged_quad(2048 + position % 32, 2048 + position / 32, 4'hF, primitive_number, tag);
  endfunction

  task automatic interlock_tag_lap();
    int alias_x [4] = '{2104, 2136, 2104, 2136};
    int alias_y [4] = '{2076, 2076, 2108, 2108};
    int alias_serial [3];
    int slow_primitive;
    int slow;
    int count;
    int number;
    int change_serial;
    int last_serial;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    logic [31:0] ring_before;
    logic [31:0] ring_after;

    wait_idle("before the tag lap");
    set_timeout(256);
    shader_array.configure(100, 100, 240, 1, 4, 1'b0);
    slow_primitive = (next_primitive + 2) | 2047;
    advance_primitives(slow_primitive - 1);
    count = skip_half ? 2048 : 4096;

    // Three open warps on one entry, then S's group in a fourth
    shader_array.hold_completions(1'b1);
    void'(new_primitive(1));
    for (int warp = 0; warp < 3; warp++) begin
      push_single(alias_x[warp], alias_y[warp], 4'hF, next_primitive, alias_serial[warp]);
    end
    slow = int'(rasterizer.next_serial) + 1;
    push(4'b1111, quad(alias_x[3], alias_y[3], 4'hF, slow_primitive), quad(LAP_PIXEL_X, LAP_PIXEL_Y, 4'hF, slow_primitive),
         lap_quad(slow_primitive, 1, count), lap_quad(slow_primitive, 2, count), 1);
    for (number = 3; number < 19; number += 4) begin
      push(4'b1111, lap_quad(slow_primitive, number, count), lap_quad(slow_primitive, number + 1, count),
           lap_quad(slow_primitive, number + 2, count), lap_quad(slow_primitive, number + 3, count), 1);
    end
    wait_sent(slow, 500, "tag lap, S");
    for (int warp = 0; warp < 3; warp++) begin
      shader_array.release_warp(model.quad_warp_id(alias_serial[warp]));
    end
    shader_array.hold_next_warps(1'b0);

    // The rest of the lap
    change_serial = -1;
    for (number = 19; number <= count; number += 4) begin
      quad_spec_t lanes [4];
      logic [3:0] valid;
      valid = '0;
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = quad(0, 0, 0, 0);
        if (number + lane <= count) begin
          valid[lane] = 1'b1;
          lanes[lane] = lap_quad(slow_primitive, number + lane, count);
          if (number + lane == 2049) begin
            change_serial = int'(rasterizer.next_serial) + lane;
          end
        end
      end
      last_serial = int'(rasterizer.next_serial) + $countones(valid) - 1;
      push(valid, lanes[0], lanes[1], lanes[2], lanes[3], 1);
    end
    next_primitive = slow_primitive + count;

    if (skip_half) begin
      // Nothing stalls, and the reference model judges the wait flag of S's tag on P
      wait_sent(last_serial, 8000, "tag lap without the other half");
    end else begin
      int waited;
      waited = 0;
      while (!model.quad_accepted(change_serial)) begin
        core_cycles(1);
        waited++;
        if (waited > 8000) begin
          fail($sformatf("tag lap: the first quad back in the half of S not taken within 8000 cycles; %s",
                         shader_array.stuck_report()));
        end
      end
      apb_read(REG_STALL_CYCLES, stalls_before);
      apb_read(REG_RING_FULL_CYCLES, ring_before);
      core_cycles(300);
      apb_read(REG_STALL_CYCLES, stalls_after);
      apb_read(REG_RING_FULL_CYCLES, ring_after);
      if (model.quad_was_sent(change_serial)) begin
        fail($sformatf("tag lap: quad %0d (tag %03h) left while S (tag %03h) of the last lap of its half was held back",
                       change_serial, (slow_primitive + 2049) & 12'hFFF, slow_primitive & 12'hFFF));
      end
      if (stalls_after <= stalls_before) begin
        fail($sformatf("tag lap: STALL_CYCLES stayed at %0d while the change of half waited", stalls_after));
      end
      if (ring_after != ring_before) begin
        fail($sformatf("tag lap: RING_FULL_CYCLES rose from %0d to %0d, so the ring and not the tag half stopped the input",
                       ring_before, ring_after));
      end
    end
    shader_array.release_warp(model.quad_warp_id(slow));
    wait_sent(last_serial, 8000, "tag lap, S's tag back on P");
    if (!skip_half && model.quad_beat_cycle(change_serial) <= model.quad_grant_cycle(slow)) begin
      fail($sformatf("tag lap: quad %0d left at cycle %0d, before the grant of S's warp at %0d", change_serial,
                     model.quad_beat_cycle(change_serial), model.quad_grant_cycle(slow)));
    end
    drain("tag lap");
    set_timeout(TIMEOUT_RESET);
    $display("INFO interlock d: tags %03h round to %03h over %0d primitives, the change of half waited for S's grant (%0d stall cycles)",
             slow_primitive & 12'hFFF, (slow_primitive + count) & 12'hFFF, count, stalls_after - stalls_before);
  endtask

  task automatic run_interlock();
    string letters;
    letters = (selected_cases == "") ? "abcd" : selected_cases;
    for (int index = 0; index < letters.len(); index++) begin
      case (letters[index])
        "a": interlock_speculative();
        "b": interlock_pixel_access();
        "c": interlock_ring_replays();
        "d": interlock_tag_lap();
        default: fail($sformatf("unknown interlock case %s", letters.substr(index, index)));
      endcase
    end
    drain("interlock");
    check_counters("interlock");
  endtask

  // Grant cases
  // Case a holds grant_ready low while the ring wraps, case b takes the table port
  // with a completion at every edge while warps wait to be sent.
  localparam int WRAP_WARPS = 300;
  localparam int GRANT_HOLD_CYCLES = 400;

  // Groups of a full-rate stream that overlaps nothing in flight: 256 groups
  // cover the 1,024 scoreboard indices, and each further 256 take another pixel.
  // Groups 2k and 2k + 1 fill one warp, on even and odd rows, so in eight banks.
  task automatic push_disjoint(input int group, input int x_base, input int primitive_number, input int spacing);
    push_row(x_base + 4 * ((group / 32) % 8), group % 32, 4'(1 << ((group / 256) % 4)), primitive_number, spacing);
  endtask

  // Grants held while the ring wraps
  // The partner has room for more than 256 warps, completes every warp in order
  // with its four credits and takes no grant for GRANT_HOLD_CYCLES. The first
  // grants fill the grant queue and their IDs pass the tail, then completions
  // wait and credits stop. With 256 warps held no further warp may leave, and
  // the shader array model fails on any ID that it still holds. With waits,
  // warps 200 to 219 hold two quads over quads of warps 50 to 69, so they wait
  // for every older grant once grant_ready returns, with completions in any
  // order and grant_ready at 50%.
  task automatic grants_held_wrap(input bit with_waits);
    int start_warps;
    int start_grants;
    int start_completions;
    int primitive_number;
    int last_serial;
    int held_serial;
    logic [31:0] ring_before;
    logic [31:0] ring_after;
    logic [31:0] status;

    wait_idle("before the grants are held");
    set_timeout(16);
    shader_array.configure(100, 0, 300, 1, 4, 1'b0);
    apb_read(REG_RING_FULL_CYCLES, ring_before);
    start_warps = model.warps_out;
    start_grants = model.grants;
    start_completions = shader_array.completions_sent;
    primitive_number = new_primitive(1);
    held_serial = -1;
    for (int group = 0; group < 2 * WRAP_WARPS; group++) begin
      if (with_waits && group >= 400 && group < 440) begin
        int older;
        older = group - 300;
        if (held_serial < 0) begin
          held_serial = int'(rasterizer.next_serial) + 3;
        end
        push(4'b1111, quad(2600 + 4 * ((group / 32) % 8), group % 32, 4'(1 << ((group / 256) % 4)), primitive_number + group / 8),
             quad(2601 + 4 * ((group / 32) % 8), group % 32, 4'(1 << ((group / 256) % 4)), primitive_number + group / 8),
             quad(2602 + 4 * ((group / 32) % 8), group % 32, 4'(1 << ((group / 256) % 4)), primitive_number + group / 8),
             quad(2603 + 4 * ((older / 32) % 8), older % 32, 4'(1 << ((older / 256) % 4)), primitive_number + group / 8), 1);
      end else begin
        push_disjoint(group, 2600, primitive_number + group / 8, 1);
      end
    end
    last_serial = int'(rasterizer.next_serial) - 1;
    next_primitive = primitive_number + 2 * WRAP_WARPS / 8 + 1;

    // Every ID held by the partner, and nothing further leaves
    wait_warps(start_warps + 256, 4000, "grants held, 256 warps");
    status_what = "grants held with 256 warps held by the partner";
    core_cycles(GRANT_HOLD_CYCLES);
    if (model.warps_out != start_warps + 256 || shader_array.held_warps() != 256) begin
      fail($sformatf("grants held: %0d warps sent and %0d held by the partner after %0d cycles without a grant taken, 256 IDs allow 256",
                     model.warps_out - start_warps, shader_array.held_warps(), GRANT_HOLD_CYCLES));
    end
    if (grant_valid !== 1'b1 || shader_array.credits != 0) begin
      fail($sformatf("grants held: grant_valid %b and %0d credits with the partner, so the grant queue did not fill",
                     grant_valid, shader_array.credits));
    end
    apb_read(REG_STATUS, status);
    status_what = "IDs in use";
    if (status[24:16] != 9'd256) begin
      fail($sformatf("grants held: STATUS %08h shows %0d IDs in use with all 256 held by the partner and grants waiting, expected 256",
                     status, status[24:16]));
    end
    apb_read(REG_RING_FULL_CYCLES, ring_after);
    if (ring_after - ring_before < 30) begin
      fail($sformatf("grants held: RING_FULL_CYCLES rose by %0d in %0d cycles in which no warp could open",
                     ring_after - ring_before, GRANT_HOLD_CYCLES));
    end
    check_counter_rises(REG_RING_FULL_CYCLES, "grants held");
    if (with_waits && !model.quad_wait(held_serial)) begin
      fail($sformatf("grants held: quad %0d over an ungranted quad of an older primitive left without warp_wait", held_serial));
    end
    $display("BENCH grants held for %0d cycles: %0d completions sent, STATUS %08h, RING_FULL_CYCLES up by %0d",
             GRANT_HOLD_CYCLES, shader_array.completions_sent - start_completions, status, ring_after - ring_before);

    // grant_ready returns
    shader_array.configure(100, with_waits ? 50 : 100, 300, 1, 4, with_waits);
    wait_sent(last_serial, 4000, "grants released, rest of the stream");
    drain("grants released");
    if (model.warps_out - start_warps != WRAP_WARPS || model.grants - start_grants != WRAP_WARPS) begin
      fail($sformatf("grants held: %0d warps sent and %0d grants taken, expected %0d of each",
                     model.warps_out - start_warps, model.grants - start_grants, WRAP_WARPS));
    end
    set_timeout(TIMEOUT_RESET);
    $display("INFO grants a: %0d warps, %0d of them waiting, with grant_ready low for %0d cycles and each granted once",
             WRAP_WARPS, with_waits ? 20 : 0, GRANT_HOLD_CYCLES);
  endtask

  // Completions against table writes
  // The partner holds back the completions of 160 warps in eight banks each. The
  // east link then stops while eight more warps fill the dispatch queue and the
  // open slots, and starts again as the 160 are released, so that a completion
  // arrives at every edge and its lookup takes the table port from the dispatch
  // writes. A warp's second beat must wait for its write, and no completion may
  // find its ID still open and be dropped as stray.
  localparam int BACKLOG_WARPS = 160;
  localparam int CONTEST_WARPS = 8;

  int completion_run = 0;
  int completion_run_warps = 0;
  int longest_completion_run = 0;
  int longest_run_warps = 0;

  always @(posedge core_clk) begin
    if (cmpl_valid === 1'b1 && core_rst_n === 1'b1) begin
      if (completion_run == 0) begin
        completion_run_warps = model.warps_out;
      end
      completion_run++;
      if (completion_run > longest_completion_run) begin
        longest_completion_run = completion_run;
        longest_run_warps = completion_run_warps;
      end
    end else begin
      completion_run = 0;
    end
  end

  task automatic grants_table_port();
    int start_warps;
    int contest_warps;
    int primitive_number;
    int contest_serial [CONTEST_WARPS];
    int unsent_at_run;
    int waited;
    logic [31:0] strays_before;
    logic [31:0] strays_after;

    wait_idle("before completions against table writes");
    set_timeout(1024);
    shader_array.configure(100, 100, 300, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    apb_read(REG_STRAY_CMPL, strays_before);
    start_warps = model.warps_out;
    primitive_number = new_primitive(1);
    for (int group = 0; group < 2 * BACKLOG_WARPS; group++) begin
      push_disjoint(group, 2400, primitive_number + group / 8, 1);
    end
    wait_warps(start_warps + BACKLOG_WARPS, 2000, "completions against table writes, held warps");
    core_cycles(8);

    // The next warps wait behind the stopped east link
    shader_array.warp_ready_percent = 0;
    contest_warps = model.warps_out;
    for (int warp = 0; warp < CONTEST_WARPS; warp++) begin
      contest_serial[warp] = int'(rasterizer.next_serial);
      push_disjoint(2 * (BACKLOG_WARPS + warp), 2400, primitive_number + BACKLOG_WARPS / 4 + warp, 1);
      push_disjoint(2 * (BACKLOG_WARPS + warp) + 1, 2400, primitive_number + BACKLOG_WARPS / 4 + warp, 1);
    end
    next_primitive = primitive_number + BACKLOG_WARPS / 4 + CONTEST_WARPS + 1;
    core_cycles(60);

    // Release of the held completions and restart of the east link
    longest_completion_run = 0;
    shader_array.hold_completions(1'b0);
    shader_array.warp_ready_percent = 100;
    waited = 0;
    while (model.ungranted_count > 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    apb_read(REG_STRAY_CMPL, strays_after);
    if (strays_after != strays_before) begin
      fail($sformatf("completions against table writes: STRAY_CMPL rose from %0d to %0d, so a completion found its warp ID not yet written",
                     strays_before, strays_after));
    end
    for (int warp = 0; warp < CONTEST_WARPS; warp++) begin
      wait_granted(contest_serial[warp], 10, "completions against table writes, every warp granted");
    end
    unsent_at_run = contest_warps + CONTEST_WARPS - longest_run_warps;
    if (longest_completion_run < BACKLOG_WARPS - 20 || unsent_at_run < 4) begin
      fail($sformatf("completions against table writes: longest run of completions %0d edges, with %0d of %0d warps still to send when it began",
                     longest_completion_run, unsent_at_run, CONTEST_WARPS));
    end
    drain("completions against table writes");
    set_timeout(TIMEOUT_RESET);
    $display("INFO grants b: a completion at every edge for %0d edges, %0d of %0d warps still to send when they began, no stray, every warp granted",
             longest_completion_run, unsent_at_run, CONTEST_WARPS);
  endtask

  // Completion for a warp that has not left
  // The partner completes the ID of the next warp 0 to 3 edges after the group
  // that fills it was in the west register, with the queue empty and no warp
  // ahead. The warp's table entry is written at edge 4, so the completion is
  // read while the ID is not yet in flight and must be dropped as stray. The warp
  // is then granted once, after both beats and its own completion.
  localparam int EARLY_FIRST_OFFSET = 0;
  localparam int EARLY_LAST_OFFSET = 3;

  int early_watch_id = -1;
  int early_fill_serial = 0;
  int early_grant_edge = -1;

  // A grant for the watched ID must not be offered before its warp completed
  always @(negedge core_clk) begin
    if (early_watch_id >= 0 && core_rst_n === 1'b1 && grant_valid === 1'b1 && int'(grant_id) == early_watch_id) begin
      if (!model.id_completed(early_watch_id)) begin
        fail($sformatf("early completion: grant for ID %0d offered at edge %0d after its filling group, before the shader array took both beats and completed the warp",
                       early_watch_id, model.cycle - model.quad_accept_cycle(early_fill_serial)));
      end
      early_grant_edge = model.cycle;
      early_watch_id = -1;
    end
  end

  task automatic grants_early_completion();
    int repeats;
    logic [31:0] strays_before;
    logic [31:0] strays_after;

    wait_idle("before the early completions");
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    repeats = 0;
    for (int phase = 0; phase < 2; phase++) begin
      int lone_serial;
      if (phase == 1) begin
        push_single(3000, 3000, 4'hF, new_primitive(1), lone_serial);
      end
      for (int offset = EARLY_FIRST_OFFSET; offset <= EARLY_LAST_OFFSET; offset++) begin
        int id;
        int primitive_number;
        int open_serial;
        int fill_serial;
        int fill_edge;
        int complete_edge;
        int second_beat_edge;
        int start_grants;
        int start_strays;

        wait_idle("early completion");
        apb_read(REG_STRAY_CMPL, strays_before);
        start_grants = model.grants;
        start_strays = model.stray_completions;
        id = model.expected_id < 0 ? 0 : model.expected_id;

        // Two groups one cycle apart fill the warp, and the second is expected in
        // the west register three edges from here
        core_cycles(1);
        if (shader_array.cycle != model.cycle) begin
          fail($sformatf("early completion: shader array at cycle %0d, reference model at %0d", shader_array.cycle, model.cycle));
        end
        primitive_number = new_primitive(1);
        open_serial = int'(rasterizer.next_serial);
        push_row(2800 + 8 * repeats, 10, 4'hF, primitive_number, 1);
        fill_serial = int'(rasterizer.next_serial);
        push_row(2804 + 8 * repeats, 11, 4'hF, primitive_number, 1);
        early_fill_serial = fill_serial;
        early_grant_edge = -1;
        early_watch_id = id;
        shader_array.send_completion_at(id, model.cycle + 3 + offset);
        wait_idle("early completion");

        // The completion came at the intended edge, for the ID of this warp
        fill_edge = model.quad_accept_cycle(fill_serial);
        if (shader_array.timed_edge - fill_edge != offset) begin
          fail($sformatf("early completion: taken at edge %0d after the filling group, not %0d",
                         shader_array.timed_edge - fill_edge, offset));
        end
        if (model.quad_warp(open_serial) != model.quad_warp(fill_serial) || model.quad_warp_id(fill_serial) != id ||
            model.quad_accept_cycle(open_serial) != fill_edge - 1) begin
          fail($sformatf("early completion: groups accepted at cycles %0d and %0d left in warps %0d and %0d, expected one warp with ID %0d",
                         model.quad_accept_cycle(open_serial), fill_edge, model.quad_warp(open_serial),
                         model.quad_warp(fill_serial), id));
        end

        // Dropped as stray, and the warp granted once after its own completion
        apb_read(REG_STRAY_CMPL, strays_after);
        if (strays_after - strays_before != 1 || model.stray_completions - start_strays != 1) begin
          fail($sformatf("early completion at edge %0d: STRAY_CMPL rose by %0d and the model counted %0d strays, expected 1",
                         offset, strays_after - strays_before, model.stray_completions - start_strays));
        end
        second_beat_edge = model.quad_beat_cycle(fill_serial) > model.quad_beat_cycle(open_serial) ?
                           model.quad_beat_cycle(fill_serial) : model.quad_beat_cycle(open_serial);
        complete_edge = model.quad_complete_cycle(fill_serial);
        if (model.grants - start_grants != 1 || complete_edge <= second_beat_edge ||
            early_grant_edge <= complete_edge || model.quad_grant_cycle(fill_serial) < early_grant_edge) begin
          fail($sformatf("early completion at edge %0d: %0d grants, second beat taken at edge %0d, completion at edge %0d, grant offered at edge %0d after the filling group",
                         offset, model.grants - start_grants, second_beat_edge - fill_edge, complete_edge - fill_edge,
                         early_grant_edge - fill_edge));
        end
        $display("BENCH early completion for ID %0d at edge %0d, pair phase %0d: dropped as stray, beats taken at edges %0d and %0d, completed at edge %0d, grant offered at edge %0d",
                 id, offset, phase, (model.quad_beat_cycle(open_serial) < model.quad_beat_cycle(fill_serial) ?
                 model.quad_beat_cycle(open_serial) : model.quad_beat_cycle(fill_serial)) - fill_edge,
                 second_beat_edge - fill_edge, complete_edge - fill_edge, early_grant_edge - fill_edge);
        repeats++;
      end
    end
    $display("INFO grants c: %0d completions for the next warp at edges %0d to %0d after its filling group, each dropped as stray, every warp granted once after its own completion",
             repeats, EARLY_FIRST_OFFSET, EARLY_LAST_OFFSET);
  endtask

  task automatic run_grants();
    string letters;
    letters = (selected_cases == "") ? "abc" : selected_cases;
    for (int index = 0; index < letters.len(); index++) begin
      case (letters[index])
        "a": begin
          grants_held_wrap(1'b0);
          grants_held_wrap(1'b1);
        end
        "b": grants_table_port();
        "c": grants_early_completion();
        default: fail($sformatf("unknown grant case %s", letters.substr(index, index)));
      endcase
    end
    drain("grants");
    check_counters("grants");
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
  localparam real SCATTERED_LIMIT = 2.7;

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

  // Split group filling one warp
  // Lanes 0 and 1 lie in two banks and lane 2 in the bank of lane 0, so the
  // group goes as sub-groups {0, 1} and {2, 3} at either count. The first opens
  // a warp and the second fills it. In a stream, the rows before it pair up
  // into warps of their own, so no open warp has a free half when it arrives.
  localparam int STREAM_ROWS = 8;

  lanes_t split_x = '{1, 5, 9, 0};
  lanes_t split_y = '{1, 2, 5, 3};

  // Next group accepted in the given buffer pair
  task automatic align_pair(input int parity, input string what);
    int lone;
    wait_idle(what);
    core_cycles(RELEASE_MARGIN + 8);
    if (model.groups_accepted_total % 2 != parity) begin
      probe_position = (probe_position + 1) % 64;
      push_single(2048 + probe_position, 2100, 4'hF, new_primitive(1), lone);
      wait_idle(what);
    end
  endtask

  task automatic split_fill_case(input bit in_stream, input bit lane_held, input int parity);
    lanes_t serial;
    lanes_t subgroup;
    int count;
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
    align_pair(parity, what);

    // An older quad of another primitive on lane 2's position, held by the partner
    if (lane_held) begin
      shader_array.hold_next_warps(1'b1);
      push_single(split_x[2], split_y[2], 4'hF, new_primitive(1), blocker);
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

  // Read ahead
  // Every group below splits as the split fill group does and fills one warp
  // by itself, and the groups alternate between the two buffer pairs. With
  // sixteen banks the dispatch sends the second half of such a warp from the
  // pair's held outputs and uses that free cycle to read ahead for the next
  // warp, so a write to a pair must not delay a warp that waits in the queue.
  localparam int AHEAD_GROUPS = 24;
  localparam int AHEAD_BACKLOG_WARPS = 8;

  task automatic read_ahead_case(input bit pauses, input bit backlog, input int parity);
    lanes_t serial [AHEAD_GROUPS];
    lanes_t subgroup;
    lanes_t x;
    lanes_t y;
    int count;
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
    align_pair(parity, what);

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
      resume_cycle = port_cycle;
      shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    end
    wait_sent(serial[AHEAD_GROUPS - 1][3], 2000, what);
    core_cycles(20);
    logging_beats = 1'b0;

    // Beat timing
    for (int group = 0; group < AHEAD_GROUPS; group++) begin
      group_of[group] = model.quad_group(serial[group][0]);
      accept[group] = model.quad_accept_cycle(serial[group][0]) + port_cycle - model.cycle;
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
    // least the first AHEAD_BACKLOG_WARPS of the run. Their first halves are
    // read ahead while the input writes both pairs, so none of them may wait.
    if (BANKS == 16 && backlog) begin
      for (int group = 1; group < AHEAD_BACKLOG_WARPS; group++) begin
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
    wait_idle("bank bits");
    set_timeout(16);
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

    set_timeout(TIMEOUT_RESET);
    check_counters("bank bits");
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
    wait_idle("forwarding");
    set_timeout(FORWARD_TIMEOUT);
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
    set_timeout(TIMEOUT_RESET);
  endtask

  // Count limit and replay in the upper banks
  // Fifteen quads of fifteen primitives on one position, held by the partner,
  // then a group whose lane on that position stalls and replays while ten
  // groups are offered behind it. With sixteen banks the position lies in bank 8 or above.
  // The group queue holds eight groups, and quad_ready is a register that
  // follows the count of unplaced groups by a cycle, so at most seven of
  // them are taken behind the stalled group.
  localparam int REPLAY_FOLLOWERS = 10;
  localparam int REPLAY_FOLLOWERS_TAKEN = 7;

  task automatic limit_replay_case(input int stalled_lane, input lanes_t x, input lanes_t y);
    int saturating [15];
    lanes_t serial;
    lanes_t subgroup;
    int follower [REPLAY_FOLLOWERS];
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

    wait_idle(what);
    set_timeout(16);
    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
    shader_array.hold_completions(1'b1);
    for (int quad_number = 0; quad_number < 15; quad_number++) begin
      push_single(x[stalled_lane], y[stalled_lane], 4'hF, new_primitive(1), saturating[quad_number]);
    end
    wait_sent(saturating[14], 2000, what);
    core_cycles(20);
    read_stalls(stalls_before);

    push_lanes(4'b1111, x, y, 4'hF, new_primitive(1), 1, serial);
    for (int group = 0; group < REPLAY_FOLLOWERS; group++) begin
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
    for (int group = 0; group < REPLAY_FOLLOWERS; group++) begin
      if (model.quad_was_sent(follower[group])) begin
        fail($sformatf("%s: a group taken after the stalled group left before it", what));
      end
      followers_taken += model.quad_accepted(follower[group]) ? 1 : 0;
    end
    if (quad_ready !== 1'b0 || followers_taken > REPLAY_FOLLOWERS_TAKEN) begin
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
    wait_sent(follower[REPLAY_FOLLOWERS - 1] + 3, 2000, what);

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
    for (int group = 0; group < REPLAY_FOLLOWERS; group++) begin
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
    set_timeout(TIMEOUT_RESET);
  endtask

  task automatic run_limit_replay();
    limit_replay_case(1, '{20, 13, 22, 23}, '{20, 7, 21, 22});
    limit_replay_case(3, '{20, 21, 23, 2}, '{24, 24, 25, 10});
  endtask

  // Tag-half turns over all banks
  // Four segments of 64 rows, one a cycle over all banks, each row a new
  // primitive. The partner holds the warps of the first two. The third
  // crosses from half 1 into half 0 and must wait for the quads of half 0 in
  // the first two, the fourth crosses back and waits for those of half 1.
  // The primitives start at a multiple of 4096, so their tags are those of
  // the offsets below.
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
    int lap_base;
    int waits_before;
    wait_idle("tag turn");
    lap_base = 4096 * (next_primitive / 4096 + 1);
    advance_primitives(lap_base + first_primitive[0]);
    for (int segment = 0; segment < 4; segment++) begin
      first_primitive[segment] += lap_base;
    end
    waits_before = model.waits_seen;
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);

    // Half 0 of one lap, then half 1 of the next, held by the partner
    shader_array.hold_next_warps(1'b1);
    push_segment(0, first_primitive[0], first[0]);
    push_segment(1, first_primitive[1], first[1]);
    wait_sent(segment_serial(first[1], SEGMENT_ROWS - 1, 3), 3000, "tag turn, first two segments");
    shader_array.hold_next_warps(1'b0);

    // Into half 0 of the lap after
    push_segment(2, first_primitive[2], first[2]);
    tag_turn_wait(first[2], turn_row[2], "tag turn from half 1 into half 0");
    for (int row = 0; row < SEGMENT_ROWS; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        shader_array.release_warp(model.quad_warp_id(segment_serial(first[0], row, lane)));
        if ((first_primitive[1] + row) % 4096 < 2048) begin
          shader_array.release_warp(model.quad_warp_id(segment_serial(first[1], row, lane)));
        end
      end
    end
    wait_sent(segment_serial(first[2], SEGMENT_ROWS - 1, 3), 3000, "tag turn into half 0");

    // Back into half 1
    push_segment(3, first_primitive[3], first[3]);
    tag_turn_wait(first[3], turn_row[3], "tag turn from half 0 into half 1");
    shader_array.hold_completions(1'b0);
    wait_sent(segment_serial(first[3], SEGMENT_ROWS - 1, 3), 3000, "tag turn into half 1");
    drain("tag turn");
    check_counters("tag turn");
    if (model.waits_seen != waits_before) begin
      fail($sformatf("tag turn: %0d quads carried warp_wait, though no position repeats", model.waits_seen - waits_before));
    end
  endtask

  // Each reset alone in traffic over all banks
  task automatic all_bank_traffic(input int groups);
    int primitive_number;
    primitive_number = new_primitive(1);
    for (int group = 0; group < groups; group++) begin
      push_row(4 * random_below(8), random_below(32), 4'(1 + random_below(15)), primitive_number + group / 3, 1);
    end
    next_primitive = primitive_number + groups / 3 + 1;
  endtask

  // After the core reset, a TIMEOUT read starts as the pin rises and is
  // repeated while it ends with PSLVERR, and quads are offered as soon as the
  // rasterizer leaves its reset, one edge after the pin.
  task automatic core_reset_across_banks(input real phase);
    logic [31:0] value;
    bit error;
    bit aborted;
    int attempts;
    string what;
    what = $sformatf("core reset at phase %0.2f over all banks", phase);
    wait_idle(what);
    set_timeout(48);
    shader_array.configure(90, 90, 16, 1, 10, 1'b1);
    all_bank_traffic(300);
    core_cycles(150);
    if (model.unsent_count == 0 || model.ungranted_count == 0) begin
      fail($sformatf("%s: not in traffic, %0d quads unsent and %0d warps ungranted", what, model.unsent_count,
                     model.ungranted_count));
    end
    claim_apb();
    core_reset(phase, 5);
    fork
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
    free_apb();
    wait_fill_ready(what);
    $display("BENCH %s: TIMEOUT read OKAY at attempt %0d, quad_ready rose at edge %0d after the reset ended", what,
             attempts, ready_edges);
    drain(what);
    check_counters(what);
    expect_timeout(48, {what, ", core copy"});
  endtask

  task automatic apb_reset_across_banks(input real phase);
    logic [31:0] value;
    bit error;
    bit aborted;
    int start_groups;
    int stalls;
    string what;
    what = $sformatf("APB reset at phase %0.2f over all banks", phase);
    wait_idle(what);
    set_timeout(48);
    shader_array.configure(100, 100, 256, 1, 1, 1'b0);
    for (int group = 0; group < 600; group++) begin
      push_row(4 * ((group / 32) % 8), group % 32, 4'hF, new_primitive(group % 2), 1);
    end
    core_cycles(100);
    claim_apb();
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
    free_apb();
    timeout_setting = TIMEOUT_RESET;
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

  task automatic run_bank_resets();
    core_reset_across_banks(0.25);
    core_reset_across_banks(0.7);
    apb_reset_across_banks(0.15);
    apb_reset_across_banks(0.55);
  endtask

  // Test selection
  initial begin : main
    string name;
    for (int index = 0; index < 16; index++) begin
      counter_last[index] = 0;
      counter_resets[index] = 0;
    end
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
    next_primitive = 1;
    void'($value$plusargs("case=%s", selected_cases));
    if ($value$plusargs("completion=%s", name)) begin
      shader_array.complete_at_first_beat = (name == "first_beat");
    end
    if ($value$plusargs("access=%s", name)) begin
      case (name)
        "kept": shader_array.access_mode = shader_array.ACCESS_KEPT;
        "own_grant": shader_array.access_mode = shader_array.ACCESS_OWN_GRANT;
        "after_grant": shader_array.access_mode = shader_array.ACCESS_AFTER_GRANT;
        default: fail($sformatf("unknown pixel access mode %s", name));
      endcase
    end
    if ($value$plusargs("tag_rule=%s", name)) begin
      model.check_tag_rule = (name != "off");
    end
    if ($value$plusargs("tags=%s", name)) begin
      skip_half = (name == "skip_half");
    end
    if ($value$plusargs("status_poll=%s", name)) begin
      status_poll_enabled = (name != "off");
    end
    $display("BENCH test %s seed %0d core period %0.3f ns, %0d scoreboard banks", test_name, seed_value, core_period,
             BANKS);

    power_on_reset();
    status_polling = status_poll_enabled;
    case (test_name)
      "workload": run_workload();
      "latency": begin
        run_latency();
        run_split_fill();
        run_read_ahead();
      end
      "overlap": begin
        run_overlap();
        run_bank_bits();
        run_forwarding();
      end
      "limits": begin
        run_limits();
        run_limit_replay();
        run_tag_turn();
      end
      "random": run_random(4000, 8, 8, 1'b0);
      "random_wide": run_random(4000, 24, 6, 1'b0);
      "random_resets": run_random(4000, 12, 8, 1'b1);
      "resets": begin
        run_resets();
        run_bank_resets();
      end
      "registers": run_registers();
      "interlock": run_interlock();
      "grants": run_grants();
      "scattered": run_scattered();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of test");
    stop_status_polling();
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
             model.quads_accepted_total, model.quads_sent_total, model.warps_out, model.grants,
             model.held_quads, model.stray_completions, model.cycle);
    $display("BENCH %0d register accesses with %0d wait states", apb.accesses, apb.wait_states);
    $display("BENCH %0d STATUS reads judged, %0d of them exact, widest range %0d IDs", status_reads,
             status_exact_reads, status_widest);
    $display("BENCH PASS");
    $finish;
  end

endmodule
