// Compute-side reset pipeline: hub reset register and bank write block
module seaspray_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_hub_n,
  output logic write_block
);

  logic rst_sync_n;
  logic release_first;
  logic release_second;

  seaspray_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // hub reset register
  always_ff @(posedge clk) begin
    rst_hub_n <= rst_sync_n;
  end

  // write block release
  // The block follows the synchronizer at once and is released two cycles after
  // the hub register, so it also covers the stage inside each tile.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= rst_hub_n;
      release_second <= release_first;
    end
  end

  assign write_block = !rst_sync_n || !release_second;

endmodule
