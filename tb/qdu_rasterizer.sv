// Rasterizer model driving the quad input link
module qdu_rasterizer
  import qdu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quad_ready,
  output logic [3:0]   quad_valid,
  output logic [511:0] quad_data
);

  typedef struct {
    logic [3:0]       valid;
    quad_spec_t [3:0] lanes;
    int unsigned      first_serial;
    int               spacing;
  } group_t;

  group_t queue [$];

  int unsigned next_serial = 1;
  int unsigned random_state = 32'h2545_F491;
  int idle_percent = 0;
  int since_accept = 1000;
  bit presenting = 1'b0;
  int accepted_groups = 0;

  initial begin
    quad_valid = '0;
    quad_data = '0;
  end

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h2545_F491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endtask

  // Serial numbers are given in lane order when the group is queued
  task automatic push_group(input logic [3:0] valid, input quad_spec_t lane0, input quad_spec_t lane1,
                            input quad_spec_t lane2, input quad_spec_t lane3, input int spacing);
    group_t group;
    group.valid = valid;
    group.lanes = {lane3, lane2, lane1, lane0};
    group.first_serial = next_serial;
    group.spacing = spacing;
    next_serial += $countones(valid);
    queue.push_back(group);
  endtask

  // Lanes whose valid bit is clear carry random data that must be ignored
  function automatic logic [511:0] encode_group(input group_t group);
    logic [511:0] data;
    int unsigned serial;
    serial = group.first_serial;
    for (int lane = 0; lane < LANES; lane++) begin
      if (group.valid[lane]) begin
        data[128*lane +: 128] = encode_quad(group.lanes[lane], serial, 32'hA000_0000 ^ (serial * 32'h9E37_79B9));
        serial++;
      end else begin
        for (int word = 0; word < 4; word++) begin
          data[128*lane + 32*word +: 32] = next_random(random_state);
        end
      end
    end
    return data;
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  // A reset shorter than a cycle is caught on its edge
  bit reset_caught = 1'b0;

  always @(negedge rst_n) begin
    reset_caught = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || reset_caught) begin
      reset_caught = (rst_n !== 1'b1);
      queue.delete();
      presenting = 1'b0;
      since_accept = 1000;
      quad_valid <= '0;
    end else begin
      if (presenting && quad_ready && (|quad_valid)) begin
        void'(queue.pop_front());
        presenting = 1'b0;
        since_accept = 0;
        accepted_groups++;
      end
      since_accept++;

      if (!presenting && queue.size() > 0 && since_accept >= queue[0].spacing) begin
        if (random_below(random_state, 100) >= idle_percent) begin
          presenting = 1'b1;
          quad_data <= encode_group(queue[0]);
        end
      end

      if (presenting) begin
        quad_valid <= queue[0].valid;
      end else begin
        quad_valid <= '0;
        quad_data <= {16{next_random(random_state)}};
      end
    end
  end

endmodule
