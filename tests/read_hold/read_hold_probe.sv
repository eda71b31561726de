// Where each beat's data come from, and how many quad buffer writes its pair took since that read
module qdu_read_hold_probe
  import qdu_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  issue,
  input logic                  pick,
  input warp_desc_t            head,
  input logic [1:0]            held_hit,
  input logic                  qb_rd_valid,
  input logic                  qb_rd_pair,
  input logic [SLOT_BITS-1:0]  qb_rd_slot,
  input logic [1:0]            qb_wr_busy,
  input logic [SLOT_BITS-1:0]  qb_wr_slot,
  input logic                  flight_valid,
  input logic                  flight_pair,
  input logic [LANES-1:0]      flight_qvalid,
  input logic [GROUP_BITS-1:0] qb_rd_data
);

  typedef enum int {
    OWN_READ,
    OTHER_HALF,
    EARLIER_WARP,
    READ_AHEAD
  } source_t;

  localparam int SOURCES = 4;

  string source_name [SOURCES] = '{
    "own read",
    "held from the other half's read",
    "held from an earlier warp's read",
    "held from a read ahead"
  };

  // Last read of each pair
  logic                 read_ahead [2];
  logic [ID_BITS-1:0]   read_id [2];
  logic [SLOT_BITS-1:0] read_slot [2];
  int                   writes_since [2];
  int                   row_writes_since [2];

  // Counts by source
  int beats [SOURCES];
  int beats_after_write [SOURCES];
  int most_writes [SOURCES];
  int row_written [SOURCES];
  int taken_at_write [SOURCES];
  int unknown_beats [SOURCES];

  source_t    flight_source;
  warp_half_t pick_half;
  source_t    pick_source;
  logic       beat_read;
  longint     cycle;

  assign pick_half = head.half[pick];
  assign beat_read = issue && pick_half.used && !held_hit[pick];

  always_comb begin
    if (!held_hit[pick]) begin
      pick_source = OWN_READ;
    end else if (read_ahead[pick_half.pair]) begin
      pick_source = READ_AHEAD;
    end else if (read_id[pick_half.pair] == head.id) begin
      pick_source = OTHER_HALF;
    end else begin
      pick_source = EARLIER_WARP;
    end
  end

  // Beat in flight
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && flight_valid && flight_qvalid != '0) begin
      logic unknown;
      unknown = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (flight_qvalid[lane] && $isunknown(qb_rd_data[lane*QUAD_BITS +: QUAD_BITS])) begin
          unknown = 1'b1;
        end
      end

      beats[flight_source]++;
      if (writes_since[flight_pair] > 0) begin
        beats_after_write[flight_source]++;
      end
      if (writes_since[flight_pair] > most_writes[flight_source]) begin
        most_writes[flight_source] = writes_since[flight_pair];
      end
      if (row_writes_since[flight_pair] > 0) begin
        row_written[flight_source]++;
      end
      if (qb_wr_busy[flight_pair]) begin
        taken_at_write[flight_source]++;
      end
      if (unknown) begin
        if (unknown_beats[flight_source] == 0) begin
          $display("READ HOLD first unknown beat %s: time %0t, pair %0d, %0d writes to the pair since its read",
                   source_name[flight_source], $time, flight_pair, writes_since[flight_pair]);
        end
        unknown_beats[flight_source]++;
      end
    end

    if (issue && pick_half.used) begin
      flight_source <= pick_source;
    end

    // Reads and writes of each pair
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        writes_since[p] <= 0;
        row_writes_since[p] <= 0;
      end else if (qb_rd_valid && qb_rd_pair == p[0]) begin
        read_ahead[p] <= !beat_read;
        read_id[p] <= head.id;
        read_slot[p] <= qb_rd_slot;
        writes_since[p] <= 0;
        row_writes_since[p] <= 0;
      end else if (qb_wr_busy[p]) begin
        writes_since[p] <= writes_since[p] + 1;
        if (qb_wr_slot == read_slot[p]) begin
          row_writes_since[p] <= row_writes_since[p] + 1;
        end
      end
    end
  end

  initial begin
    cycle = 0;
    for (int s = 0; s < SOURCES; s++) begin
      beats[s] = 0;
      beats_after_write[s] = 0;
      most_writes[s] = 0;
      row_written[s] = 0;
      taken_at_write[s] = 0;
      unknown_beats[s] = 0;
    end
  end

  final begin
    for (int s = 0; s < SOURCES; s++) begin
      $display("READ HOLD beats %s: %0d, %0d after a write to the pair (at most %0d), %0d after a write to the row read, %0d taken at a write edge, %0d unknown",
               source_name[s], beats[s], beats_after_write[s], most_writes[s], row_written[s], taken_at_write[s], unknown_beats[s]);
    end
  end

endmodule

bind qdu_dispatch qdu_read_hold_probe read_hold_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .issue         (issue),
  .pick          (pick),
  .head          (head),
  .held_hit      (held_hit),
  .qb_rd_valid   (qb_rd_valid),
  .qb_rd_pair    (qb_rd_pair),
  .qb_rd_slot    (qb_rd_slot),
  .qb_wr_busy    (qb_wr_busy),
  .qb_wr_slot    (qb_wr_slot),
  .flight_valid  (flight_valid),
  .flight_pair   (flight_pair),
  .flight_qvalid (flight_tag.qvalid),
  .qb_rd_data    (qb_rd_data)
);
