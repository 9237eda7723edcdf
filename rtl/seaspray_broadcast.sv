// Weight broadcast: stencil registers, weight select and stencil add, and the tap_ register
module seaspray_broadcast
  import seaspray_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          stall,

  // weight memory word and the sequencer's control for it
  input  logic [WEIGHT_WORD_WIDTH-1:0]  weight_rdata,
  input  logic [1:0]                    bcast_mode,
  input  logic [1:0]                    bcast_layer,
  input  logic [3:0]                    bcast_stencil,
  input  logic [TAP_CONTROL_WIDTH-1:0]  bcast_control,

  // to the tiles
  output logic [TAP_WEIGHT_WIDTH-1:0]   tap_weight,
  output logic [TAP_SOURCE_WIDTH-1:0]   tap_source,
  output logic [TAP_CONTROL_WIDTH-1:0]  tap_control
);

  localparam int STENCIL_WORDS = 9;

  // stencil copy
  logic signed [WEIGHT_WIDTH-1:0] stencil [STENCIL_WORDS][LAYERS];

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (bcast_mode == BCAST_STENCIL) begin
        for (int word = 0; word < STENCIL_WORDS; word++)
          if (bcast_stencil == 4'(word))
            for (int layer = 0; layer < LAYERS; layer++)
              stencil[word][layer] <= weight_rdata[layer*WEIGHT_WIDTH +: WEIGHT_WIDTH];
      end
    end
  end

  // weight select and stencil add
  logic [1:0]                         source_layer;
  logic [2:0]                         source_row;
  logic [2:0]                         source_column;
  logic                               diagonal;
  logic signed [WEIGHT_WIDTH-1:0]     kernel;
  logic signed [WEIGHT_WIDTH-1:0]     regular;
  logic signed [TAP_WEIGHT_WIDTH-1:0] weight;

  assign source_layer = weight_rdata[61:60];
  assign source_row = weight_rdata[59:57];
  assign source_column = weight_rdata[56:54];
  assign diagonal = (source_layer == bcast_layer)
                    && (source_row >= 3'd1) && (source_row <= 3'd3)
                    && (source_column >= 3'd1) && (source_column <= 3'd3);

  always_comb begin
    kernel = '0;
    for (int layer = 0; layer < LAYERS; layer++)
      if (bcast_layer == 2'(layer))
        kernel = weight_rdata[layer*WEIGHT_WIDTH +: WEIGHT_WIDTH];
  end

  always_comb begin
    regular = '0;
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < 3; column++)
        for (int layer = 0; layer < LAYERS; layer++)
          if (source_row == 3'(row + 1) && source_column == 3'(column + 1) && bcast_layer == 2'(layer))
            regular = stencil[3*row+column][layer];
  end

  always_comb begin
    case (bcast_mode)
      BCAST_TAP:
        weight = TAP_WEIGHT_WIDTH'(kernel) + (diagonal ? TAP_WEIGHT_WIDTH'(regular) : '0);
      BCAST_SLOPE:
        weight = TAP_WEIGHT_WIDTH'($signed(weight_rdata[WEIGHT_WIDTH-1:0]));
      default:
        weight = '0;
    endcase
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (!rst_n) begin
        tap_weight <= '0;
        tap_source <= '0;
        tap_control <= '0;
      end else begin
        tap_weight <= weight;
        tap_source <= (bcast_mode == BCAST_TAP) ? weight_rdata[61:54] : '0;
        tap_control <= bcast_control;
      end
    end
  end

endmodule
