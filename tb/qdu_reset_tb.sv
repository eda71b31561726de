`timescale 1ns / 1ps

// Four-state check that no control output is unknown once both resets are over
module qdu_reset_tb;

  localparam realtime CORE_HALF_PERIOD = 0.625ns;
  localparam realtime APB_HALF_PERIOD = 5ns;

  // Check window
  // The core reset synchronizer releases two edges after core_rst_n rises, and the
  // scoreboard clear then writes its 128 rows. The configuration write from the APB
  // side takes about five APB cycles (40 core cycles) and runs alongside the clear.
  // Ten cycles on top cover the clear's done flag, the quad_ready register and its
  // reset gate, so quad_ready must be high by the end of the settling time.
  localparam int SYNC_CYCLES = 2;
  localparam int CLEAR_CYCLES = 128;
  localparam int MARGIN_CYCLES = 10;
  localparam int SETTLE_CYCLES = SYNC_CYCLES + CLEAR_CYCLES + MARGIN_CYCLES;
  localparam int IDLE_CYCLES = 400;
  localparam int RESET_CYCLES = 40;
  localparam logic [31:0] ID_VALUE = 32'h5144_5530;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Inputs held at known idle values
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [3:0]  quad_valid = '0;
  logic [511:0] quad_data = '0;
  logic        warp_ready = 1'b1;
  logic        cmpl_valid = 1'b0;
  logic [7:0]  cmpl_id = '0;
  logic        grant_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;

  // Outputs
  wire [15:0]  scan_out;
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

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(APB_HALF_PERIOD) apb_clk = ~apb_clk;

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

  // Control outputs, judged in every cycle of the window whatever their valid
  wire [47:0] control = {quad_ready, warp_valid, warp_last, warp_qvalid, warp_wait, warp_id,
                         cmpl_credit, grant_valid, grant_id, apb_pready, apb_pslverr, scan_out};

  string fault = "none";
  int errors = 0;
  int cycle = -1;
  int first_known = -1;
  int ready_cycle = -1;
  int reset_edges = 0;
  bit checking = 1'b0;

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(quad_ready)) names = {names, " quad_ready"};
    if ($isunknown(warp_valid)) names = {names, " warp_valid"};
    if ($isunknown(warp_last)) names = {names, " warp_last"};
    if ($isunknown(warp_qvalid)) names = {names, " warp_qvalid"};
    if ($isunknown(warp_wait)) names = {names, " warp_wait"};
    if ($isunknown(warp_id)) names = {names, " warp_id"};
    if ($isunknown(cmpl_credit)) names = {names, " cmpl_credit"};
    if ($isunknown(grant_valid)) names = {names, " grant_valid"};
    if ($isunknown(grant_id)) names = {names, " grant_id"};
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    if ($isunknown(scan_out)) names = {names, $sformatf(" scan_out=%b", scan_out)};
    return names;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %t, cycle %0d after core reset: %s", $realtime, cycle, message);
    end
  endtask

  // Samples in the middle of each core cycle
  // The handshake outputs are gated by the core reset synchronizer, so they must be
  // low from the first edges of the reset on.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && reset_edges >= 2) begin
      if ({quad_ready, warp_valid, grant_valid, cmpl_credit} !== 4'b0000) begin
        report_error($sformatf("handshake outputs not low in core reset: quad_ready %b warp_valid %b grant_valid %b cmpl_credit %b",
                               quad_ready, warp_valid, grant_valid, cmpl_credit));
      end
    end
    if (cycle >= 0) begin
      if (first_known < 0 && !$isunknown(control)) begin
        first_known = cycle;
      end
      if (ready_cycle < 0 && quad_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (checking) begin
        if ($isunknown(control)) begin
          report_error($sformatf("unknown control output:%s", unknown_names()));
        end
        if (warp_valid === 1'b1 && $isunknown(warp_data)) begin
          report_error("warp_data unknown while warp_valid is high");
        end
        if (warp_valid === 1'b1 || grant_valid === 1'b1 || cmpl_credit === 1'b1) begin
          report_error("transfer offered while the block is idle");
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (cycle >= 0) begin
      cycle++;
    end
    if (core_rst_n === 1'b0) begin
      reset_edges++;
    end
  end

  // One APB read of ID at the end of the idle time
  task automatic read_id();
    int waited = 0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
      if ($isunknown(apb_pready)) begin
        report_error("apb_pready unknown in the access phase");
        break;
      end
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1) begin
      report_error("APB read of ID never completed");
    end else if ($isunknown({apb_prdata, apb_pslverr})) begin
      report_error($sformatf("APB read data or PSLVERR unknown with PREADY high: %h %b", apb_prdata, apb_pslverr));
    end else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
      report_error($sformatf("APB read of ID gave %h, PSLVERR %b", apb_prdata, apb_pslverr));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("fault=%s", fault));
    $display("reset check, settling %0d cycles, idle %0d cycles, fault %s", SETTLE_CYCLES, IDLE_CYCLES, fault);

    // Both resets, released apart and off both clocks' edges
    if (fault == "no_core_reset") begin
      core_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.3ns;
    apb_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.2ns;
    core_rst_n = 1'b1;
    cycle = 0;

    // Settling, then idle under check
    wait (cycle == SETTLE_CYCLES);
    @(posedge core_clk);
    checking = 1'b1;
    if (quad_ready !== 1'b1) begin
      report_error($sformatf("quad_ready is %b after the settling time", quad_ready));
    end
    if (fault == "force_x") begin
      force grant_id[3] = 1'bx;
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);
    read_id();
    repeat (20) @(posedge core_clk);

    // Verdict
    $display("control outputs all known from cycle %0d after core reset", first_known);
    $display("quad_ready rose at cycle %0d after core reset", ready_cycle);
    $display("unknown bits while idle: warp_data %0d, apb_prdata %0d", count_unknown(warp_data), count_unknown(apb_prdata));
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL (%0d errors)", errors);
      $error("reset check failed");
    end
    $finish;
  end

  function automatic int count_unknown(input logic [511:0] value);
    int count = 0;
    foreach (value[i]) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  // Watchdog
  initial begin
    #20us;
    $display("RESET XCHECK FAIL (watchdog)");
    $error("watchdog");
    $finish;
  end

endmodule
