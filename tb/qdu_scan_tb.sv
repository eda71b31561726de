`timescale 1ns / 1ps

// Scan shift through all 16 chains of the final netlist
module qdu_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_HALF_PERIOD = 5ns;
  localparam int PATTERN_CYCLES = 400;
  localparam int DEFAULT_MAX_LENGTH = 4096;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs idle
  logic [3:0]   quad_valid = '0;
  logic [511:0] quad_data = '0;
  logic         warp_ready = 1'b0;
  logic         cmpl_valid = 1'b0;
  logic [7:0]   cmpl_id = '0;
  logic         grant_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;

  wire         quad_ready;
  wire         warp_valid;
  wire [511:0] warp_data;
  wire [7:0]   warp_id;
  wire         warp_last;
  wire [3:0]   warp_qvalid;
  wire [3:0]   warp_wait;
  wire         cmpl_credit;
  wire         grant_valid;
  wire [7:0]   grant_id;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  qdu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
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

  // Stream layout per chain
  // flush: zeros, long enough to fill every chain with known values
  // marker: a single one, whose arrival at scan_out gives the chain length
  // pattern: pseudo-random bits, then zeros until the pattern has left the chain
  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int max_length;
  int flush_cycles;
  int marker_cycle;
  int pattern_start;
  int total_cycles;
  logic stream [CHAINS][$];
  logic sampled [CHAINS][$];
  int errors = 0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s", message);
    end
  endtask

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    // Expected lengths from the chain report, 0 where none is given
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = 0;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain]));
      if (expected_length[chain] > max_length) begin
        max_length = expected_length[chain];
      end
      measured_length[chain] = -1;
    end
    if (max_length == 0) begin
      max_length = DEFAULT_MAX_LENGTH;
    end
    flush_cycles = max_length + 16;
    marker_cycle = flush_cycles;
    pattern_start = marker_cycle + max_length + 16;
    total_cycles = pattern_start + PATTERN_CYCLES + max_length + 16;
    $display("scan shift: %0d chains, longest expected %0d, %0d shift cycles", CHAINS, max_length, total_cycles);

    // Streams
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        automatic logic value = 1'b0;
        if (cycle == marker_cycle) begin
          value = 1'b1;
        end else if (cycle >= pattern_start && cycle < pattern_start + PATTERN_CYCLES) begin
          state = lfsr_step(state);
          value = state[0];
        end
        stream[chain].push_back(value);
      end
    end

    // Shift
    // Each cycle samples scan_out at the falling edge, then sets the bit that the
    // next rising edge captures. Both domains shift on the same edges.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream[chain][cycle];
      end
      #(SHIFT_HALF_PERIOD);
      core_clk = 1'b1;
      apb_clk = 1'b1;
      #(SHIFT_HALF_PERIOD);
      core_clk = 1'b0;
      apb_clk = 1'b0;
    end

    // Check each chain
    // A bit driven before edge c is captured by the first flop at edge c+1 and
    // leaves the last flop's QN after edge c+L, inverted once per flop, so the
    // sample with index c+L is the driven bit XOR (L mod 2).
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length;
      automatic logic parity;
      automatic int chain_errors = 0;

      for (int cycle = marker_cycle + 1; cycle < pattern_start; cycle++) begin
        if (sampled[chain][cycle] !== sampled[chain][marker_cycle]) begin
          measured_length[chain] = cycle - marker_cycle;
          break;
        end
      end
      length = expected_length[chain] > 0 ? expected_length[chain] : measured_length[chain];
      if (measured_length[chain] < 0) begin
        report_error($sformatf("chain %0d: the marker never reached scan_out[%0d] (value there %b)",
                               chain, chain, sampled[chain][marker_cycle]));
        continue;
      end
      if (expected_length[chain] > 0 && measured_length[chain] != expected_length[chain]) begin
        report_error($sformatf("chain %0d: length %0d measured, %0d in the chain report",
                               chain, measured_length[chain], expected_length[chain]));
      end
      parity = length[0];
      for (int cycle = length; cycle < total_cycles; cycle++) begin
        automatic logic expected_bit = stream[chain][cycle - length] ^ parity;
        if (sampled[chain][cycle] !== expected_bit) begin
          chain_errors++;
          if (chain_errors <= 3) begin
            report_error($sformatf("chain %0d: scan_out[%0d] is %b in shift cycle %0d, expected %b",
                                   chain, chain, sampled[chain][cycle], cycle, expected_bit));
          end
        end
      end
      $display("chain %2d  length %5d measured, %5d reported, parity %s, %0d mismatches", chain,
               measured_length[chain], expected_length[chain], parity ? "inverting" : "true", chain_errors);
    end

    // Verdict
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
