// Slope reader: one right-hand side pass reads a sensor's slopes from the running half and drives the rhs_ bus.
// A pass walks rows 0..25, axis 0 then 1, blocks 0..2, one beat a cycle. Each beat reads the two words
// holding its 13 slopes (one from each macro of the half) and rotates them into grid columns. The reader asks
// for a stall one cycle before it would read a word that the ingress has not written yet. Frozen by stall.
module seaspray_slope_reader
  import seaspray_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,

  input  logic         reader_start,
  input  logic [2:0]   reader_sensor,
  input  logic [5:0]   reader_oy,
  input  logic [5:0]   reader_ox,
  output logic         reader_done,
  output logic         slope_stall_req,

  input  logic         run_half,
  input  logic [8:0]   run_words,
  input  logic         run_complete,

  output logic [3:0]   read_ce,
  output logic [7:0]   read_addr_even,
  output logic [7:0]   read_addr_odd,
  input  logic [255:0] read_data [4],

  output logic         rhs_valid,
  output logic         rhs_axis,
  output logic [6:0]   rhs_row,
  output logic [1:0]   rhs_block,
  output logic [207:0] rhs_data
);

  localparam int AXIS_SLOPES = SLOPE_MAP * SLOPE_MAP;
  localparam int SENSOR_SLOPES = 2 * AXIS_SLOPES;
  localparam logic signed [7:0] LAST_COLUMN = 8'(SLOPE_MAP - 1);

  // Beat counter
  logic               active;
  logic [4:0]         row;
  logic               axis;
  logic [1:0]         block;
  logic [12:0]        row_base;
  logic [12:0]        axis_base;
  logic signed [6:0]  first_column;
  logic signed [6:0]  start_column;
  logic signed [6:0]  row_offset;
  logic               last_beat;

  assign last_beat = (row == 5'(SLOPE_MAP - 1)) & axis & (block == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!stall) begin
      if (!active)
        active <= reader_start;
      else if (last_beat)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (!active) begin
        row <= '0;
        axis <= 1'b0;
        block <= '0;
        row_base <= 13'(reader_sensor * SENSOR_SLOPES);
        axis_base <= 13'(reader_sensor * SENSOR_SLOPES);
        // first column of block 0 is -ox - 1
        start_column <= {~reader_ox[5], ~reader_ox};
        first_column <= {~reader_ox[5], ~reader_ox};
        row_offset <= 7'(signed'(reader_oy)) + 7'sd1;
      end else if (block != 2'd2) begin
        block <= block + 2'd1;
        first_column <= first_column + 7'sd12;
      end else begin
        block <= '0;
        first_column <= start_column;
        if (!axis) begin
          axis <= 1'b1;
          axis_base <= row_base + 13'(AXIS_SLOPES);
        end else begin
          axis <= 1'b0;
          row <= row + 5'd1;
          row_base <= row_base + 13'(SLOPE_MAP);
          axis_base <= row_base + 13'(SLOPE_MAP);
        end
      end
    end
  end

  // Address stage: word range and column mask of the beat
  logic signed [7:0]  column;
  logic signed [7:0]  end_column;
  logic [8:0]         first_word;
  logic [8:0]         last_word;
  logic               beat_any;
  logic [4:0]         beat_rotate;
  logic [12:0]        beat_mask;
  logic [12:0]        beat_high;
  logic [4:0]         slope_position;

  always_comb begin
    column = 8'(first_column);
    end_column = column + 8'sd12;
    beat_any = (column <= LAST_COLUMN) & (end_column >= 8'sd0);
    first_word = 9'((axis_base + ((column < 8'sd0) ? 13'd0 : 13'(column))) >> 4);
    last_word = 9'((axis_base + ((end_column > LAST_COLUMN) ? 13'(LAST_COLUMN) : 13'(end_column))) >> 4);
    beat_rotate = axis_base[4:0] + 5'(column);
    for (int j = 0; j < RHS_SLOPES; j++) begin
      beat_mask[j] = (column + 8'(j) >= 8'sd0) & (column + 8'(j) <= LAST_COLUMN);
      slope_position = beat_rotate + 5'(j);
      beat_high[j] = (slope_position >= 5'd16) ^ first_word[0];
    end
  end

  logic         p_valid;
  logic         p_last;
  logic         p_any;
  logic [8:0]   p_first_word;
  logic [8:0]   p_last_word;
  logic [4:0]   p_rotate;
  logic [12:0]  p_mask;
  logic [12:0]  p_high;
  logic         p_axis;
  logic [1:0]   p_block;
  logic [6:0]   p_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (!stall) begin
      p_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && active) begin
      p_last <= last_beat;
      p_any <= beat_any;
      p_first_word <= first_word;
      p_last_word <= last_word;
      p_rotate <= beat_rotate;
      p_mask <= beat_mask;
      p_high <= beat_high;
      p_axis <= axis;
      p_block <= block;
      p_row <= 7'(row) + row_offset;
    end
  end

  // Read stage: macro enables and addresses
  logic         r0_valid;
  logic         r0_last;
  logic         r0_any;
  logic         r0_half;
  logic [8:0]   r0_first_word;
  logic [8:0]   r0_last_word;
  logic [4:0]   r0_rotate;
  logic [12:0]  r0_mask;
  logic [12:0]  r0_high;
  logic         r0_axis;
  logic [1:0]   r0_block;
  logic [6:0]   r0_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      read_ce <= '0;
    end else if (!stall) begin
      r0_valid <= p_valid;
      read_ce[0] <= p_valid & p_any & ~run_half;
      read_ce[1] <= p_valid & p_any & ~run_half;
      read_ce[2] <= p_valid & p_any & run_half;
      read_ce[3] <= p_valid & p_any & run_half;
    end
  end

  // Words n and n + 1 sit in opposite macros, the even one at (n + 1) / 2 and the odd one at n / 2.
  always_ff @(posedge clk) begin
    if (!stall && p_valid) begin
      r0_last <= p_last;
      r0_any <= p_any;
      r0_half <= run_half;
      r0_first_word <= p_first_word;
      r0_last_word <= p_last_word;
      r0_rotate <= p_rotate;
      r0_mask <= p_mask;
      r0_high <= p_high;
      r0_axis <= p_axis;
      r0_block <= p_block;
      r0_row <= p_row;
      read_addr_even <= 8'((p_first_word + 9'd1) >> 1);
      read_addr_odd <= p_first_word[8:1];
    end
  end

  // Stall notice for the read presented next cycle: the one in the read stage if it is held, else the next
  logic p_waits;
  logic r0_waits;

  assign p_waits = p_valid & p_any & (p_last_word >= run_words);
  assign r0_waits = r0_valid & r0_any & (r0_last_word >= run_words);
  assign slope_stall_req = ~run_complete & (stall ? r0_waits : p_waits);

  // Data stage. A complete short frame reads as zero beyond its last written word.
  logic         r1_valid;
  logic         r1_last;
  logic [4:0]   r1_rotate;
  logic [12:0]  r1_mask;
  logic         r1_axis;
  logic [1:0]   r1_block;
  logic [6:0]   r1_row;
  logic [511:0] r1_words;
  logic         first_written;
  logic         next_written;
  logic [8:0]   r0_next_word;

  assign r0_next_word = r0_first_word + 9'd1;
  assign first_written = ~run_complete | (r0_first_word < run_words);
  assign next_written = ~run_complete | (r0_next_word < run_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (!stall) begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && r0_valid) begin
      r1_last <= r0_last;
      r1_rotate <= r0_rotate;
      r1_axis <= r0_axis;
      r1_block <= r0_block;
      r1_row <= r0_row;
      for (int j = 0; j < RHS_SLOPES; j++)
        r1_mask[j] <= r0_any & r0_mask[j] & (r0_high[j] ? next_written : first_written);
      if (r0_any)
        r1_words <= {read_data[{r0_half, 1'b1}], read_data[{r0_half, 1'b0}]};
    end
  end

  // Output stage: rotate slope (first + j) mod 32 into place j
  logic [511:0] rotated [6];

  assign rotated[0] = r1_words;

  for (genvar stage = 0; stage < 5; stage++) begin : g_rotate
    localparam int SHIFT = SLOPE_WIDTH << stage;

    assign rotated[stage + 1] = r1_rotate[stage] ? {rotated[stage][SHIFT - 1:0], rotated[stage][511:SHIFT]}
                                                 : rotated[stage];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rhs_valid <= 1'b0;
      reader_done <= 1'b0;
    end else if (!stall) begin
      rhs_valid <= r1_valid;
      reader_done <= r1_valid & r1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && r1_valid) begin
      rhs_axis <= r1_axis;
      rhs_row <= r1_row;
      rhs_block <= r1_block;
      for (int j = 0; j < RHS_SLOPES; j++)
        rhs_data[SLOPE_WIDTH * j +: SLOPE_WIDTH] <= r1_mask[j] ? rotated[5][SLOPE_WIDTH * j +: SLOPE_WIDTH]
                                                               : '0;
    end
  end

endmodule
