// Bank wrapper: local port stage, port multiplexer, stall hold register, reset write block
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
  input  logic [1:0]                    bridge_word,
  input  logic [31:0]                   bridge_wdata,
  output logic [31:0]                   bridge_rdata
);

  logic [BANK_ADDRESS_WIDTH-1:0] bank_addr;
  logic                          bank_ce;
  logic                          bank_we;
  logic                          blocked;
  logic                          bridge_turn;
  logic                          bridge_write;
  logic                          bridge_fetch;
  logic [BANK_ADDRESS_WIDTH-1:0] bridge_row;
  logic [1:0]                    bridge_word_index;
  logic [31:0]                   bridge_word_data;
  logic [BANK_ADDRESS_WIDTH-1:0] macro_addr;
  logic                          macro_ce;
  logic                          macro_we;
  logic [BANK_WIDTH-1:0]         macro_wdata;
  logic [BANK_WIDTH-1:0]         macro_rdata;
  logic [BANK_WIDTH-1:0]         merged;
  logic                          hold_full;
  logic [BANK_WIDTH-1:0]         hold_data;

  // local port stage
  // The sequencer's bank stage, the bridge's access and the write block are registered
  // here, beside the macro, so that the way from the hub has a cycle of its own. These
  // copies have no reset: each takes a value that is reset at its source.
  always_ff @(posedge clk) begin
    bank_addr <= seq_addr;
    bank_ce <= seq_ce;
    bank_we <= seq_we;
    blocked <= write_block;
    bridge_turn <= bridge_ce;
    bridge_write <= bridge_we;
    bridge_row <= bridge_addr;
    bridge_word_index <= bridge_word;
    bridge_word_data <= bridge_wdata;
    bridge_fetch <= bridge_turn && !bridge_write;
  end

  // The bridge writes the row that it read in the cycle before, with its word merged in.
  // Each word goes in at a constant offset. Yosys writes a variable offset here as a
  // partly out-of-range part-select, which Verilator 5.046 reads wrongly in the
  // flattened top of the mutant check (every word lands in bits 31:0).
  always_comb begin
    merged = macro_rdata;
    for (int word = 0; word < 4; word++)
      if (bridge_word_index == 2'(word))
        merged[32 * word +: 32] = bridge_word_data;
  end

  // port multiplexer
  // The bridge takes the port only while stall is high, so its turn selects the port.
  assign macro_addr = bridge_turn ? bridge_row : bank_addr;
  assign macro_ce = bridge_turn || (bank_ce && !stall);
  assign macro_we = ((bridge_turn && bridge_write) || (bank_we && !stall)) && !blocked;
  assign macro_wdata = bridge_turn ? merged : tile_wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Word of the bridge's read, held for one cycle and zero otherwise, so that the bridge
  // can OR the words of all banks.
  always_ff @(posedge clk) begin
    bridge_rdata <= bridge_fetch ? macro_rdata[32 * bridge_word_index +: 32] : '0;
  end

  // stall hold register
  // It follows the read data on every edge where it is empty, so on the first edge of a stall
  // it takes the data of the access before, and keeps it while full. That leaves stall out of
  // its 128 enables. It has no reset of its own: stall is low in reset, which empties it.
  always_ff @(posedge clk) begin
    hold_full <= stall;
    if (!hold_full)
      hold_data <= macro_rdata;
  end

  assign tile_rdata = hold_full ? hold_data : macro_rdata;

endmodule
