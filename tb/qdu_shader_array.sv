// Shader array model on the warp, completion and grant links
module qdu_shader_array
  import qdu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         warp_valid,
  output logic         warp_ready,
  input  logic [511:0] warp_data,
  input  logic [7:0]   warp_id,
  input  logic         warp_last,
  input  logic [3:0]   warp_qvalid,
  input  logic [3:0]   warp_wait,
  output logic         cmpl_valid,
  output logic [7:0]   cmpl_id,
  input  logic         cmpl_credit,
  input  logic         grant_valid,
  input  logic [7:0]   grant_id,
  output logic         grant_ready
);

  // Pixel access modes
  // The last two are wrong readings of the interface, kept for negative runs.
  localparam int ACCESS_KEPT = 0;
  localparam int ACCESS_OWN_GRANT = 1;
  localparam int ACCESS_AFTER_GRANT = 2;

  // Knobs set by the test
  int warp_ready_percent = 100;
  int grant_ready_percent = 100;
  int room = 64;
  int delay_min = 1;
  int delay_max = 1;
  bit random_order = 1'b0;
  bit hold = 1'b0;
  int access_mode = ACCESS_KEPT;

  // Negative runs only: a warp may complete once its first beat is taken
  bit complete_at_first_beat = 1'b0;

  // A warp occupies room from its first beat until its grant
  bit held [256];
  bit received [256];
  bit completed [256];
  bit released [256];
  int ready_cycle [256];
  int arrival [$];
  int held_count = 0;
  bit mid_warp = 1'b0;

  // Warps are numbered in the order of their first beats, since IDs wrap
  int arrival_of_id [256];
  int next_arrival = 0;
  int oldest_ungranted = 0;
  bit granted_arrival [int];
  int pending_accesses [int];

  // Pixel accesses of the received quads
  typedef struct {
    int         serial;
    int         primitive_number;
    int         x;
    int         y;
    logic [3:0] coverage;
    bit         wait_flag;
    int         arrival;
    int         warp_id;
    bit         scheduled;
    int         due_cycle;
  } access_t;

  access_t accesses [$];
  int accessed_quads = 0;
  int access_cycle_of [int];

  // Newest primitive that accessed each screen pixel
  int pixel_primitive [int];
  int pixel_serial [int];

  int credits = CREDITS;
  int extra_completions [$];
  int cycle = 0;
  int completions_sent = 0;
  int unsigned random_state = 32'h9E37_79B9;

  initial begin
    warp_ready = 1'b0;
    cmpl_valid = 1'b0;
    cmpl_id = '0;
    grant_ready = 1'b0;
    for (int id = 0; id < 256; id++) begin
      held[id] = 1'b0;
      received[id] = 1'b0;
      completed[id] = 1'b0;
      released[id] = 1'b0;
      ready_cycle[id] = 0;
      arrival_of_id[id] = -1;
    end
  end

  // The run ends at the end of the time step, so only the first failure is printed
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL shader array cycle %0d time %0t: %s", cycle, $time, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endtask

  task automatic configure(input int ready_percent, input int grant_percent, input int warp_room,
                           input int minimum_delay, input int maximum_delay, input bit any_order);
    warp_ready_percent = ready_percent;
    grant_ready_percent = grant_percent;
    room = warp_room;
    delay_min = minimum_delay;
    delay_max = maximum_delay;
    random_order = any_order;
  endtask

  task automatic set_delays(input int minimum_delay, input int maximum_delay);
    delay_min = minimum_delay;
    delay_max = maximum_delay;
  endtask

  // Completions of held warps wait until released, one by one or all
  task automatic hold_completions(input bit value);
    hold = value;
    if (!value) begin
      for (int id = 0; id < 256; id++) begin
        released[id] = 1'b1;
      end
    end
  endtask

  // Holds or frees only the warps that arrive from now on
  task automatic hold_next_warps(input bit value);
    hold = value;
  endtask

  task automatic release_warp(input int id);
    released[id] = 1'b1;
  endtask

  // A completion sent whatever the state of the ID (stray when not in flight)
  task automatic send_completion(input int id);
    extra_completions.push_back(id);
  endtask

  // The same, taken into the block's port register at a given edge of this
  // model's count. A credit must be held in the cycle before that edge.
  bit timed_pending = 1'b0;
  int timed_id = 0;
  int timed_edge = 0;

  task automatic send_completion_at(input int id, input int edge_number);
    timed_id = id;
    timed_edge = edge_number;
    timed_pending = 1'b1;
  endtask

  function automatic int held_warps();
    return held_count;
  endfunction

  function automatic bit quiet();
    return credits == CREDITS && extra_completions.size() == 0 && !timed_pending && !cmpl_valid && accesses.size() == 0;
  endfunction

  function automatic int oldest_held();
    return arrival.size() > 0 ? arrival[0] : -1;
  endfunction

  function automatic int access_cycle(input int serial);
    return access_cycle_of.exists(serial) ? access_cycle_of[serial] : -1;
  endfunction

  function automatic int draw_delay();
    return delay_min + random_below(random_state, delay_max - delay_min + 1);
  endfunction

  function automatic bit own_grant_taken(input int warp_arrival);
    return warp_arrival < oldest_ungranted || granted_arrival.exists(warp_arrival);
  endfunction

  // When a quad may access its pixels
  function automatic bit may_access(input access_t access);
    case (access_mode)
      ACCESS_OWN_GRANT: return !access.wait_flag || own_grant_taken(access.arrival);
      ACCESS_AFTER_GRANT: return own_grant_taken(access.arrival);
      default: return !access.wait_flag || oldest_ungranted >= access.arrival;
    endcase
  endfunction

  function automatic bit accesses_done(input int id);
    if (access_mode == ACCESS_AFTER_GRANT) begin
      return 1'b1;
    end
    return !pending_accesses.exists(arrival_of_id[id]) || pending_accesses[arrival_of_id[id]] == 0;
  endfunction

  function automatic int pick_completion();
    int candidates [$];
    for (int position = 0; position < arrival.size(); position++) begin
      int id;
      id = arrival[position];
      if (received[id] && !completed[id] && ready_cycle[id] <= cycle && released[id] && accesses_done(id)) begin
        candidates.push_back(id);
        if (!random_order) begin
          break;
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_below(random_state, candidates.size())];
  endfunction

  // Why the oldest warp that has not completed is still waiting
  function automatic string stuck_report();
    foreach (arrival[position]) begin
      int id;
      int warp_arrival;
      string reason;
      id = arrival[position];
      warp_arrival = arrival_of_id[id];
      if (completed[id]) begin
        continue;
      end
      if (!received[id]) begin
        reason = "second beat not taken";
      end else if (!accesses_done(id)) begin
        reason = $sformatf("%0d pixel accesses pending", pending_accesses[warp_arrival]);
        foreach (accesses[index]) begin
          if (accesses[index].arrival == warp_arrival && !accesses[index].scheduled) begin
            if (access_mode == ACCESS_KEPT) begin
              reason = {reason, $sformatf(", held quad %0d waits for the grant of warp ID %0d", accesses[index].serial,
                                          arrival.size() > 0 ? arrival[0] : -1)};
            end else begin
              reason = {reason, $sformatf(", quad %0d waits for the grant of its own warp", accesses[index].serial)};
            end
            break;
          end
        end
      end else if (!released[id]) begin
        reason = "completion withheld by the test";
      end else if (ready_cycle[id] > cycle) begin
        reason = $sformatf("ready at cycle %0d", ready_cycle[id]);
      end else begin
        reason = $sformatf("waits for a completion credit, %0d held by the shader array", credits);
      end
      return $sformatf("stuck warp ID %0d (arrival %0d): %s", id, warp_arrival, reason);
    end
    return "no warp waits in the shader array";
  endfunction

  // Pixel order on screen pixels, which aliased scoreboard entries are not
  task automatic perform_access(input access_t access);
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (access.coverage[pixel]) begin
        int key;
        key = ((access.y * 8192) + access.x) * 4 + pixel;
        if (pixel_primitive.exists(key) && pixel_primitive[key] > access.primitive_number) begin
          fail($sformatf("pixel order: quad %0d of primitive %0d (warp ID %0d) accesses pixel (%0d, %0d) after quad %0d of the younger primitive %0d",
                         access.serial, access.primitive_number, access.warp_id, 2 * access.x + (pixel & 1),
                         2 * access.y + (pixel >> 1), pixel_serial[key], pixel_primitive[key]));
        end
        pixel_primitive[key] = access.primitive_number;
        pixel_serial[key] = access.serial;
      end
    end
    access_cycle_of[access.serial] = cycle;
    accessed_quads++;
    pending_accesses[access.arrival] = pending_accesses[access.arrival] - 1;
    if (pending_accesses[access.arrival] == 0 && own_grant_taken(access.arrival)) begin
      pending_accesses.delete(access.arrival);
    end
  endtask

  // Quads of a taken beat
  task automatic take_quads(input int warp_arrival);
    for (int slot = 0; slot < LANES; slot++) begin
      if (warp_qvalid[slot] === 1'b1) begin
        logic [127:0] bits;
        access_t access;
        bits = warp_data[128*slot +: 128];
        if (quad_coverage(bits) == 0) begin
          continue;
        end
        access.serial = int'(quad_serial(bits));
        access.primitive_number = quad_primitive(bits);
        access.x = quad_x(bits);
        access.y = quad_y(bits);
        access.coverage = quad_coverage(bits);
        access.wait_flag = warp_wait[slot];
        access.arrival = warp_arrival;
        access.warp_id = int'(warp_id);
        access.scheduled = 1'b0;
        access.due_cycle = 0;
        if (may_access(access)) begin
          access.scheduled = 1'b1;
          access.due_cycle = cycle + draw_delay();
        end
        accesses.push_back(access);
        pending_accesses[warp_arrival] = pending_accesses[warp_arrival] + 1;
      end
    end
  endtask

  task automatic schedule_accesses();
    foreach (accesses[index]) begin
      if (!accesses[index].scheduled && may_access(accesses[index])) begin
        accesses[index].scheduled = 1'b1;
        accesses[index].due_cycle = cycle + draw_delay();
      end
    end
  endtask

  task automatic perform_due_accesses();
    access_t waiting [$];
    foreach (accesses[index]) begin
      if (accesses[index].scheduled && accesses[index].due_cycle <= cycle) begin
        perform_access(accesses[index]);
      end else begin
        waiting.push_back(accesses[index]);
      end
    end
    accesses = waiting;
  endtask

  // A reset shorter than a cycle is caught on its edge
  bit reset_caught = 1'b0;

  always @(negedge rst_n) begin
    reset_caught = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || reset_caught) begin
      reset_caught = (rst_n !== 1'b1);
      for (int id = 0; id < 256; id++) begin
        held[id] = 1'b0;
        received[id] = 1'b0;
        completed[id] = 1'b0;
        released[id] = 1'b0;
        arrival_of_id[id] = -1;
      end
      arrival.delete();
      extra_completions.delete();
      timed_pending = 1'b0;
      accesses.delete();
      granted_arrival.delete();
      pending_accesses.delete();
      pixel_primitive.delete();
      pixel_serial.delete();
      accessed_quads = 0;
      oldest_ungranted = next_arrival;
      held_count = 0;
      mid_warp = 1'b0;
      credits = CREDITS;
      warp_ready <= 1'b0;
      cmpl_valid <= 1'b0;
      grant_ready <= 1'b0;
    end else begin
      bit grant_taken;
      bit offered_with_all_ids;

      // With every ID held, any first beat would repeat an ID
      offered_with_all_ids = warp_valid === 1'b1 && !mid_warp && held_count >= 256;

      // Beats taken
      if (warp_valid === 1'b1 && warp_ready) begin
        if (!warp_last) begin
          if (held[warp_id]) begin
            fail($sformatf("duplicate warp ID %0d: received while the shader array still holds the warp of arrival %0d with that ID, whose grant it has not taken",
                           warp_id, arrival_of_id[warp_id]));
          end
          mid_warp = 1'b1;
          held[warp_id] = 1'b1;
          held_count++;
          arrival.push_back(int'(warp_id));
          arrival_of_id[warp_id] = next_arrival;
          pending_accesses[next_arrival] = 0;
          next_arrival++;
          received[warp_id] = 1'b0;
          completed[warp_id] = 1'b0;
          if (complete_at_first_beat) begin
            received[warp_id] = 1'b1;
            ready_cycle[warp_id] = cycle + draw_delay();
          end
          released[warp_id] = !hold;
        end else begin
          mid_warp = 1'b0;
          received[warp_id] = 1'b1;
          ready_cycle[warp_id] = cycle + draw_delay();
        end
        take_quads(arrival_of_id[warp_id]);
      end
      if (offered_with_all_ids) begin
        fail($sformatf("first beat of warp ID %0d offered while the shader array holds all 256 IDs", warp_id));
      end

      // Credits returned
      if (cmpl_credit === 1'b1) begin
        credits++;
      end

      // Grants taken free the room and may let held quads access
      grant_taken = 1'b0;
      if (grant_valid === 1'b1 && grant_ready && held[grant_id]) begin
        int warp_arrival;
        held[grant_id] = 1'b0;
        held_count--;
        for (int position = 0; position < arrival.size(); position++) begin
          if (arrival[position] == int'(grant_id)) begin
            arrival.delete(position);
            break;
          end
        end
        warp_arrival = arrival_of_id[grant_id];
        granted_arrival[warp_arrival] = 1'b1;
        while (granted_arrival.exists(oldest_ungranted)) begin
          granted_arrival.delete(oldest_ungranted);
          oldest_ungranted++;
        end
        if (pending_accesses.exists(warp_arrival) && pending_accesses[warp_arrival] == 0) begin
          pending_accesses.delete(warp_arrival);
        end
        grant_taken = 1'b1;
      end
      if (grant_taken) begin
        schedule_accesses();
      end
      perform_due_accesses();

      // Next completion
      begin
        int id;
        id = -1;
        if (timed_pending && cycle + 1 >= timed_edge) begin
          if (cycle + 1 > timed_edge) begin
            fail($sformatf("timed completion for ID %0d: edge %0d had passed when it was asked for", timed_id, timed_edge));
          end
          if (credits == 0) begin
            fail($sformatf("timed completion for ID %0d: no credit held to send it at edge %0d", timed_id, timed_edge));
          end
          id = timed_id;
          timed_pending = 1'b0;
        end else if (credits > 0 && extra_completions.size() > 0) begin
          id = extra_completions.pop_front();
        end else if (credits > 0) begin
          id = pick_completion();
          if (id >= 0) begin
            completed[id] = 1'b1;
          end
        end
        if (id >= 0) begin
          credits--;
          completions_sent++;
          cmpl_valid <= 1'b1;
          cmpl_id <= id[7:0];
        end else begin
          cmpl_valid <= 1'b0;
          cmpl_id <= next_random(random_state);
        end
      end

      warp_ready <= (random_below(random_state, 100) < warp_ready_percent) && (mid_warp || held_count < room);
      grant_ready <= random_below(random_state, 100) < grant_ready_percent;
    end
  end

endmodule
