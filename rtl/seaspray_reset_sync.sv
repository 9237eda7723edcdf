// Reset synchronizer; test_mode passes the port straight through
module seaspray_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  seaspray_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_sync_n (second),
    .rst_out_n  (rst_sync_n)
  );

endmodule
