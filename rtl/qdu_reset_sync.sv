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
  logic functional_mode;

  // Both stages sample the pin as data, so the domain's flops see a reset that
  // asserts and releases on its own clock edges. The handshake outputs are forced
  // low by the pin itself at the top, which covers the two edges before it lands.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Scan mode hands the reset pin straight through
  // The bypass is built from kit cells, because synthesis wrote the mux with a
  // consensus term that joins the pin to the logic in functional mode too.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .Y (functional_mode),
    .A (scan_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (reset_n_out),
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (functional_mode),
    .B2 (second_stage)
  );

  // The handshake outputs are gated by the second stage itself, never by the
  // bypass, so the pin reaches the logic only through the two stages.
  assign synced_n = second_stage;

endmodule
