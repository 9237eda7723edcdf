// Slope reader: one right-hand side pass reads a sensor's slopes from the running half and drives the rhs_ bus.
// A pass walks rows 0..25, axis 0 then 1, blocks 0..2, one beat a cycle. Each beat reads the two words
// holding its 13 slopes (one from each macro of the half) and rotates them into grid columns. The reader asks
// for a stall one cycle before it would read a word that the ingress has not written yet. Its data stage
// sits in the slope wrappers, and a beat register by the slope macros feeds the rhs_ register at the hub.
// Frozen by stall.
module seaspray_slope_reader
  import seaspray_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         bridge_stall_req,
  input  logic         est_stall_req,
  output logic         slope_stall,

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
  output logic [3:0]   read_take,
  input  logic [3:0][255:0] read_data,

  output logic         rhs_valid,
  output logic         rhs_axis,
  output logic [6:0]   rhs_row,
  output logic [1:0]   rhs_block,
  output logic [207:0] rhs_data
);

  localparam int AXIS_SLOPES = SLOPE_MAP * SLOPE_MAP;
  localparam int SENSOR_SLOPES = 2 * AXIS_SLOPES;
  localparam logic signed [7:0] LAST_COLUMN = 8'(SLOPE_MAP - 1);

  // Copy of the stall register
  // The reader, its data stage in the slope wrappers and the ingress sit by the slope macros, far from
  // the hub, so they take a copy of the sequencer's stall register made here from the same requests.
  // Only the bus stage at the hub uses stall itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slope_stall <= 1'b0;
    else
      slope_stall <= bridge_stall_req | slope_stall_req | est_stall_req;
  end

  // Beat counter
  logic               active;
  logic [4:0]         row;
  logic               axis;
  logic [1:0]         block;
  logic [11:0]        row_base;
  logic [11:0]        axis_base;
  logic signed [6:0]  first_column;
  logic signed [6:0]  start_column;
  logic signed [6:0]  row_offset;
  logic               last_beat;

  assign last_beat = (row == 5'(SLOPE_MAP - 1)) & axis & (block == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!slope_stall) begin
      if (!active)
        active <= reader_start;
      else if (last_beat)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!slope_stall) begin
      if (!active) begin
        row <= '0;
        axis <= 1'b0;
        block <= '0;
        // Every row starts on an even slope, so the bases are kept in pairs of slopes.
        row_base <= 12'(reader_sensor * SENSOR_SLOPES / 2);
        axis_base <= 12'(reader_sensor * SENSOR_SLOPES / 2);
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
          axis_base <= row_base + 12'(AXIS_SLOPES / 2);
        end else begin
          axis <= 1'b0;
          row <= row + 5'd1;
          row_base <= row_base + 12'(SLOPE_MAP / 2);
          axis_base <= row_base + 12'(SLOPE_MAP / 2);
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
    first_word = 9'(({axis_base, 1'b0} + ((column < 8'sd0) ? 13'd0 : 13'(column))) >> 4);
    last_word = 9'(({axis_base, 1'b0} + ((end_column > LAST_COLUMN) ? 13'(LAST_COLUMN) : 13'(end_column))) >> 4);
    beat_rotate = {axis_base[3:0], 1'b0} + 5'(column);
    for (int j = 0; j < RHS_SLOPES; j++) begin
      beat_mask[j] = (column + 8'(j) >= 8'sd0) & (column + 8'(j) <= LAST_COLUMN);
      slope_position = beat_rotate + 5'(j);
      beat_high[j] = (slope_position >= 5'd16) ^ first_word[0];
    end
  end

  logic         address_valid;
  logic         address_last;
  logic         address_any;
  logic [8:0]   address_first_word;
  logic [8:0]   address_last_word;
  logic [4:0]   address_rotate;
  logic [12:0]  address_mask;
  logic [12:0]  address_high;
  logic         address_axis;
  logic [1:0]   address_block;
  logic [6:0]   address_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (!slope_stall) begin
      address_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (!slope_stall && active) begin
      address_last <= last_beat;
      address_any <= beat_any;
      address_first_word <= first_word;
      address_last_word <= last_word;
      address_rotate <= beat_rotate;
      address_mask <= beat_mask;
      address_high <= beat_high;
      address_axis <= axis;
      address_block <= block;
      address_row <= 7'(row) + row_offset;
    end
  end

  // Access stage: macro enables and addresses
  logic         access_valid;
  logic         access_last;
  logic         access_any;
  logic         access_half;
  logic [8:0]   access_first_word;
  logic [8:0]   access_last_word;
  logic [4:0]   access_rotate;
  logic [12:0]  access_mask;
  logic [12:0]  access_high;
  logic         access_axis;
  logic [1:0]   access_block;
  logic [6:0]   access_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_ce <= '0;
    end else if (!slope_stall) begin
      access_valid <= address_valid;
      read_ce[0] <= address_valid & address_any & ~run_half;
      read_ce[1] <= address_valid & address_any & ~run_half;
      read_ce[2] <= address_valid & address_any & run_half;
      read_ce[3] <= address_valid & address_any & run_half;
    end
  end

  // Words n and n + 1 sit in opposite macros, the even one at (n + 1) / 2 and the odd one at n / 2.
  always_ff @(posedge clk) begin
    if (!slope_stall && address_valid) begin
      access_last <= address_last;
      access_any <= address_any;
      access_half <= run_half;
      access_first_word <= address_first_word;
      access_last_word <= address_last_word;
      access_rotate <= address_rotate;
      access_mask <= address_mask;
      access_high <= address_high;
      access_axis <= address_axis;
      access_block <= address_block;
      access_row <= address_row;
      read_addr_even <= 8'((address_first_word + 9'd1) >> 1);
      read_addr_odd <= address_first_word[8:1];
    end
  end

  // The stall notice covers the read presented next cycle, which is the held access during a stall and the
  // address stage otherwise.
  logic address_waits;
  logic access_waits;

  assign address_waits = address_valid & address_any & (address_last_word >= run_words);
  assign access_waits = access_valid & access_any & (access_last_word >= run_words);
  assign slope_stall_req = ~run_complete & (slope_stall ? access_waits : address_waits);

  // Return stage: the macros return the words during this cycle
  logic         return_valid;
  logic         return_last;
  logic         return_any;
  logic         return_half;
  logic [3:0]   return_ce;
  logic [8:0]   return_first_word;
  logic [4:0]   return_rotate;
  logic [12:0]  return_mask;
  logic [12:0]  return_high;
  logic         return_axis;
  logic [1:0]   return_block;
  logic [6:0]   return_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else if (!slope_stall) begin
      return_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slope_stall && access_valid) begin
      return_last <= access_last;
      return_any <= access_any;
      return_half <= access_half;
      return_ce <= read_ce;
      return_first_word <= access_first_word;
      return_rotate <= access_rotate;
      return_mask <= access_mask;
      return_high <= access_high;
      return_axis <= access_axis;
      return_block <= access_block;
      return_row <= access_row;
    end
  end

  // Data stage. A complete short frame reads as zero beyond its last written word. The check is made here,
  // after the read, which is safe because run_words only grows and is final once run_complete is set.
  logic         data_valid;
  logic         data_last;
  logic         data_half;
  logic [4:0]   data_rotate;
  logic [12:0]  data_mask;
  logic         data_axis;
  logic [1:0]   data_block;
  logic [6:0]   data_row;
  logic [511:0] data_words;
  logic         first_written;
  logic         next_written;
  logic [8:0]   return_next_word;

  assign return_next_word = return_first_word + 9'd1;
  assign first_written = ~run_complete | (return_first_word < run_words);
  assign next_written = ~run_complete | (return_next_word < run_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (!slope_stall) begin
      data_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slope_stall && return_valid) begin
      data_last <= return_last;
      data_half <= return_half;
      data_rotate <= return_rotate;
      data_axis <= return_axis;
      data_block <= return_block;
      data_row <= return_row;
      for (int j = 0; j < RHS_SLOPES; j++)
        data_mask[j] <= return_any & return_mask[j] & (return_high[j] ? next_written : first_written);
    end
  end

  // The words of the beat are taken into the data registers of the two wrappers that were read.
  assign read_take = (!slope_stall && return_valid) ? return_ce : '0;
  assign data_words = {read_data[{data_half, 1'b1}], read_data[{data_half, 1'b0}]};

  // Beat stage: rotate slope (first + j) mod 32 into place j
  logic [511:0] rotated [6];

  assign rotated[0] = data_words;

  for (genvar stage = 0; stage < 5; stage++) begin : g_rotate
    localparam int SHIFT = SLOPE_WIDTH << stage;

    assign rotated[stage + 1] = data_rotate[stage] ? {rotated[stage][SHIFT - 1:0], rotated[stage][511:SHIFT]}
                                                 : rotated[stage];
  end

  logic         beat_valid;
  logic         beat_last;
  logic         beat_axis;
  logic [6:0]   beat_row;
  logic [1:0]   beat_block;
  logic [207:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (!slope_stall) begin
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slope_stall && data_valid) begin
      beat_last <= data_last;
      beat_axis <= data_axis;
      beat_row <= data_row;
      beat_block <= data_block;
      for (int j = 0; j < RHS_SLOPES; j++)
        beat_data[SLOPE_WIDTH * j +: SLOPE_WIDTH] <= data_mask[j] ? rotated[5][SLOPE_WIDTH * j +: SLOPE_WIDTH]
                                                                : '0;
    end
  end

  // Bus stage at the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rhs_valid <= 1'b0;
      reader_done <= 1'b0;
    end else if (!stall) begin
      rhs_valid <= beat_valid;
      reader_done <= beat_valid & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && beat_valid) begin
      rhs_axis <= beat_axis;
      rhs_row <= beat_row;
      rhs_block <= beat_block;
      rhs_data <= beat_data;
    end
  end

endmodule
