// Estimate output: stages each bank row of x_out and sends it as four beats on the estimate stream.
// A captured row reaches the staging register two cycles after est_capture, through two registers for
// each band on the way from the tiles, and moves on into a two-row buffer, which the output register
// drains one beat a cycle while est_ready is high. When the rows back up, est_stall_req stops the
// sequencer before a row could be lost.
module seaspray_estimate_out
  import seaspray_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  input  logic        est_capture,
  input  logic        est_row_last,
  input  logic [TILES-1:0][23:0] est_x,
  output logic        est_stall_req,

  output logic        est_valid,
  input  logic        est_ready,
  output logic [95:0] est_data,
  output logic        est_last,

  output logic        est_frame_done,
  output logic        frame_done
);

  localparam int BUFFER_ROWS = 2;
  localparam int BEAT_BANKS = 4;

  // Staging register
  // The x values of a capture arrive two cycles later, so the capture is delayed here and
  // runs on through a stall.
  logic        capture;
  logic        capture_seen;
  logic        capture_last;
  logic        take;
  logic        take_last;
  logic [TILES-1:0][23:0] staging;
  logic        staging_full;
  logic        staging_last;
  logic        move;

  assign capture = est_capture & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_seen <= 1'b0;
      capture_last <= 1'b0;
      take <= 1'b0;
      take_last <= 1'b0;
    end else begin
      capture_seen <= capture;
      capture_last <= est_row_last;
      take <= capture_seen;
      take_last <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_full <= 1'b0;
    end else if (take) begin
      staging_full <= 1'b1;
    end else if (move) begin
      staging_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      staging <= est_x;
      staging_last <= take_last;
    end
  end

  // Row buffer, read one beat at a time
  logic [TILES-1:0][23:0] buffer_x [BUFFER_ROWS];
  logic        buffer_last [BUFFER_ROWS];
  logic        write_row;
  logic        read_row;
  logic [1:0]  row_count;
  logic [1:0]  row_count_next;
  logic [1:0]  beat;
  logic        output_load;
  logic        row_done;

  assign move = staging_full & (row_count != 2'(BUFFER_ROWS));
  assign output_load = (row_count != 2'd0) & (~est_valid | est_ready);
  assign row_done = output_load & (beat == 2'd3);
  assign row_count_next = row_count + 2'(move) - 2'(row_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
      write_row <= 1'b0;
      read_row <= 1'b0;
      beat <= '0;
    end else begin
      row_count <= row_count_next;
      if (move)
        write_row <= ~write_row;
      if (output_load)
        beat <= beat + 2'd1;
      if (row_done)
        read_row <= ~read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      buffer_x[write_row] <= staging;
      buffer_last[write_row] <= staging_last;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else if (~est_valid | est_ready) begin
      est_valid <= row_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      for (int bank = 0; bank < BEAT_BANKS; bank++)
        est_data[24 * bank +: 24] <= buffer_x[read_row][BEAT_BANKS * beat + bank];
      est_last <= buffer_last[read_row] & (beat == 2'd3);
    end
  end

  // The request is raised while the staging register and both buffer rows are full. A capture is made
  // only when the request was low in the cycle before, so at most two rows were held then, and captures
  // are at least four cycles apart. The row therefore always finds the staging register empty or moving
  // when it arrives two cycles later, and the request that it raises still stops the sequencer before its
  // next capture. At full rate (a row every four cycles, est_ready high) a row stays for five cycles, so
  // no more than two rows are held and the request stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_stall_req <= 1'b0;
    end else begin
      est_stall_req <= (row_count_next + {1'b0, (staging_full & ~move) | take}) == 2'(BUFFER_ROWS + 1);
    end
  end

  // Frame end
  logic last_accepted;

  assign last_accepted = est_valid & est_ready & est_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      est_frame_done <= 1'b0;
    end else begin
      frame_done <= last_accepted;
      est_frame_done <= last_accepted;
    end
  end

`ifndef SYNTHESIS
  // Registers hold any value until the first reset, so the checks start after it.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) take |-> (!staging_full || move))
    else $error("estimate row lost: staging register still full");
`endif

endmodule
