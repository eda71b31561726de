// Edge counter bound into every clock gate cell
// The sign-off bench keeps to the ports, so only the clock gate runs add this
// file. A gate is told apart by its instance path, which names the warp slot or
// the scoreboard bank group both in the RTL and in a flattened netlist.
module qdu_clock_gate_probe (
  input wire gated_clk
);
  import qdu_clock_gate_pkg::*;

  int slot = -1;
  int group = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    slot = index_after(path, "gen_slot");
    group = index_after(path, "gen_group");
    probes++;
    if (slot >= 0 && slot < MAX_SLOTS && group < 0) begin
      slot_seen[slot] = 1'b1;
    end else if (group >= 0 && group < GROUPS && slot < 0) begin
      group_seen[group] = 1'b1;
    end else begin
      slot = -1;
      group = -1;
      unknown_gates.push_back(path);
    end
  end

  always @(posedge gated_clk) begin
    if (slot >= 0) begin
      slot_edges[slot]++;
    end
    if (group >= 0) begin
      group_edges[group]++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R qdu_clock_gate_probe clock_gate_probe (.gated_clk(GCLK));
