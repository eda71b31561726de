// APB4 requester on the register port
module qdu_apb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int READY_LIMIT = 400;

  int accesses = 0;
  int errors_seen = 0;
  int aborted_accesses = 0;
  int wait_states = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL apb time %0t: %s", $time, message);
    $finish;
  endtask

  // The requester is in the APB domain, so an APB reset abandons the access.
  // The setup phase starts right away, which may be mid-cycle just after a
  // reset ends, so that an access can meet the first edge after it.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobes, output logic [31:0] read_data,
                        output bit error, output bit aborted);
    int waited;
    error = 1'b0;
    aborted = 1'b0;
    read_data = '0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'hDEAD_BEEF;
    pstrb <= write ? strobes : 4'h0;
    pprot <= 3'(accesses % 8);
    @(posedge clk or negedge rst_n);
    if (rst_n !== 1'b1) begin
      aborted = 1'b1;
    end else begin
      penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge clk or negedge rst_n);
        if (rst_n !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if ($isunknown(pready)) begin
          fail($sformatf("PREADY unknown in the access phase at %03h", address));
        end
        if (pready) begin
          if ($isunknown(pslverr)) begin
            fail($sformatf("PSLVERR unknown at the end of an access at %03h", address));
          end
          error = pslverr;
          read_data = prdata;
          break;
        end
        waited++;
        wait_states++;
        if (waited > READY_LIMIT) begin
          fail($sformatf("access at %03h got no PREADY in %0d cycles", address, READY_LIMIT));
        end
      end
    end
    if (aborted) begin
      psel <= 1'b0;
      penable <= 1'b0;
      aborted_accesses++;
    end else begin
      psel <= 1'b0;
      penable <= 1'b0;
      pwdata <= 32'h0;
      if (error) begin
        errors_seen++;
      end
    end
    accesses++;
  endtask

  always @(negedge rst_n) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // PREADY stays low from the fall of the pin to the second edge after its rise
  localparam int RELEASE_EDGES = 2;
  int release_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || release_edges > 0) begin
      if (pready !== 1'b0) begin
        fail($sformatf("PREADY %b in APB reset", pready));
      end
      release_edges = (rst_n !== 1'b1) ? RELEASE_EDGES : release_edges - 1;
    end
  end

  // PREADY only rises into an access phase, checked mid-cycle when both sides are settled
  always @(negedge clk) begin
    if (rst_n === 1'b1 && pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1)) begin
      fail($sformatf("PREADY outside an access phase, PSEL %b PENABLE %b", psel, penable));
    end
  end

endmodule
