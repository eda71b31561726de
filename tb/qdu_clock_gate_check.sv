// Edge counts, filled by the probes where a build binds them
package qdu_clock_gate_pkg;

  localparam int MAX_SLOTS = 8;
  localparam int GROUPS = 4;

  int slot_edges [MAX_SLOTS];
  int group_edges [GROUPS];
  bit slot_seen [MAX_SLOTS];
  bit group_seen [GROUPS];
  int probes = 0;
  string unknown_gates [$];

  // Index that follows a name part such as "gen_slot" in an instance path
  function automatic int index_after(input string path, input string part);
    int position;
    int value;
    int digits;
    position = -1;
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        position = start + part.len();
        break;
      end
    end
    if (position < 0) begin
      return -1;
    end
    while (position < path.len() && (path.getc(position) < "0" || path.getc(position) > "9")) begin
      position++;
    end
    value = 0;
    digits = 0;
    while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
      value = value * 10 + int'(path.getc(position)) - 48;
      position++;
      digits++;
    end
    return digits == 0 ? -1 : value;
  endfunction

endpackage

// Edges of each gate in cycles in which the specification has its enable low
module qdu_clock_gate_check
  import qdu_clock_gate_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       quad_ready,
  input  logic       warp_valid,
  input  logic       warp_ready,
  input  logic [3:0] warp_qvalid,
  // Every accepted quad sent and every sent warp granted
  input  logic       empty
);

  // A slot is written only between a quad's acceptance and its beat. A decrement
  // follows its grant at the port by at most a job's worth of bank reads.
  localparam int SLOT_SETTLE = 2;
  localparam int GROUP_SETTLE = 64;

  bit cleared = 1'b0;
  int quiet = 0;
  int placements = 0;
  int slot_base [MAX_SLOTS];
  int slot_last [MAX_SLOTS];
  int group_last [GROUPS];
  int slot_quiet_cycles = 0;
  int group_quiet_cycles = 0;
  int longest_quiet = 0;
  int compares = 0;

  initial begin
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_last[s] = 0;
      slot_base[s] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_last[g] = 0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL clock gates time %0t: %s", $time, message);
    $finish;
  endtask

  function automatic int slot_edges_since_clear();
    int total;
    total = 0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      total += slot_edges[s] - slot_base[s];
    end
    return total;
  endfunction

  // Placements, one per beat that carries a quad
  always @(posedge clk) begin
    if (rst_n === 1'b1 && cleared && warp_valid === 1'b1 && warp_ready === 1'b1 && warp_qvalid !== 4'b0000) begin
      placements++;
    end
  end

  // Edges of the posedge just passed, judged against the quiet cycles before it
  always @(negedge clk) begin
    for (int s = 0; s < MAX_SLOTS; s++) begin
      int edges;
      edges = slot_edges[s] - slot_last[s];
      slot_last[s] = slot_edges[s];
      if (quiet >= SLOT_SETTLE && edges != 0) begin
        fail($sformatf("clock gate of warp slot %0d gave an edge after %0d cycles with no quad unsent and no warp ungranted",
                       s, quiet));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      int edges;
      edges = group_edges[g] - group_last[g];
      group_last[g] = group_edges[g];
      if (quiet >= GROUP_SETTLE && edges != 0) begin
        fail($sformatf("clock gate of scoreboard bank group %0d gave an edge after %0d cycles with no quad unsent and no warp ungranted",
                       g, quiet));
      end
    end
    if (quiet >= SLOT_SETTLE) begin
      slot_quiet_cycles++;
    end
    if (quiet >= GROUP_SETTLE) begin
      group_quiet_cycles++;
    end

    // The clear is over once quad_ready has risen after the reset
    if (rst_n !== 1'b1) begin
      cleared = 1'b0;
    end else if (!cleared && quad_ready === 1'b1) begin
      cleared = 1'b1;
      placements = 0;
      for (int s = 0; s < MAX_SLOTS; s++) begin
        slot_base[s] = slot_edges[s];
      end
    end
    if (rst_n === 1'b1 && cleared && empty) begin
      quiet++;
    end else begin
      quiet = 0;
    end
    longest_quiet = quiet > longest_quiet ? quiet : longest_quiet;

    // With nothing in flight every placed half has left as a beat
    if (quiet == SLOT_SETTLE && probes > 0) begin
      compares++;
      if (slot_edges_since_clear() != placements) begin
        string counts;
        counts = "";
        for (int s = 0; s < MAX_SLOTS; s++) begin
          if (slot_seen[s]) begin
            counts = {counts, $sformatf(" slot %0d %0d", s, slot_edges[s] - slot_base[s])};
          end
        end
        fail($sformatf("warp slot gates gave %0d edges since the clear (%s), for %0d beats with quads",
                       slot_edges_since_clear(), counts.substr(1, counts.len() - 1), placements));
      end
    end
  end

  // A stretch with nothing in flight, in which no gate may give an edge
  task automatic idle_stretch(input int cycles, input string what);
    int slot_start [MAX_SLOTS];
    int group_start [GROUPS];
    int waited;
    string counts;
    if (probes == 0) begin
      return;
    end
    waited = 0;
    while (quiet < GROUP_SETTLE) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * GROUP_SETTLE) begin
        fail($sformatf("%s: the block did not settle for an idle stretch", what));
      end
    end
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_start[s] = slot_edges[s];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_start[g] = group_edges[g];
    end
    repeat (cycles) begin
      @(negedge clk);
      if (quiet < GROUP_SETTLE) begin
        fail($sformatf("%s: traffic during the idle stretch", what));
      end
    end
    counts = "";
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (slot_seen[s]) begin
        counts = {counts, $sformatf(" slot %0d %0d", s, slot_edges[s] - slot_start[s])};
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      counts = {counts, $sformatf(" group %0d %0d", g, group_edges[g] - group_start[g])};
    end
    $display("BENCH clock gate edges in %0d idle cycles of %s:%s", cycles, what, counts);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (slot_edges[s] != slot_start[s]) begin
        fail($sformatf("%s: clock gate of warp slot %0d gave %0d edges in %0d idle cycles", what, s,
                       slot_edges[s] - slot_start[s], cycles));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_edges[g] != group_start[g]) begin
        fail($sformatf("%s: clock gate of scoreboard bank group %0d gave %0d edges in %0d idle cycles", what, g,
                       group_edges[g] - group_start[g], cycles));
      end
    end
  endtask

  // Per-gate totals, and whether the gates were there to be checked
  task automatic report();
    int slots;
    int groups;
    if (probes == 0) begin
      $display("BENCH clock gates not checked: no probe is bound to a gate cell in this build");
      return;
    end
    slots = 0;
    groups = 0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (slot_seen[s]) begin
        slots++;
        $display("BENCH clock gate warp slot %0d: %0d edges, none in %0d quiet cycles", s, slot_edges[s],
                 slot_quiet_cycles);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_seen[g]) begin
        groups++;
        $display("BENCH clock gate bank group %0d: %0d edges, none in %0d quiet cycles", g, group_edges[g],
                 group_quiet_cycles);
      end
    end
    foreach (unknown_gates[index]) begin
      $display("BENCH clock gate %s not checked: neither a warp slot nor a bank group", unknown_gates[index]);
    end
    $display("BENCH clock gates: %0d slot placement compares, longest quiet stretch %0d cycles", compares,
             longest_quiet);
    if (slots < 3 || groups != GROUPS) begin
      fail($sformatf("found %0d warp slot gates and %0d bank group gates among %0d gate cells, expected 3 to 8 and 4",
                     slots, groups, probes));
    end
  endtask

endmodule
