--- a/tb/qdu_reference_model.sv
+++ b/tb/qdu_reference_model.sv
@@ -114,6 +114,20 @@
   // Off for phases whose wait flags are not predictable
   bit check_false_wait = 1'b1;
 
+  // Bounds on STATUS[24:16] at each core edge
+  // An ID counts at the latest from the edge before its first beat is offered
+  // and stops counting by the third edge after its grant is taken. So the field
+  // holds at least the warps whose first beat has been offered and whose grant
+  // has not been taken. Every other warp that counts is either granted within
+  // the last GRANT_LAG edges or not yet offered, and a warp that is not offered
+  // holds at least one quad that was taken and not sent, which bounds it from
+  // above together with the 256 IDs.
+  localparam int GRANT_LAG = 3;
+  localparam int BOUND_HISTORY = 8192;
+  int ids_lower [BOUND_HISTORY];
+  int ids_upper [BOUND_HISTORY];
+  int recent_grants [$];
+
   // Tag rule and primitive order at the west port
   bit check_tag_rule = 1'b1;
   bit last_tag_valid = 1'b0;
@@ -126,6 +140,10 @@
     for (int id = 0; id < 256; id++) begin
       id_to_warp[id] = -1;
     end
+    for (int point = 0; point < BOUND_HISTORY; point++) begin
+      ids_lower[point] = 0;
+      ids_upper[point] = 0;
+    end
   end
 
   task automatic fail(input string message);
@@ -133,6 +151,29 @@
     $finish;
   endtask
 
+  task automatic record_id_bounds(input bit first_beat_waiting);
+    int upper;
+    while (recent_grants.size() > 0 && recent_grants[0] < cycle - GRANT_LAG) begin
+      void'(recent_grants.pop_front());
+    end
+    upper = ungranted_count + unsent_count + recent_grants.size();
+    ids_lower[cycle % BOUND_HISTORY] = ungranted_count + first_beat_waiting;
+    ids_upper[cycle % BOUND_HISTORY] = upper > 256 ? 256 : upper;
+  endtask
+
+  // Least lower and greatest upper bound over the core edges first to last
+  task automatic id_bounds(input int first, input int last, output int lower, output int upper);
+    if (last < first || last - first >= BOUND_HISTORY || last > cycle) begin
+      fail($sformatf("IDs in use asked for core edges %0d to %0d, which the model does not keep", first, last));
+    end
+    lower = 256;
+    upper = 0;
+    for (int point = first; point <= last; point++) begin
+      lower = ids_lower[point % BOUND_HISTORY] < lower ? ids_lower[point % BOUND_HISTORY] : lower;
+      upper = ids_upper[point % BOUND_HISTORY] > upper ? ids_upper[point % BOUND_HISTORY] : upper;
+    end
+  endtask
+
   function automatic bit idle();
     return unsent_count == 0 && ungranted_count == 0 && !in_warp && partner_credits == CREDITS;
   endfunction
@@ -252,6 +293,7 @@
     last_tag_valid = 1'b0;
     last_primitive = -1;
     covered_quads_sent = 0;
+    recent_grants.delete();
   endtask
 
   // Definitely not granted when the quad that meets it reads the scoreboard
@@ -673,6 +715,7 @@
     warps[warp].grant_cycle = cycle;
     id_to_warp[grant_id] = -1;
     ungranted_count--;
+    recent_grants.push_back(cycle);
     grants++;
     last_grant_latency = (grant_present_cycle - 1) - record.complete_cycle;
     last_completion_warp = record.id;
@@ -687,7 +730,9 @@
 
   // Sampling at every core edge, before the edge's updates
   always @(posedge clk) begin
+    bit first_beat_offered;
     cycle++;
+    first_beat_offered = 1'b0;
     if (rst_n !== 1'b1 || release_edges > 0) begin
       if (reset_acted && (quad_ready !== 1'b0 || warp_valid !== 1'b0 || grant_valid !== 1'b0 || cmpl_credit !== 1'b0)) begin
         fail($sformatf("handshake output active in core reset: quad_ready %b warp_valid %b grant_valid %b cmpl_credit %b",
@@ -742,6 +787,7 @@
       if (warp_valid && !beat_pending) begin
         beat_present_cycle = cycle;
       end
+      first_beat_offered = warp_valid === 1'b1 && !in_warp && warp_ready !== 1'b1;
       if (grant_valid && !grant_pending) begin
         grant_present_cycle = cycle;
       end
@@ -774,6 +820,7 @@
       grant_pending = grant_valid && !grant_ready;
       pending_grant_id = grant_id;
     end
+    record_id_bounds(first_beat_offered);
   end
 
 endmodule
--- a/tb/qdu_tb.sv
+++ b/tb/qdu_tb.sv
@@ -363,6 +363,31 @@
   endtask
 
   // Register access
+  // Requesters take the bus one access at a time. A test that needs the first
+  // access after a reset reserves it, so that no waiting requester starts first.
+  bit apb_busy = 1'b0;
+  bit apb_reserved = 1'b0;
+
+  task automatic claim_apb();
+    while (apb_busy || apb_reserved) begin
+      wait (!apb_busy && !apb_reserved);
+    end
+    apb_busy = 1'b1;
+  endtask
+
+  task automatic claim_apb_first();
+    apb_reserved = 1'b1;
+    while (apb_busy) begin
+      wait (!apb_busy);
+    end
+    apb_busy = 1'b1;
+    apb_reserved = 1'b0;
+  endtask
+
+  task automatic free_apb();
+    apb_busy = 1'b0;
+  endtask
+
   bit apb_pending = 1'b0;
   bit apb_call_write = 1'b0;
   logic [11:0] apb_call_address = '0;
@@ -371,6 +396,7 @@
   logic [31:0] apb_call_read_data = '0;
   bit apb_call_error = 1'b0;
   bit apb_call_aborted = 1'b0;
+  int apb_call_resets = 0;
   bit apb_call_check = 1'b0;
   bit apb_tolerant = 1'b0;
   logic [31:0] apb_call_expected = '0;
@@ -379,6 +405,7 @@
   initial begin
     forever begin
       wait (apb_pending);
+      apb_call_resets = core_reset_falls;
       apb.access(apb_call_write, apb_call_address, apb_call_data, apb_call_strobes, apb_call_read_data,
                  apb_call_error, apb_call_aborted);
       if ((apb_call_error || apb_call_aborted) && !apb_tolerant) begin
@@ -398,15 +425,18 @@
   end
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
+    claim_apb();
     apb_call_write = 1'b1;
     apb_call_address = address;
     apb_call_data = data;
     apb_call_strobes = strobes;
     apb_pending = 1'b1;
     wait (!apb_pending);
+    free_apb();
   endtask
 
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
+    claim_apb();
     apb_call_write = 1'b0;
     apb_call_address = address;
     apb_call_data = '0;
@@ -414,9 +444,11 @@
     apb_pending = 1'b1;
     wait (!apb_pending);
     data = apb_call_read_data;
+    free_apb();
   endtask
 
   task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
+    claim_apb();
     apb_call_write = 1'b0;
     apb_call_address = address;
     apb_call_data = '0;
@@ -426,6 +458,7 @@
     apb_call_what = what;
     apb_pending = 1'b1;
     wait (!apb_pending);
+    free_apb();
   endtask
 
   task automatic set_timeout(input int value);
@@ -455,8 +488,8 @@
     int resets_at_start;
     logic [31:0] value;
     index = int'(address[5:2]);
-    resets_at_start = core_reset_falls;
     apb_read(address, value);
+    resets_at_start = apb_call_resets;
     if (!apb_call_error && !apb_call_aborted) begin
       if (counter_resets[index] == resets_at_start && value < counter_last[index]) begin
         fail($sformatf("%s: counter %03h fell from %0d to %0d without a core reset before the second read started (%0d resets, %0d by its end)",
@@ -475,6 +508,118 @@
     end
   endtask
 
+  // IDs in use on every STATUS read
+  // The core performs a read at one of its edges between the setup phase and
+  // PREADY, so the field must lie within the model's least lower and greatest
+  // upper bound over those edges. A read that a core reset met, or that ended
+  // with PSLVERR, may hold values from before the reset and is not judged.
+  localparam int STATUS_POLL_GAP = 4;
+
+  string status_what = "IDs in use";
+  bit status_open = 1'b0;
+  int status_first_cycle = 0;
+  int status_falls = 0;
+  int status_reads = 0;
+  int status_exact_reads = 0;
+  int status_widest = 0;
+  int status_lower = 0;
+  int status_upper = 0;
+
+  task automatic check_status_read(input logic [31:0] status, input int first, input int last);
+    int lower;
+    int upper;
+    int ids;
+    if ($isunknown(status)) begin
+      fail($sformatf("%s: STATUS read returned unknown bits %h", status_what, status));
+    end
+    if (status[31:25] != 0 || status[15:11] != 0 || status[7:1] != 0) begin
+      fail($sformatf("%s: STATUS %08h sets unused bits", status_what, status));
+    end
+    model.id_bounds(first, last, lower, upper);
+    ids = int'(status[24:16]);
+    if (ids < lower || ids > upper) begin
+      fail($sformatf("%s: STATUS %08h shows %0d IDs in use, the ports allow %0d to %0d over core cycles %0d to %0d",
+                     status_what, status, ids, lower, upper, first, last));
+    end
+    status_lower = lower;
+    status_upper = upper;
+    status_reads++;
+    status_exact_reads += (lower == upper);
+    status_widest = upper - lower > status_widest ? upper - lower : status_widest;
+  endtask
+
+  // The setup phase is taken from the moment the requester drives it, which
+  // may be mid-cycle, and the end from the middle of the cycle that ends the access.
+  always @(apb_psel or apb_penable or apb_pwrite or apb_paddr) begin
+    if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
+      status_open = apb_pwrite === 1'b0 && apb_paddr[11:2] == REG_STATUS[11:2];
+      status_first_cycle = model.cycle;
+      status_falls = core_reset_falls;
+    end
+  end
+
+  always @(negedge apb_clk) begin
+    if (apb_rst_n !== 1'b1) begin
+      status_open = 1'b0;
+    end else if (status_open && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+      status_open = 1'b0;
+      if (apb_pslverr === 1'b0 && core_reset_falls == status_falls && core_rst_n === 1'b1) begin
+        check_status_read(apb_prdata, status_first_cycle, model.cycle);
+      end
+    end
+  end
+
+  // Background STATUS reads through every run, unless +status_poll=off
+  bit status_poll_enabled = 1'b1;
+  bit status_polling = 1'b0;
+
+  initial begin
+    forever begin
+      logic [31:0] value;
+      bit error;
+      bit aborted;
+      wait (status_polling);
+      apb_cycles(STATUS_POLL_GAP);
+      claim_apb();
+      if (status_polling) begin
+        apb.access(1'b0, REG_STATUS, 0, 0, value, error, aborted);
+      end
+      free_apb();
+    end
+  end
+
+  task automatic stop_status_polling();
+    status_polling = 1'b0;
+    claim_apb();
+    free_apb();
+  endtask
+
+  // First access after a reset: STATUS, until it ends OKAY
+  // After a core reset the APB side refuses accesses for a few cycles, so the
+  // read is repeated. After an APB reset the first one must end OKAY. The
+  // caller holds the bus.
+  task automatic status_after_reset(input string what, input bit core_domain, output logic [31:0] value);
+    bit error;
+    bit aborted;
+    int checked;
+    status_what = what;
+    checked = status_reads;
+    error = 1'b1;
+    aborted = 1'b0;
+    for (int attempt = 0; attempt < (core_domain ? 20 : 1) && (error || aborted); attempt++) begin
+      apb.access(1'b0, REG_STATUS, 0, 0, value, error, aborted);
+    end
+    if (error || aborted) begin
+      fail($sformatf("%s: STATUS reads kept ending with error %0d, aborted %0d", what, error, aborted));
+    end
+    if (status_reads != checked + 1) begin
+      fail($sformatf("%s: the STATUS read that ended OKAY was not judged against the model", what));
+    end
+    $display("BENCH %s: STATUS %08h, %0d IDs in use, %0d to %0d allowed", what, value, value[24:16], status_lower,
+             status_upper);
+    status_what = "IDs in use";
+  endtask
+
   // A lone quad opens a warp that only the timeout closes
   task automatic measure_timeout(output int latency);
     int serial;
@@ -1460,7 +1605,10 @@
   endtask
 
   // Either domain reset at random times; registers and traffic go on
+  // The first access that starts after each reset reads STATUS. Accesses in
+  // flight at the reset go on as before.
   task automatic random_resets();
+    logic [31:0] status;
     while (!traffic_done) begin
       core_cycles(700 + random_below(1500));
       if (traffic_done) begin
@@ -1470,10 +1618,15 @@
         $display("BENCH APB reset at core cycle %0d", model.cycle);
         apb_reset(0.1 + 0.8 * real'(random_below(100)) / 100.0, MINIMUM_RESET_CYCLES + random_below(3));
         timeout_setting = TIMEOUT_RESET;
+        claim_apb_first();
+        status_after_reset("first read after a random APB reset", 1'b0, status);
       end else begin
         $display("BENCH core reset at core cycle %0d", model.cycle);
         core_reset(0.05 + 0.9 * real'(random_below(100)) / 100.0, MINIMUM_RESET_CYCLES + random_below(20));
+        claim_apb_first();
+        status_after_reset("first read after a random core reset", 1'b1, status);
       end
+      free_apb();
     end
   endtask
 
@@ -1521,12 +1674,15 @@
       shader_array.configure(90, 90, 16, 1, 10, 1'b1);
       traffic_background(200);
       core_cycles(150 + 37 * round);
+      claim_apb();
       fork
         core_reset(phases[round], 10 + round);
         apb.access(1'b0, REG_QUADS_IN, 0, 0, value, error, aborted);
       join
       // Offered from the first cycle after the reset ends, enough to reuse every buffer slot
       traffic_background(160);
+      status_after_reset($sformatf("first read after a core reset in traffic, phase %0.2f", phases[round]), 1'b1, value);
+      free_apb();
       wait_fill_ready("core reset in traffic");
       core_cycles(3);
       if (round == 1) begin
@@ -1540,6 +1696,7 @@
 
   task automatic saturated_pixel_reset();
     int serial;
+    logic [31:0] status;
     set_timeout(16);
     shader_array.configure(100, 100, 64, 1, 1, 1'b0);
     shader_array.hold_completions(1'b1);
@@ -1547,7 +1704,10 @@
       push_single(3600, 3600, 4'hF, new_primitive(1), serial);
     end
     core_cycles(400);
+    claim_apb();
     core_reset(0.45, 6);
+    status_after_reset("first read after a core reset with a saturated pixel", 1'b1, status);
+    free_apb();
     wait_fill_ready("reset after a saturated pixel");
     shader_array.hold_completions(1'b0);
     expect_timeout(16, "core copy after a core reset");
@@ -1559,6 +1719,7 @@
   task automatic apb_reset_in_traffic();
     int start_groups;
     int stalls;
+    logic [31:0] status;
     set_timeout(96);
     shader_array.configure(100, 100, 256, 1, 1, 1'b0);
     for (int group = 0; group < 600; group++) begin
@@ -1567,8 +1728,12 @@
     core_cycles(100);
     start_groups = model.groups_accepted_total;
     stalls = 0;
+    claim_apb();
     fork
-      apb_reset(0.55, MINIMUM_RESET_CYCLES);
+      begin
+        apb_reset(0.55, MINIMUM_RESET_CYCLES);
+        status_after_reset("first read after an APB reset in a full-rate stream", 1'b0, status);
+      end
       repeat (300) begin
         @(posedge core_clk);
         if (quad_ready !== 1'b1) begin
@@ -1576,6 +1741,7 @@
         end
       end
     join
+    free_apb();
     if (stalls != 0) begin
       fail($sformatf("APB reset alone: quad_ready fell for %0d cycles of a full-rate stream", stalls));
     end
@@ -1588,6 +1754,35 @@
     expect_timeout(TIMEOUT_RESET, "core copy after an APB reset");
   endtask
 
+  // APB reset alone while the partner holds 40 warps, so the count is known
+  task automatic apb_reset_with_ids_held();
+    int start_warps;
+    int primitive_number;
+    logic [31:0] status;
+    wait_idle("APB reset with IDs held");
+    set_timeout(16);
+    shader_array.configure(100, 100, 64, 1, 1, 1'b0);
+    shader_array.hold_completions(1'b1);
+    start_warps = model.warps_out;
+    primitive_number = new_primitive(1);
+    for (int group = 0; group < 80; group++) begin
+      push_row(3500 + 4 * ((group / 32) % 8), group % 32, 4'hF, primitive_number + group / 8, 1);
+    end
+    next_primitive = primitive_number + 11;
+    wait_warps(start_warps + 40, 2000, "APB reset with IDs held");
+    core_cycles(20);
+    claim_apb();
+    apb_reset(0.25, MINIMUM_RESET_CYCLES);
+    timeout_setting = TIMEOUT_RESET;
+    status_after_reset("first read after an APB reset with 40 warps held", 1'b0, status);
+    free_apb();
+    if (status[24:16] != 9'(model.ungranted_count)) begin
+      fail($sformatf("APB reset with IDs held: STATUS %08h shows %0d IDs in use, expected the %0d warps held",
+                     status, status[24:16], model.ungranted_count));
+    end
+    drain("APB reset with IDs held");
+  endtask
+
   // APB reset asserted in the cycle in which apb_pready is 1, then an access that
   // starts in the first APB cycle after the reset ends. The pin must take
   // apb_pready down at once, so the requester never sees the cut access complete.
@@ -1609,6 +1804,7 @@
       cut_write = (round % 2 == 0);
       wait_idle("APB reset at PREADY");
       set_timeout(96);
+      claim_apb();
       @(posedge apb_clk);
       #(apb_period * 0.2);
       fork
@@ -1639,6 +1835,7 @@
       first_waits = apb.wait_states;
       apb.access(!cut_write, REG_TIMEOUT, 200, 4'hF, first_data, first_error, first_aborted);
       first_waits = apb.wait_states - first_waits;
+      free_apb();
       if (first_error || first_aborted) begin
         fail($sformatf("first access after an APB reset at PREADY: error %0d, aborted %0d", first_error,
                        first_aborted));
@@ -1732,6 +1929,7 @@
           delay = apb_period * (0.3 + 0.45 * step);
           error = 1'b0;
           aborted = 1'b0;
+          claim_apb();
           @(posedge apb_clk);
           #(apb_period * 0.2);
           fork
@@ -1776,6 +1974,7 @@
               fail("accesses after a core reset kept ending with PSLVERR");
             end
           end
+          free_apb();
 
           if (write == 1) begin
             if (domain == 1) begin
@@ -1880,6 +2079,7 @@
     core_reset_in_traffic();
     saturated_pixel_reset();
     apb_reset_in_traffic();
+    apb_reset_with_ids_held();
     minimum_width_resets();
     resets_across_access();
     stray_completions();
@@ -1893,16 +2093,20 @@
   // the core's load and the APB capture changes with the clock ratio.
   task automatic reads_at_clock_ratios();
     for (int ratio = 8; ratio <= 10; ratio++) begin
+      claim_apb();
       apb_cycles(1);
       apb_period = ratio * core_period;
       apb_cycles(2);
+      free_apb();
       expect_register(REG_ID, ID_VALUE, $sformatf("ID with the APB clock at %0d core periods", ratio));
       expect_register(REG_TIMEOUT, 32'(timeout_setting), $sformatf("TIMEOUT with the APB clock at %0d core periods", ratio));
       check_counters($sformatf("APB clock at %0d core periods", ratio));
     end
+    claim_apb();
     apb_cycles(1);
     apb_period = 10.0;
     apb_cycles(2);
+    free_apb();
   endtask
 
   // An access whose setup phase meets the core reset
@@ -1917,6 +2121,7 @@
     realtime start_edge;
     realtime reset_edge;
     wait_idle("before a reset that meets an access");
+    claim_apb();
     @(posedge apb_clk);
     start_edge = $realtime + apb_period;
     reset_edge = core_edge_time + $floor((start_edge - core_edge_time) / core_period) * core_period;
@@ -1938,6 +2143,7 @@
         core_rst_n = 1'b1;
       end
     join
+    free_apb();
     if (!error || aborted || apb.wait_states - waits_before != 2) begin
       fail($sformatf("ID read starting as the core reset lands: error %0d, aborted %0d after %0d wait states, expected PSLVERR after 2",
                      error, aborted, apb.wait_states - waits_before));
@@ -2045,6 +2251,7 @@
     end
 
     // Access during a long core reset ends with PSLVERR and does nothing
+    claim_apb();
     fork
       begin
         @(posedge core_clk);
@@ -2061,6 +2268,7 @@
         end
       end
     join
+    free_apb();
     wait_fill_ready("register test reset");
     expect_register(REG_TIMEOUT, 32'h0000_0010, "TIMEOUT after a write refused in core reset");
     check_counters("counters after a core reset");
@@ -2526,6 +2734,7 @@
 
     // Every ID held by the partner, and nothing further leaves
     wait_warps(start_warps + 256, 4000, "grants held, 256 warps");
+    status_what = "grants held with 256 warps held by the partner";
     core_cycles(GRANT_HOLD_CYCLES);
     if (model.warps_out != start_warps + 256 || shader_array.held_warps() != 256) begin
       fail($sformatf("grants held: %0d warps sent and %0d held by the partner after %0d cycles without a grant taken, 256 IDs allow 256",
@@ -2536,6 +2745,11 @@
                      grant_valid, shader_array.credits));
     end
     apb_read(REG_STATUS, status);
+    status_what = "IDs in use";
+    if (status[24:16] != 9'd256) begin
+      fail($sformatf("grants held: STATUS %08h shows %0d IDs in use with all 256 held by the partner and grants waiting, expected 256",
+                     status, status[24:16]));
+    end
     apb_read(REG_RING_FULL_CYCLES, ring_after);
     if (ring_after - ring_before < 30) begin
       fail($sformatf("grants held: RING_FULL_CYCLES rose by %0d in %0d cycles in which no warp could open",
@@ -2818,9 +3032,13 @@
     if ($value$plusargs("tags=%s", name)) begin
       skip_half = (name == "skip_half");
     end
+    if ($value$plusargs("status_poll=%s", name)) begin
+      status_poll_enabled = (name != "off");
+    end
     $display("BENCH test %s seed %0d core period %0.3f ns", test_name, seed_value, core_period);
 
     power_on_reset();
+    status_polling = status_poll_enabled;
     case (test_name)
       "workload": run_workload();
       "latency": run_latency();
@@ -2837,6 +3055,7 @@
     endcase
 
     wait_idle("end of test");
+    stop_status_polling();
     clock_gates.idle_stretch(128, {"the end of ", test_name});
     clock_gates.report();
     if (shader_array.accessed_quads != model.covered_quads_sent) begin
@@ -2850,6 +3069,8 @@
              model.quads_accepted_total, model.quads_sent_total, model.warps_out, model.grants,
              model.held_quads, model.stray_completions, model.cycle);
     $display("BENCH %0d register accesses with %0d wait states", apb.accesses, apb.wait_states);
+    $display("BENCH %0d STATUS reads judged, %0d of them exact, widest range %0d IDs", status_reads,
+             status_exact_reads, status_widest);
     $display("BENCH PASS");
     $finish;
   end
