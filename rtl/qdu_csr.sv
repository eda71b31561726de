// Core side of the register crossing, the core copy of the configuration and
// the event counters. A request is performed once, in the cycle after its
// synchronized level rises, and acknowledged with its read data held until the
// request falls. After a core reset only the configuration resend is performed
// until it has arrived, so a request left over from before the reset never acts.
module qdu_csr
  import qdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Register crossing, core side
  input  logic                    xreq,
  input  logic                    xresend,
  input  logic [11:0]             xaddr,
  input  logic                    xwrite,
  // Only TIMEOUT is writable, so the upper data bytes are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             xwdata,
  input  logic [3:0]              xstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    xack,
  output logic [31:0]             xrdata,
  output logic                    need_config,

  // Configuration
  output logic [TIMEOUT_BITS-1:0] cfg_timeout,
  output logic                    cfg_loaded,

  // Status
  input  logic                    fill_ready,
  input  logic [2:0]              open_warps,
  input  logic [ID_BITS:0]        ring_head,

  // Events
  input  logic [2:0]              ev_quads_in,
  input  logic                    ev_warp_sent,
  input  logic                    ev_grant,
  input  logic [2:0]              ev_held_quads,
  input  logic                    ev_stray,
  input  logic                    ev_stall,
  input  logic                    ev_ring_full
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] TIMEOUT_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] QUADS_IN_ADDRESS = 12'h010;
  localparam logic [11:0] WARPS_OUT_ADDRESS = 12'h014;
  localparam logic [11:0] GRANTS_ADDRESS = 12'h018;
  localparam logic [11:0] HELD_QUADS_ADDRESS = 12'h01C;
  localparam logic [11:0] STRAY_CMPL_ADDRESS = 12'h020;
  localparam logic [11:0] STALL_CYCLES_ADDRESS = 12'h024;
  localparam logic [11:0] RING_FULL_CYCLES_ADDRESS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5144_5530;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_RESET = 12'h040;

  // Request edge
  logic request_level;
  logic request_previous;
  logic request_rise;
  logic perform;

  qdu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (request_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_level;
    end
  end

  // A request that rises while the configuration is missing is not the
  // resend, so it was raised before the last core reset: it is dropped
  // without an acknowledge, and the APB side ends it with PSLVERR.
  assign request_rise = request_level && !request_previous;
  assign perform = request_rise && (xresend || !need_config);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xack <= 1'b0;
    end else if (perform) begin
      xack <= 1'b1;
    end else if (!request_level) begin
      xack <= 1'b0;
    end
  end

  // Configuration copy
  logic [TIMEOUT_BITS-1:0] timeout_written;
  logic                    timeout_write;

  assign timeout_write = perform && xwrite && xaddr == TIMEOUT_ADDRESS;

  always_comb begin
    timeout_written = cfg_timeout;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
    end else if (timeout_write) begin
      cfg_timeout <= timeout_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_config <= 1'b1;
    end else if (perform && xresend) begin
      need_config <= 1'b0;
    end
  end

  assign cfg_loaded = !need_config;

  // Event counters
  logic [31:0] quads_in_count;
  logic [31:0] warps_out_count;
  logic [31:0] grants_count;
  logic [31:0] held_quads_count;
  logic [31:0] stray_count;
  logic [31:0] stall_count;
  logic [31:0] ring_full_count;

  // Event and status registers
  // IDs in use are the warps opened, which the ring head counts, less the grants
  // taken. Both counts wrap at 512 and at most 256 IDs are in use, so the 9-bit
  // difference is exact. The ring tail is not used: it passes an ID only when
  // every older ID is decided, and a grant may still wait after it has passed.
  logic [2:0]       quads_in_event;
  logic             warp_sent_event;
  logic             grant_event;
  logic [2:0]       held_quads_event;
  logic             stray_event;
  logic             stall_event;
  logic             ring_full_event;
  logic             fill_ready_status;
  logic [2:0]       open_warps_status;
  logic [ID_BITS:0] ids_in_use_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_in_event <= '0;
      warp_sent_event <= 1'b0;
      grant_event <= 1'b0;
      held_quads_event <= '0;
      stray_event <= 1'b0;
      stall_event <= 1'b0;
      ring_full_event <= 1'b0;
      fill_ready_status <= 1'b0;
      open_warps_status <= '0;
      ids_in_use_status <= '0;
    end else begin
      quads_in_event <= ev_quads_in;
      warp_sent_event <= ev_warp_sent;
      grant_event <= ev_grant;
      held_quads_event <= ev_held_quads;
      stray_event <= ev_stray;
      stall_event <= ev_stall;
      ring_full_event <= ev_ring_full;
      fill_ready_status <= fill_ready;
      open_warps_status <= open_warps;
      ids_in_use_status <= ring_head - grants_count[ID_BITS:0];
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_in_count <= '0;
      warps_out_count <= '0;
      grants_count <= '0;
      held_quads_count <= '0;
      stray_count <= '0;
      stall_count <= '0;
      ring_full_count <= '0;
    end else begin
      quads_in_count <= quads_in_count + 32'(quads_in_event);
      warps_out_count <= warps_out_count + 32'(warp_sent_event);
      grants_count <= grants_count + 32'(grant_event);
      held_quads_count <= held_quads_count + 32'(held_quads_event);
      stray_count <= stray_count + 32'(stray_event);
      stall_count <= stall_count + 32'(stall_event);
      ring_full_count <= ring_full_count + 32'(ring_full_event);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (xaddr)
      ID_ADDRESS:               read_value = ID_VALUE;
      TIMEOUT_ADDRESS:          read_value = 32'(cfg_timeout);
      STATUS_ADDRESS:           read_value = {7'd0, ids_in_use_status, 5'd0, open_warps_status, 7'd0, fill_ready_status};
      QUADS_IN_ADDRESS:         read_value = quads_in_count;
      WARPS_OUT_ADDRESS:        read_value = warps_out_count;
      GRANTS_ADDRESS:           read_value = grants_count;
      HELD_QUADS_ADDRESS:       read_value = held_quads_count;
      STRAY_CMPL_ADDRESS:       read_value = stray_count;
      STALL_CYCLES_ADDRESS:     read_value = stall_count;
      RING_FULL_CYCLES_ADDRESS: read_value = ring_full_count;
      default:               read_value = '0;
    endcase
  end

  // Read data holder, no reset: it changes only when a read is performed
  always_ff @(posedge clk) begin
    if (perform && !xwrite) begin
      xrdata <= read_value;
    end
  end

endmodule
