// Quad buffer macro for simulation only, with read data unknown after a write to the row last read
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
  reg [5:0] read_address;

  assign rd_out = read_data;

  // Writes to other rows leave the read data alone
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (addr_in == read_address) begin
        read_data <= {256{1'bx}};
      end
    end
    if (ce_in && !we_in) begin
      read_data <= memory[addr_in];
      read_address <= addr_in;
    end
  end

endmodule
