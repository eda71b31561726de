// Transaction-level reference model and port checker of the dispatcher
module qdu_reference_model
  import qdu_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   quad_valid,
  input logic [511:0] quad_data,
  input logic         quad_ready,
  input logic         warp_valid,
  input logic         warp_ready,
  input logic [511:0] warp_data,
  input logic [7:0]   warp_id,
  input logic         warp_last,
  input logic [3:0]   warp_qvalid,
  input logic [3:0]   warp_wait,
  input logic         cmpl_valid,
  input logic [7:0]   cmpl_id,
  input logic         cmpl_credit,
  input logic         grant_valid,
  input logic [7:0]   grant_id,
  input logic         grant_ready
);

  // A grant seen this many cycles before a quad was accepted has surely
  // decremented the scoreboard by the time the quad reads it.
  localparam int RELEASE_MARGIN = 64;

  typedef struct {
    logic [127:0] bits;
    int           lane;
    int           group;
    int           accept_cycle;
    int           primitive_number;
    int           index;
    logic [3:0]   coverage;
    int           warp;
    int           beat_cycle;
    bit           wait_flag;
    int           grant_cycle;
  } quad_record_t;

  typedef struct {
    int id;
    bit wait_bit;
    int serials [8];
    int quad_count;
    int complete_cycle;
    int grant_cycle;
    int fill_latency;
    bit empty_half;
  } warp_record_t;

  quad_record_t quads [int];
  warp_record_t warps [int];
  int unsent [int];
  int pixel_quads [4096][$];
  int id_to_warp [256];
  int uncompleted_by_lap [int];

  // Cycle count and reset state
  int cycle = 0;
  bit reset_acted = 1'b0;
  int reset_release_cycle = 0;
  int first_accept_after_reset = -1;
  bit ready_seen_after_reset = 1'b0;
  bit in_reset = 1'b0;
  int core_resets = 0;

  // Totals since the last core reset, as the counters see them
  int quads_in = 0;
  int warps_out = 0;
  int grants = 0;
  int held_quads = 0;
  int stray_completions = 0;

  // Totals over the whole run
  int quads_accepted_total = 0;
  int quads_sent_total = 0;
  int groups_accepted_total = 0;
  int beats_sent_total = 0;
  int warps_with_empty_half = 0;
  int waits_seen = 0;

  // In flight
  int unsent_count = 0;
  int ungranted_count = 0;
  int partner_credits = CREDITS;
  int next_warp = 0;
  int first_warp = 0;
  int oldest_ungranted = 0;
  int next_group = 0;
  int expected_id = -1;

  // Beat in progress
  bit in_warp = 1'b0;
  int current_warp = -1;
  int beat_present_cycle = 0;
  bit beat_pending = 1'b0;
  logic [511:0] pending_data = '0;
  logic [7:0] pending_id = '0;
  logic pending_last = 1'b0;
  logic [3:0] pending_qvalid = '0;
  logic [3:0] pending_wait = '0;
  int grant_present_cycle = 0;
  bit grant_pending = 1'b0;
  logic [7:0] pending_grant_id = '0;

  // Latencies, in edges
  int last_fill_latency = -1;
  int last_grant_latency = -1;
  int last_completion_warp = -1;

  // Off for phases whose wait flags are not predictable
  bit check_false_wait = 1'b1;

  // Bounds on STATUS[24:16] at each core edge
  // An ID counts at the latest from the edge before its first beat is offered
  // and stops counting by the third edge after its grant is taken. So the field
  // holds at least the warps whose first beat has been offered and whose grant
  // has not been taken. Every other warp that counts is either granted within
  // the last GRANT_LAG edges or not yet offered, and a warp that is not offered
  // holds at least one quad that was taken and not sent, which bounds it from
  // above together with the 256 IDs.
  localparam int GRANT_LAG = 3;
  localparam int BOUND_HISTORY = 8192;
  int ids_lower [BOUND_HISTORY];
  int ids_upper [BOUND_HISTORY];
  int recent_grants [$];

  // Tag rule and primitive order at the west port
  bit check_tag_rule = 1'b1;
  bit last_tag_valid = 1'b0;
  logic [11:0] last_tag = '0;
  int last_tag_primitive = 0;
  int last_primitive = -1;
  int covered_quads_sent = 0;

  initial begin
    for (int id = 0; id < 256; id++) begin
      id_to_warp[id] = -1;
    end
    for (int point = 0; point < BOUND_HISTORY; point++) begin
      ids_lower[point] = 0;
      ids_upper[point] = 0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL model cycle %0d time %0t: %s", cycle, $time, message);
    $finish;
  endtask

  task automatic record_id_bounds(input bit first_beat_waiting);
    int upper;
    while (recent_grants.size() > 0 && recent_grants[0] < cycle - GRANT_LAG) begin
      void'(recent_grants.pop_front());
    end
    upper = ungranted_count + unsent_count + recent_grants.size();
    ids_lower[cycle % BOUND_HISTORY] = ungranted_count + first_beat_waiting;
    ids_upper[cycle % BOUND_HISTORY] = upper > 256 ? 256 : upper;
  endtask

  // Least lower and greatest upper bound over the core edges first to last
  task automatic id_bounds(input int first, input int last, output int lower, output int upper);
    if (last < first || last - first >= BOUND_HISTORY || last > cycle) begin
      fail($sformatf("IDs in use asked for core edges %0d to %0d, which the model does not keep", first, last));
    end
    lower = 256;
    upper = 0;
    for (int point = first; point <= last; point++) begin
      lower = ids_lower[point % BOUND_HISTORY] < lower ? ids_lower[point % BOUND_HISTORY] : lower;
      upper = ids_upper[point % BOUND_HISTORY] > upper ? ids_upper[point % BOUND_HISTORY] : upper;
    end
  endtask

  function automatic bit idle();
    return unsent_count == 0 && ungranted_count == 0 && !in_warp && partner_credits == CREDITS;
  endfunction

  function automatic bit quad_was_sent(input int serial);
    return quads.exists(serial) && quads[serial].warp >= 0;
  endfunction

  function automatic int quad_warp_id(input int serial);
    if (quads.exists(serial) && quads[serial].warp >= 0 && warps.exists(quads[serial].warp)) begin
      return warps[quads[serial].warp].id;
    end
    return -1;
  endfunction

  function automatic bit quad_accepted(input int serial);
    return quads.exists(serial);
  endfunction

  function automatic int quad_group(input int serial);
    return quads.exists(serial) ? quads[serial].group : -1;
  endfunction

  function automatic int quad_accept_cycle(input int serial);
    return quads.exists(serial) ? quads[serial].accept_cycle : -1;
  endfunction

  // Model index of the warp that carried a quad, which unlike its ID never repeats
  function automatic int quad_warp(input int serial);
    return quads.exists(serial) ? quads[serial].warp : -1;
  endfunction

  function automatic int quad_beat_cycle(input int serial);
    return quads.exists(serial) ? quads[serial].beat_cycle : -1;
  endfunction

  function automatic int quad_grant_cycle(input int serial);
    return quads.exists(serial) ? quads[serial].grant_cycle : -1;
  endfunction

  function automatic int quad_latency(input int serial);
    if (quads.exists(serial) && quads[serial].warp >= 0) begin
      return (quads[serial].beat_cycle - 1) - quads[serial].accept_cycle;
    end
    return -1;
  endfunction

  // A warp that completed and is still waiting for its grant
  function automatic int completed_ungranted_id();
    for (int id = 0; id < 256; id++) begin
      if (id_to_warp[id] >= 0 && !in_warp_id(id[7:0]) && warps[id_to_warp[id]].complete_cycle >= 0) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic bit id_in_flight(input int id);
    return id_to_warp[id] >= 0;
  endfunction

  // Both beats taken and the completion seen
  function automatic bit id_completed(input int id);
    return id_to_warp[id] >= 0 && !in_warp_id(id[7:0]) && warps[id_to_warp[id]].complete_cycle >= 0;
  endfunction

  function automatic int quad_complete_cycle(input int serial);
    if (quads.exists(serial) && quads[serial].warp >= 0 && warps.exists(quads[serial].warp)) begin
      return warps[quads[serial].warp].complete_cycle;
    end
    return -1;
  endfunction

  function automatic bit quad_wait(input int serial);
    return quads.exists(serial) && quads[serial].wait_flag;
  endfunction

  function automatic int oldest_unsent_accept();
    int serial;
    if (unsent.first(serial)) begin
      return unsent[serial];
    end
    return cycle;
  endfunction

  // In-flight state is dropped at a core reset, as the partners drop theirs
  task automatic clear_state();
    foreach (unsent[serial]) begin
      quads.delete(serial);
    end
    unsent.delete();
    warps.delete();
    uncompleted_by_lap.delete();
    for (int key = 0; key < 4096; key++) begin
      pixel_quads[key].delete();
    end
    for (int id = 0; id < 256; id++) begin
      id_to_warp[id] = -1;
    end
    quads_in = 0;
    warps_out = 0;
    grants = 0;
    held_quads = 0;
    stray_completions = 0;
    unsent_count = 0;
    ungranted_count = 0;
    partner_credits = CREDITS;
    first_warp = next_warp;
    oldest_ungranted = next_warp;
    expected_id = -1;
    in_warp = 1'b0;
    current_warp = -1;
    beat_pending = 1'b0;
    grant_pending = 1'b0;
    first_accept_after_reset = -1;
    ready_seen_after_reset = 1'b0;
    last_tag_valid = 1'b0;
    last_primitive = -1;
    covered_quads_sent = 0;
    recent_grants.delete();
  endtask

  // Definitely not granted when the quad that meets it reads the scoreboard
  function automatic bit surely_ungranted(input int serial, input int read_bound);
    int warp;
    warp = quads[serial].warp;
    if (warp < 0 || !warps.exists(warp)) begin
      return 1'b1;
    end
    if (warps[warp].complete_cycle < 0 || warps[warp].complete_cycle >= read_bound) begin
      return 1'b1;
    end
    if (warps[warp].wait_bit) begin
      for (int older = warp - 1; older >= first_warp && older >= warp - 300; older--) begin
        if (warps.exists(older)) begin
          if (warps[older].complete_cycle < 0 || warps[older].complete_cycle >= read_bound) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit surely_released(input int serial, input int accept_cycle);
    return quads[serial].grant_cycle >= 0 && quads[serial].grant_cycle + RELEASE_MARGIN < accept_cycle;
  endfunction

  task automatic prune_pixel(input int key);
    int horizon;
    horizon = oldest_unsent_accept() - 2 * RELEASE_MARGIN;
    for (int position = pixel_quads[key].size() - 1; position >= 0; position--) begin
      int serial;
      serial = pixel_quads[key][position];
      if (quads[serial].grant_cycle >= 0 && quads[serial].grant_cycle < horizon) begin
        pixel_quads[key].delete(position);
      end
    end
  endtask

  // A covered quad keeps its primitive's tag or moves 1 to 2047 ahead, modulo 4096
  task automatic check_tag(input int serial, input logic [127:0] bits, input int primitive_number);
    logic [11:0] tag;
    logic [11:0] distance;
    tag = quad_tag(bits);
    distance = tag - last_tag;
    if (check_tag_rule && last_tag_valid) begin
      if (distance == 0 && primitive_number != last_tag_primitive) begin
        fail($sformatf("tag rule: quad %0d of primitive %0d reuses tag %03h of the last primitive %0d",
                       serial, primitive_number, tag, last_tag_primitive));
      end
      if (distance != 0 && primitive_number == last_tag_primitive) begin
        fail($sformatf("tag rule: primitive %0d sends tags %03h and %03h", primitive_number, last_tag, tag));
      end
      if (distance >= 12'd2048) begin
        fail($sformatf("tag rule: quad %0d of primitive %0d has tag %03h, %0d ahead of the last tag %03h",
                       serial, primitive_number, tag, distance, last_tag));
      end
    end
    last_tag_valid = 1'b1;
    last_tag = tag;
    last_tag_primitive = primitive_number;
  endtask

  // Acceptance at the west port
  task automatic accept_group();
    for (int lane = 0; lane < LANES; lane++) begin
      if (quad_valid[lane]) begin
        quad_record_t record;
        int serial;
        record.bits = quad_data[128*lane +: 128];
        if ($isunknown(record.bits)) begin
          fail($sformatf("bench drove an unknown quad in lane %0d", lane));
        end
        serial = int'(quad_serial(record.bits));
        record.lane = lane;
        record.group = next_group;
        record.accept_cycle = cycle;
        record.primitive_number = quad_primitive(record.bits);
        record.index = quad_index(record.bits);
        record.coverage = quad_coverage(record.bits);
        record.warp = -1;
        record.beat_cycle = -1;
        record.wait_flag = 1'b0;
        record.grant_cycle = -1;
        if (record.primitive_number < last_primitive) begin
          fail($sformatf("primitive order: quad %0d of primitive %0d accepted after primitive %0d",
                         serial, record.primitive_number, last_primitive));
        end
        last_primitive = record.primitive_number;
        if (record.coverage != 0) begin
          check_tag(serial, record.bits, record.primitive_number);
        end
        quads[serial] = record;
        unsent[serial] = cycle;
        unsent_count++;
        quads_in++;
        quads_accepted_total++;
        for (int pixel = 0; pixel < 4; pixel++) begin
          if (record.coverage[pixel]) begin
            pixel_quads[record.index * 4 + pixel].push_back(serial);
          end
        end
        if (record.coverage != 0) begin
          int lap;
          lap = record.primitive_number >> 11;
          if (uncompleted_by_lap.exists(lap)) begin
            uncompleted_by_lap[lap] = uncompleted_by_lap[lap] + 1;
          end else begin
            uncompleted_by_lap[lap] = 1;
          end
        end
      end
    end
    next_group++;
    groups_accepted_total++;
    if (first_accept_after_reset < 0) begin
      first_accept_after_reset = cycle;
    end
  endtask

  // Wait flag, count limit and tag lap of one quad leaving east
  task automatic check_quad_flags(input int serial);
    quad_record_t record;
    int read_bound;
    bit must_wait;
    bit may_wait;
    record = quads[serial];
    read_bound = record.beat_cycle - 2;
    must_wait = 1'b0;
    may_wait = 1'b0;

    if (record.coverage == 0) begin
      if (record.wait_flag) begin
        fail($sformatf("quad %0d has coverage 0 but carries warp_wait", serial));
      end
      return;
    end

    for (int pixel = 0; pixel < 4; pixel++) begin
      if (record.coverage[pixel]) begin
        int key;
        int surely_count;
        int surely_other;
        int maybe_count;
        int maybe_other;
        key = record.index * 4 + pixel;
        surely_count = 0;
        surely_other = 0;
        maybe_count = 0;
        maybe_other = 0;
        prune_pixel(key);
        for (int position = 0; position < pixel_quads[key].size(); position++) begin
          int older;
          older = pixel_quads[key][position];
          if (older < serial) begin
            if (surely_ungranted(older, read_bound)) begin
              surely_count++;
              if (quads[older].primitive_number != record.primitive_number) begin
                surely_other++;
              end
            end
            if (!surely_released(older, record.accept_cycle)) begin
              maybe_count++;
              if (quads[older].primitive_number != record.primitive_number) begin
                maybe_other++;
              end
            end
          end
        end
        if (surely_other > 0 || surely_count >= 2) begin
          must_wait = 1'b1;
        end
        if (maybe_other > 0 || maybe_count >= 2) begin
          may_wait = 1'b1;
        end
        if (surely_count >= 15) begin
          fail($sformatf("quad %0d placed at index %0d pixel %0d over %0d older quads in flight (count limit 15)",
                         serial, record.index, pixel, surely_count));
        end
      end
    end

    if (must_wait && !record.wait_flag) begin
      fail($sformatf("quad %0d (primitive %0d, index %0d, coverage %b, accepted at %0d) overlaps an older quad in flight but has no warp_wait",
                     serial, record.primitive_number, record.index, record.coverage, record.accept_cycle));
    end
    if (check_false_wait && !may_wait && record.wait_flag) begin
      fail($sformatf("quad %0d (primitive %0d, index %0d, coverage %b, accepted at %0d) carries warp_wait with nothing older in flight at its pixels",
                     serial, record.primitive_number, record.index, record.coverage, record.accept_cycle));
    end

    // A new lap of a tag half may start only when the last lap has drained
    begin
      int lap;
      lap = record.primitive_number >> 11;
      for (int older_lap = lap - 2; older_lap >= 0 && older_lap >= lap - 6; older_lap -= 2) begin
        if (uncompleted_by_lap.exists(older_lap) && uncompleted_by_lap[older_lap] > 0) begin
          fail($sformatf("quad %0d (primitive %0d, tag %03h) left while %0d quads of the previous lap of its tag half were in flight",
                         serial, record.primitive_number, record.primitive_number & 12'hFFF, uncompleted_by_lap[older_lap]));
        end
      end
    end
  endtask

  // One beat taken at the east port
  task automatic take_beat();
    int group;
    int beat_serials [$];
    if ($isunknown({warp_id, warp_last, warp_qvalid, warp_wait})) begin
      fail("warp_id, warp_last, warp_qvalid or warp_wait unknown in a beat");
    end

    if (!in_warp) begin
      warp_record_t record;
      if (warp_last) begin
        fail($sformatf("first beat of warp %0d carries warp_last", warp_id));
      end
      if (expected_id >= 0 && int'(warp_id) != expected_id) begin
        fail($sformatf("warp %0d sent where ring order gives %0d", warp_id, expected_id));
      end
      if (id_to_warp[warp_id] >= 0) begin
        fail($sformatf("duplicate warp ID %0d: sent again before the grant of its last warp was taken", warp_id));
      end
      record.id = int'(warp_id);
      record.wait_bit = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        record.serials[slot] = -1;
      end
      record.quad_count = 0;
      record.complete_cycle = -1;
      record.grant_cycle = -1;
      record.fill_latency = -1;
      record.empty_half = 1'b0;
      current_warp = next_warp;
      next_warp++;
      warps[current_warp] = record;
      id_to_warp[warp_id] = current_warp;
      expected_id = (int'(warp_id) + 1) % 256;
      in_warp = 1'b1;
      ungranted_count++;
    end else begin
      if (!warp_last) begin
        fail($sformatf("second beat of warp %0d lacks warp_last", warps[current_warp].id));
      end
      if (int'(warp_id) != warps[current_warp].id) begin
        fail($sformatf("second beat carries ID %0d, first beat %0d", warp_id, warps[current_warp].id));
      end
    end

    beats_sent_total++;
    if (warp_qvalid == 0) begin
      warps[current_warp].empty_half = 1'b1;
      if (warp_data !== '0) begin
        fail($sformatf("empty beat of warp %0d carries data", warp_id));
      end
    end

    group = -1;
    for (int slot = 0; slot < LANES; slot++) begin
      if (warp_qvalid[slot]) begin
        logic [127:0] bits;
        int serial;
        bits = warp_data[128*slot +: 128];
        if ($isunknown(bits)) begin
          fail($sformatf("warp %0d slot %0d holds an unknown quad", warp_id, slot));
        end
        serial = int'(quad_serial(bits));
        if (!quads.exists(serial)) begin
          fail($sformatf("warp %0d slot %0d holds quad %0d, which was never accepted since the last reset", warp_id, slot, serial));
        end
        if (quads[serial].warp >= 0) begin
          fail($sformatf("quad %0d sent twice (warp %0d slot %0d)", serial, warp_id, slot));
        end
        if (quads[serial].bits !== bits) begin
          fail($sformatf("quad %0d changed: sent %h, accepted %h", serial, bits, quads[serial].bits));
        end
        if (quads[serial].lane != slot) begin
          fail($sformatf("quad %0d of lane %0d sent in slot %0d", serial, quads[serial].lane, slot));
        end
        if (group >= 0 && quads[serial].group != group) begin
          fail($sformatf("beat of warp %0d mixes quads of groups %0d and %0d", warp_id, group, quads[serial].group));
        end
        group = quads[serial].group;
        quads[serial].warp = current_warp;
        quads[serial].beat_cycle = beat_present_cycle;
        quads[serial].wait_flag = warp_wait[slot];
        quads_sent_total++;
        if (quads[serial].coverage != 0) begin
          covered_quads_sent++;
        end
        if (warp_wait[slot]) begin
          held_quads++;
          waits_seen++;
          warps[current_warp].wait_bit = 1'b1;
        end
        if (warps[current_warp].quad_count >= 8) begin
          fail($sformatf("warp %0d holds more than eight quads", warp_id));
        end
        warps[current_warp].serials[warps[current_warp].quad_count] = serial;
        warps[current_warp].quad_count++;
        beat_serials.push_back(serial);
      end
    end

    foreach (beat_serials[position]) begin
      check_quad_flags(beat_serials[position]);
    end
    foreach (beat_serials[position]) begin
      unsent.delete(beat_serials[position]);
      unsent_count--;
    end

    if (warp_last) begin
      int fill_accept;
      warp_record_t record;
      record = warps[current_warp];
      fill_accept = -1;
      for (int first = 0; first < record.quad_count; first++) begin
        fill_accept = quads[record.serials[first]].accept_cycle > fill_accept ?
                      quads[record.serials[first]].accept_cycle : fill_accept;
        for (int second = first + 1; second < record.quad_count; second++) begin
          assert (quads[record.serials[first]].index != quads[record.serials[second]].index)
          else fail($sformatf("warp %0d holds scoreboard index %0d twice (quads %0d and %0d)",
                              record.id, quads[record.serials[first]].index, record.serials[first], record.serials[second]));
        end
      end
      if (record.quad_count == 0) begin
        fail($sformatf("warp %0d holds no quad", record.id));
      end
      warps[current_warp].fill_latency = (beat_present_cycle - 1) - fill_accept;
      last_fill_latency = warps[current_warp].fill_latency;
      if (record.empty_half) begin
        warps_with_empty_half++;
      end
      if (warps.exists(current_warp - 600)) begin
        warps.delete(current_warp - 600);
      end
      in_warp = 1'b0;
      warps_out++;
    end
  endtask

  task automatic take_completion();
    int warp;
    if ($isunknown(cmpl_id)) begin
      fail("bench sent a completion with an unknown ID");
    end
    if (partner_credits <= 0) begin
      fail("shader array model sent a completion without a credit");
    end
    partner_credits--;
    warp = id_to_warp[cmpl_id];
    if (warp >= 0 && !in_warp_id(cmpl_id) && warps[warp].complete_cycle < 0) begin
      warps[warp].complete_cycle = cycle;
      for (int slot = 0; slot < warps[warp].quad_count; slot++) begin
        int serial;
        serial = warps[warp].serials[slot];
        if (quads[serial].coverage != 0) begin
          uncompleted_by_lap[quads[serial].primitive_number >> 11] = uncompleted_by_lap[quads[serial].primitive_number >> 11] - 1;
        end
      end
    end else begin
      stray_completions++;
    end
  endtask

  function automatic bit in_warp_id(input logic [7:0] id);
    return in_warp && current_warp >= 0 && warps[current_warp].id == int'(id);
  endfunction

  task automatic take_grant();
    int warp;
    warp_record_t record;
    if ($isunknown(grant_id)) begin
      fail("grant_id unknown while grant_valid is 1");
    end
    warp = id_to_warp[grant_id];
    if (warp < 0 || in_warp_id(grant_id)) begin
      fail($sformatf("grant for ID %0d, which is not in flight", grant_id));
    end
    record = warps[warp];
    if (record.complete_cycle < 0) begin
      fail($sformatf("grant for warp %0d before its completion", grant_id));
    end

    // A waiting warp goes only after every older warp
    while (oldest_ungranted < next_warp && warps.exists(oldest_ungranted) && warps[oldest_ungranted].grant_cycle >= 0) begin
      oldest_ungranted++;
    end
    if (record.wait_bit && oldest_ungranted != warp) begin
      fail($sformatf("warp %0d has its wait bit set but was granted before older warp %0d",
                     grant_id, warps[oldest_ungranted].id));
    end

    // Per pixel, grants follow primitive order
    for (int slot = 0; slot < record.quad_count; slot++) begin
      int serial;
      serial = record.serials[slot];
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (quads[serial].coverage[pixel]) begin
          int key;
          key = quads[serial].index * 4 + pixel;
          for (int position = 0; position < pixel_quads[key].size(); position++) begin
            int older;
            older = pixel_quads[key][position];
            if (older < serial && quads[older].grant_cycle < 0 && quads[older].primitive_number != quads[serial].primitive_number) begin
              fail($sformatf("warp %0d granted before the warp of older quad %0d (primitive %0d) at index %0d pixel %0d; quad %0d is primitive %0d",
                             grant_id, older, quads[older].primitive_number, quads[serial].index, pixel, serial, quads[serial].primitive_number));
            end
          end
        end
      end
    end

    for (int slot = 0; slot < record.quad_count; slot++) begin
      quads[record.serials[slot]].grant_cycle = cycle;
    end
    warps[warp].grant_cycle = cycle;
    id_to_warp[grant_id] = -1;
    ungranted_count--;
    recent_grants.push_back(cycle);
    grants++;
    last_grant_latency = (grant_present_cycle - 1) - record.complete_cycle;
    last_completion_warp = record.id;
  endtask

  // The pin holds the handshake outputs low from its fall, and the synchronized
  // reset keeps them low until the second edge after its rise. The logic goes
  // into reset by the second edge after the fall, and the model drops its state
  // at the first, since nothing can cross the ports in between.
  localparam int RELEASE_EDGES = 2;
  int release_edges = 0;

  // Sampling at every core edge, before the edge's updates
  always @(posedge clk) begin
    bit first_beat_offered;
    cycle++;
    first_beat_offered = 1'b0;
    if (rst_n !== 1'b1 || release_edges > 0) begin
      if (reset_acted && (quad_ready !== 1'b0 || warp_valid !== 1'b0 || grant_valid !== 1'b0 || cmpl_credit !== 1'b0)) begin
        fail($sformatf("handshake output active in core reset: quad_ready %b warp_valid %b grant_valid %b cmpl_credit %b",
                       quad_ready, warp_valid, grant_valid, cmpl_credit));
      end
      if (rst_n !== 1'b1) begin
        if (!reset_acted) begin
          reset_acted = 1'b1;
        end
        if (!in_reset) begin
          core_resets++;
        end
        in_reset = 1'b1;
        clear_state();
        release_edges = RELEASE_EDGES;
      end else begin
        // The design drops a completion here together with its credit
        if (cmpl_valid === 1'b1) begin
          fail("shader array model sent a completion before the synchronized core reset released");
        end
        release_edges--;
      end
      reset_release_cycle = cycle + 1;
    end else if (reset_acted) begin
      in_reset = 1'b0;
      if ($isunknown({quad_ready, warp_valid, grant_valid, cmpl_credit})) begin
        fail($sformatf("control output unknown after reset: quad_ready %b warp_valid %b grant_valid %b cmpl_credit %b",
                       quad_ready, warp_valid, grant_valid, cmpl_credit));
      end

      // Scoreboard rows are cleared before the input opens
      if (quad_ready && !ready_seen_after_reset) begin
        ready_seen_after_reset = 1'b1;
        if (cycle - reset_release_cycle < 128) begin
          fail($sformatf("quad_ready rose %0d cycles after core reset, before the 128 scoreboard rows can be cleared",
                         cycle - reset_release_cycle));
        end
      end

      // Held outputs stay put until taken
      if (beat_pending) begin
        if (warp_valid !== 1'b1 || warp_data !== pending_data || warp_id !== pending_id || warp_last !== pending_last ||
            warp_qvalid !== pending_qvalid || warp_wait !== pending_wait) begin
          fail("warp beat changed or withdrawn before warp_ready took it");
        end
      end
      if (grant_pending) begin
        if (grant_valid !== 1'b1 || grant_id !== pending_grant_id) begin
          fail("grant changed or withdrawn before grant_ready took it");
        end
      end
      if (warp_valid && !beat_pending) begin
        beat_present_cycle = cycle;
      end
      first_beat_offered = warp_valid === 1'b1 && !in_warp && warp_ready !== 1'b1;
      if (grant_valid && !grant_pending) begin
        grant_present_cycle = cycle;
      end

      if (quad_ready && (|quad_valid)) begin
        accept_group();
      end
      if (cmpl_credit) begin
        partner_credits++;
        if (partner_credits > CREDITS) begin
          fail("cmpl_credit returned a credit that the shader array never spent");
        end
      end
      if (cmpl_valid === 1'b1) begin
        take_completion();
      end
      if (warp_valid && warp_ready) begin
        take_beat();
      end
      if (grant_valid && grant_ready) begin
        take_grant();
      end

      beat_pending = warp_valid && !warp_ready;
      pending_data = warp_data;
      pending_id = warp_id;
      pending_last = warp_last;
      pending_qvalid = warp_qvalid;
      pending_wait = warp_wait;
      grant_pending = grant_valid && !grant_ready;
      pending_grant_id = grant_id;
    end
    record_id_bounds(first_beat_offered);
  end

endmodule
