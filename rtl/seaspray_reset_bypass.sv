// Test-mode bypass of a reset synchronizer, built from kit cells like the clock gate
//
// Synthesis would merge a written multiplexer into the reset logic behind it, and case
// analysis on test_mode could then no longer cut the path from the reset port.
module seaspray_reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_sync_n,
  output logic rst_out_n
);

  logic functional;

  INVx1_ASAP7_75t_L u_mode (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (rst_sync_n),
    .Y  (rst_out_n)
  );

endmodule
