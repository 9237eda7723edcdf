// Bank wrapper: sequencer and bridge port multiplexer, stall hold register, reset write block
module seaspray_bank_ram
  import seaspray_pkg::*;
(
  input  logic                          clk,
  input  logic                          stall,
  input  logic                          write_block,

  // sequencer and tile
  input  logic [BANK_ADDRESS_WIDTH-1:0] seq_addr,
  input  logic                          seq_ce,
  input  logic                          seq_we,
  input  logic [BANK_WIDTH-1:0]         tile_wdata,
  output logic [BANK_WIDTH-1:0]         tile_rdata,

  // bank bridge
  input  logic [BANK_ADDRESS_WIDTH-1:0] bridge_addr,
  input  logic                          bridge_ce,
  input  logic                          bridge_we,
  input  logic [BANK_WIDTH-1:0]         bridge_wdata,
  output logic [BANK_WIDTH-1:0]         raw_rdata
);

  logic [BANK_ADDRESS_WIDTH-1:0] macro_addr;
  logic                          macro_ce;
  logic                          macro_we;
  logic [BANK_WIDTH-1:0]         macro_wdata;
  logic                          hold_full;
  logic [BANK_WIDTH-1:0]         hold_data;

  // port multiplexer
  assign macro_addr = stall ? bridge_addr : seq_addr;
  assign macro_ce = stall ? bridge_ce : seq_ce;
  assign macro_we = (stall ? bridge_we : seq_we) && !write_block;
  assign macro_wdata = stall ? bridge_wdata : tile_wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (raw_rdata)
  );

  // stall hold register
  // It has no reset of its own: stall is low in reset, which empties it.
  always_ff @(posedge clk) begin
    if (!stall) begin
      hold_full <= 1'b0;
    end else if (!hold_full) begin
      hold_full <= 1'b1;
      hold_data <= raw_rdata;
    end
  end

  assign tile_rdata = hold_full ? hold_data : raw_rdata;

endmodule
