// APB4 target in the APB domain. Every access is passed to the core domain as
// one four-phase request with its address, data and strobes held, and completes
// with PREADY when the acknowledge comes back. The master copy of TIMEOUT lives
// here and is sent to the core again after an APB reset or whenever the core
// reports that it needs its configuration. An access ends with PSLVERR only when
// the core is seen in reset, or seen to have been reset, before any acknowledge.
module qdu_apb
  import qdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // APB4 target
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  // Byte address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Register crossing, APB side
  output logic                    xreq,
  output logic                    xresend,
  output logic [11:0]             xaddr,
  output logic                    xwrite,
  output logic [31:0]             xwdata,
  output logic [3:0]              xstrb,
  input  logic                    xack,
  input  logic [31:0]             xrdata,
  input  logic                    need_config,

  // Core reset synchronizer output
  input  logic                    core_rst_n
);

  localparam logic [11:0] TIMEOUT_ADDRESS = 12'h004;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_RESET = 12'h040;

  // Core levels, synchronized
  logic ack_low;
  logic need_config_seen;
  logic core_in_reset;

  // The acknowledge is synchronized inverted so that, until the synchronizer
  // has refilled after an APB reset, the acknowledge counts as still high.
  qdu_sync #(
    .WIDTH (3)
  ) u_core_levels (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({~xack, need_config, ~core_rst_n}),
    .q     ({ack_low, need_config_seen, core_in_reset})
  );

  logic ack_seen;

  assign ack_seen = ~ack_low;

  // Request state
  logic                    busy;
  logic                    config_pending;
  logic [TIMEOUT_BITS-1:0] timeout_master;
  logic                    access_waiting;
  logic                    start_resend;
  logic                    start_access;
  logic                    refuse_access;
  logic                    complete;
  logic                    give_up;

  // A new access is seen in its setup or access phase, and never in the
  // cycle that completes the previous one.
  assign access_waiting = apb_psel && !(apb_penable && apb_pready);

  // An access is refused at once while the core is seen in reset, also when
  // a resend is waiting for the core to leave reset.
  assign refuse_access = access_waiting && core_in_reset && !(busy && !xresend);
  assign start_resend = !busy && ack_low && !core_in_reset && (config_pending || need_config_seen);
  assign start_access = !busy && ack_low && !core_in_reset && !config_pending && !need_config_seen && access_waiting;

  // The acknowledge wins over any sign of a core reset, because an access
  // that the core performed before its reset has been undone by that reset
  // and the configuration is sent again afterwards. A resend is never given
  // up: the core performs it once it leaves reset.
  assign complete = busy && ack_seen;
  assign give_up = busy && !ack_seen && !xresend && (core_in_reset || need_config_seen);

  // Master copy of TIMEOUT after a write with strobes
  logic [TIMEOUT_BITS-1:0] timeout_written;

  always_comb begin
    timeout_written = timeout_master;
    if (xstrb[0]) begin
      timeout_written[7:0] = xwdata[7:0];
    end
    if (xstrb[1]) begin
      timeout_written[11:8] = xwdata[11:8];
    end
    if (timeout_written == '0) begin
      timeout_written = 12'h001;
    end
  end

  // Request and its held fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq <= 1'b0;
      busy <= 1'b0;
    end else if (start_resend || start_access) begin
      xreq <= 1'b1;
      busy <= 1'b1;
    end else if (complete || give_up) begin
      xreq <= 1'b0;
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_resend) begin
      xresend <= 1'b1;
      xaddr <= TIMEOUT_ADDRESS;
      xwrite <= 1'b1;
      xwdata <= {20'd0, timeout_master};
      xstrb <= 4'b1111;
    end else if (start_access) begin
      xresend <= 1'b0;
      xaddr <= {apb_paddr[11:2], 2'b00};
      xwrite <= apb_pwrite;
      xwdata <= apb_pwdata;
      xstrb <= apb_pstrb;
    end
  end

  // Configuration to send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b1;
    end else if (complete && xresend) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_master <= TIMEOUT_RESET;
    end else if (complete && !xresend && xwrite && xaddr == TIMEOUT_ADDRESS) begin
      timeout_master <= timeout_written;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= refuse_access || ((complete || give_up) && !xresend);
      apb_pslverr <= refuse_access || (give_up && !xresend);
    end
  end

  // The core holds its read data while the acknowledge is up, and the
  // acknowledge is seen here only two edges after it rose.
  always_ff @(posedge clk) begin
    if (complete && !xresend && !xwrite) begin
      apb_prdata <= xrdata;
    end
  end

endmodule
