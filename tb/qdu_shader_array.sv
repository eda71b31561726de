// Shader array model on the warp, completion and grant links
module qdu_shader_array
  import qdu_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       warp_valid,
  output logic       warp_ready,
  input  logic [7:0] warp_id,
  input  logic       warp_last,
  output logic       cmpl_valid,
  output logic [7:0] cmpl_id,
  input  logic       cmpl_credit,
  input  logic       grant_valid,
  input  logic [7:0] grant_id,
  output logic       grant_ready
);

  // Knobs set by the test
  int warp_ready_percent = 100;
  int grant_ready_percent = 100;
  int room = 64;
  int delay_min = 1;
  int delay_max = 1;
  bit random_order = 1'b0;
  bit hold = 1'b0;

  // A warp occupies room from its first beat until its grant
  bit held [256];
  bit received [256];
  bit completed [256];
  bit released [256];
  int ready_cycle [256];
  int arrival [$];
  int held_count = 0;
  bit mid_warp = 1'b0;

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
    end
  end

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

  // Completions of held warps wait until released, one by one or all
  task automatic hold_completions(input bit value);
    hold = value;
    if (!value) begin
      for (int id = 0; id < 256; id++) begin
        released[id] = 1'b1;
      end
    end
  endtask

  task automatic release_warp(input int id);
    released[id] = 1'b1;
  endtask

  // A completion sent whatever the state of the ID (stray when not in flight)
  task automatic send_completion(input int id);
    extra_completions.push_back(id);
  endtask

  function automatic int held_warps();
    return held_count;
  endfunction

  function automatic bit quiet();
    return credits == CREDITS && extra_completions.size() == 0 && !cmpl_valid;
  endfunction

  function automatic int oldest_held();
    return arrival.size() > 0 ? arrival[0] : -1;
  endfunction

  function automatic int pick_completion();
    int candidates [$];
    for (int position = 0; position < arrival.size(); position++) begin
      int id;
      id = arrival[position];
      if (received[id] && !completed[id] && ready_cycle[id] <= cycle && (!hold || released[id])) begin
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
      end
      arrival.delete();
      extra_completions.delete();
      held_count = 0;
      mid_warp = 1'b0;
      credits = CREDITS;
      warp_ready <= 1'b0;
      cmpl_valid <= 1'b0;
      grant_ready <= 1'b0;
    end else begin
      // Beats taken
      if (warp_valid === 1'b1 && warp_ready) begin
        if (!warp_last) begin
          mid_warp = 1'b1;
          if (!held[warp_id]) begin
            held[warp_id] = 1'b1;
            held_count++;
            arrival.push_back(int'(warp_id));
          end
          received[warp_id] = 1'b0;
          completed[warp_id] = 1'b0;
          released[warp_id] = !hold;
        end else begin
          mid_warp = 1'b0;
          received[warp_id] = 1'b1;
          ready_cycle[warp_id] = cycle + delay_min + random_below(random_state, delay_max - delay_min + 1);
        end
      end

      // Credits returned
      if (cmpl_credit === 1'b1) begin
        credits++;
      end

      // Grants taken free the room
      if (grant_valid === 1'b1 && grant_ready && held[grant_id]) begin
        held[grant_id] = 1'b0;
        held_count--;
        for (int position = 0; position < arrival.size(); position++) begin
          if (arrival[position] == int'(grant_id)) begin
            arrival.delete(position);
            break;
          end
        end
      end

      // Next completion
      begin
        int id;
        id = -1;
        if (credits > 0 && extra_completions.size() > 0) begin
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
