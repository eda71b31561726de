// Quad records and functions shared by the testbench models
package qdu_tb_pkg;

  localparam int LANES = 4;
  localparam int CREDITS = 4;
  localparam logic [31:0] ID_VALUE = 32'h5144_5530;
  localparam logic [11:0] TIMEOUT_RESET = 12'h040;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_QUADS_IN = 12'h010;
  localparam logic [11:0] REG_WARPS_OUT = 12'h014;
  localparam logic [11:0] REG_GRANTS = 12'h018;
  localparam logic [11:0] REG_HELD_QUADS = 12'h01C;
  localparam logic [11:0] REG_STRAY_CMPL = 12'h020;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h024;
  localparam logic [11:0] REG_RING_FULL_CYCLES = 12'h028;

  // What a test asks the rasterizer to draw
  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic [3:0]  coverage;
    logic [21:0] primitive_number;
    logic [11:0] tag;
  } quad_spec_t;

  // The tag is the primitive number modulo 4096 unless a test numbers tags itself
  function automatic quad_spec_t quad(input int x, input int y, input logic [3:0] coverage, input int primitive_number);
    return tagged_quad(x, y, coverage, primitive_number, primitive_number[11:0]);
  endfunction

  function automatic quad_spec_t tagged_quad(input int x, input int y, input logic [3:0] coverage, input int primitive_number,
                                             input logic [11:0] tag);
    quad_spec_t spec;
    spec.x = x[12:0];
    spec.y = y[12:0];
    spec.coverage = coverage;
    spec.primitive_number = primitive_number[21:0];
    spec.tag = tag;
    return spec;
  endfunction

  // The rasterizer data field carries the primitive number and a serial
  // number, so that every quad is unique and its primitive is known across
  // tag laps.
  function automatic logic [127:0] encode_quad(input quad_spec_t spec, input int unsigned serial,
                                               input logic [31:0] attribute);
    logic [127:0] bits;
    bits = '0;
    bits[12:0] = spec.x;
    bits[25:13] = spec.y;
    bits[29:26] = spec.coverage;
    bits[41:30] = spec.tag;
    bits[73:42] = attribute;
    bits[105:74] = serial;
    bits[127:106] = spec.primitive_number;
    return bits;
  endfunction

  function automatic int unsigned quad_serial(input logic [127:0] bits);
    return bits[105:74];
  endfunction

  function automatic int quad_primitive(input logic [127:0] bits);
    return int'(bits[127:106]);
  endfunction

  function automatic logic [3:0] quad_coverage(input logic [127:0] bits);
    return bits[29:26];
  endfunction

  function automatic logic [11:0] quad_tag(input logic [127:0] bits);
    return bits[41:30];
  endfunction

  function automatic int quad_x(input logic [127:0] bits);
    return int'(bits[12:0]);
  endfunction

  function automatic int quad_y(input logic [127:0] bits);
    return int'(bits[25:13]);
  endfunction

  // Scoreboard index, the position modulo 32 x 32 quads
  function automatic int quad_index(input logic [127:0] bits);
    return int'({bits[17:13], bits[4:0]});
  endfunction

  function automatic int index_bank(input int index);
    return ((index >> 3) & 4) | (index & 3);
  endfunction

  // Xorshift generator, so a seed gives the same traffic in every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = next_random(state);
    return (limit <= 1) ? 0 : int'(value % limit);
  endfunction

  // The 1,024 positions of the 32 x 32 quad window in one random order
  // The order has a generator of its own, so a seed gives the same scattered
  // workload in every bench that draws it.
  function automatic void window_order(input int unsigned seed, output int order [1024]);
    int unsigned state;
    state = 32'h2468_ACE1 ^ (seed * 32'h9E37_79B9);
    if (state == 0) begin
      state = 1;
    end
    for (int position = 0; position < 1024; position++) begin
      order[position] = position;
    end
    for (int position = 1023; position > 0; position--) begin
      int other;
      int swap;
      other = random_below(state, position + 1);
      swap = order[position];
      order[position] = order[other];
      order[other] = swap;
    end
  endfunction

endpackage

// Decrement backlog, filled by the release queue probe where a build binds it
package qdu_release_queue_pkg;

  int probes = 0;
  int release_quads = 0;
  int release_jobs = 0;
  int scoreboard_quads = 0;
  int scoreboard_jobs = 0;
  int largest_quads = 0;
  int largest_jobs = 0;
  realtime largest_time = 0.0;

  // Quads of a table entry that carry a decrement, those with coverage
  function automatic logic [7:0] covered_mask(input logic [127:0] entry);
    logic [7:0] mask;
    for (int quad = 0; quad < 8; quad++) begin
      mask[quad] = (entry[15*quad + 10 +: 4] != 4'b0000);
    end
    return mask;
  endfunction

endpackage
