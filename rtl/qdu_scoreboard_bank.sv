// Scoreboard bank, one register file of 128 or 64 rows by 64 bits with both ports on one clock
module qdu_scoreboard_bank #(
  parameter int ROWS = 128
) (
  input  logic                    clk,
  input  logic                    ren,
  input  logic [$clog2(ROWS)-1:0] raddr,
  output logic [63:0]             rdata,
  input  logic                    wen,
  input  logic [$clog2(ROWS)-1:0] waddr,
  input  logic [63:0]             wdata
);

  if (ROWS == 64) begin : gen_ram
    fakeregfile_64x64 u_ram (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : gen_ram
    fakeregfile_128x64 u_ram (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
