// Quad buffer macro for simulation only, with read data unknown after every write
module fakeram7_64x256 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [5:0] addr_in;
  input [255:0] wd_in;
  output [255:0] rd_out;

  reg [255:0] memory [0:63];
  reg [255:0] read_data;

  assign rd_out = read_data;

  // The port is single, so a write edge never reads, and the held word is lost at it
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      read_data <= {256{1'bx}};
    end
    if (ce_in && !we_in) begin
      read_data <= memory[addr_in];
    end
  end

endmodule
