// Weight memory wrapper: sequencer reads on clk, slave writes on hclk
module seaspray_weight_ram
  import seaspray_pkg::*;
(
  input  logic                            clk,
  input  logic                            stall,
  input  logic [WEIGHT_ADDRESS_WIDTH-1:0] weight_raddr,
  input  logic                            weight_ren,
  output logic [WEIGHT_WORD_WIDTH-1:0]    weight_rdata,

  input  logic                            hclk,
  input  logic                            weight_wen,
  input  logic [WEIGHT_ADDRESS_WIDTH-1:0] weight_waddr,
  input  logic [WEIGHT_WORD_WIDTH-1:0]    weight_wdata,
  input  logic [WEIGHT_WORD_WIDTH-1:0]    weight_wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (weight_ren && !stall),
    .raddr_in  (weight_raddr),
    .rdata_out (weight_rdata),
    .wclk      (hclk),
    .wen_in    (weight_wen),
    .waddr_in  (weight_waddr),
    .wdata_in  (weight_wdata),
    .wmask_in  (weight_wmask)
  );

endmodule
