// Reset synchronizer: two flops that pass the reset pin into the clock domain
module qdu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out,
  output logic synced_n
);

  logic first_stage;
  logic second_stage;

  // Both stages sample the pin as data, so the domain's flops see a reset that
  // asserts and releases on its own clock edges. The handshake outputs are forced
  // low by the pin itself at the top, which covers the two edges before it lands.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Scan mode hands the reset pin straight through
  assign reset_n_out = scan_mode ? reset_n_in : second_stage;

  // The handshake outputs are gated by the second stage itself, never by the
  // bypass, so the pin reaches the logic only through the two stages.
  assign synced_n = second_stage;

endmodule
