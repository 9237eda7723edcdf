// Slope buffer macro wrapper: reader and ingress ports, stall hold register, the reader's data stage
module seaspray_slope_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,

  input  logic         reader_ce,
  input  logic [7:0]   reader_addr,
  input  logic         reader_take,
  output logic [255:0] reader_rdata,

  input  logic         ingress_we,
  input  logic [7:0]   ingress_addr,
  input  logic [255:0] ingress_wdata,
  output logic         ingress_ready
);

  logic         reader_access;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_rdata;
  logic [255:0] hold_data;
  logic         hold_full;

  // Port multiplexer
  assign reader_access = reader_ce & ~stall;
  assign ingress_ready = ~reader_access;
  assign macro_ce = reader_access | ingress_we;
  assign macro_we = ~reader_access & ingress_we;
  assign macro_addr = reader_access ? reader_addr : ingress_addr;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (ingress_wdata),
    .rd_out  (macro_rdata)
  );

  // Stall hold register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (!stall) begin
      hold_full <= 1'b0;
    end else if (!hold_full) begin
      hold_full <= 1'b1;
    end
  end

  // It follows the read data on every edge where it is empty, so on the first edge of a stall
  // it takes the data of the access before, and keeps it while full. That leaves stall out of
  // its 256 enables.
  always_ff @(posedge clk) begin
    if (!hold_full)
      hold_data <= macro_rdata;
  end

  // Data stage of the slope reader
  // The reader's data register sits here beside the macro, so the hold selection stays local
  // and the way to the reader's shift logic starts at a register.
  always_ff @(posedge clk) begin
    if (reader_take)
      reader_rdata <= hold_full ? hold_data : macro_rdata;
  end

endmodule
