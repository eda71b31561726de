// Quad buffer, four single-port banks in two pairs. A group is written as two words into one slot of
// the pair chosen by the input stage, and the dispatch reads a group's two words from the other pair.
module qdu_quad_buffer
  import qdu_pkg::*;
#(
  parameter bit DATA_PAIR_INPUT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Write from the west register
  input  logic                  wr_valid,
  input  logic                  wr_pair,
  input  logic [SLOT_BITS-1:0]  wr_slot,
  input  logic [GROUP_BITS-1:0] wr_data,

  // Read for the dispatch
  input  logic                  qb_rd_valid,
  input  logic                  qb_rd_pair,
  input  logic [SLOT_BITS-1:0]  qb_rd_slot,
  // Only sixteen banks take the data pair from the dispatch
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  qb_data_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GROUP_BITS-1:0] qb_rd_data,
  output logic [1:0]            qb_wr_busy
);

  localparam int WORD_BITS = GROUP_BITS / 2;

  logic [WORD_BITS-1:0] bank_rdata [4];
  logic                 read_pair;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = wr_valid & (wr_pair == b[1]);
    assign bank_read = qb_rd_valid & (qb_rd_pair == b[1]);

    qdu_quad_buffer_bank u_bank (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_write ? wr_slot : qb_rd_slot),
      .wdata (wr_data[b[0]*WORD_BITS +: WORD_BITS]),
      .rdata (bank_rdata[b])
    );
  end

  // A pair is busy at the next edge when the west register holds a group for it
  assign qb_wr_busy[0] = wr_valid & ~wr_pair;
  assign qb_wr_busy[1] = wr_valid & wr_pair;

  // Read data pair
  // When the dispatch reads ahead, the beat in flight may come from the pair that was not read last,
  // so the dispatch names the pair.
  if (DATA_PAIR_INPUT) begin : gen_data_pair_input
    assign read_pair = qb_data_pair;
  end else begin : gen_last_read_pair
    always_ff @(posedge clk) begin
      if (qb_rd_valid) begin
        read_pair <= qb_rd_pair;
      end
    end
  end

  assign qb_rd_data = read_pair ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};

  // Write and read of one pair never meet
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(qb_rd_valid && wr_valid && qb_rd_pair == wr_pair));
    end
  end

endmodule
