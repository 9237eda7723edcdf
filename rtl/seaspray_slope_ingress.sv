// Slope ingress: packs the slope stream into 256-bit words and fills the two halves of the slope buffer.
// Beats are gathered four to a word and queued in a two-word buffer, which writes a word into its macro
// whenever the reader leaves that port free. Each half walks empty, filling, complete and in use, and the
// frame boundary rules (early, late and after reset) are applied as beats are accepted.
module seaspray_slope_ingress
  import seaspray_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,

  input  logic         slope_valid,
  output logic         slope_ready,
  input  logic [63:0]  slope_data,
  input  logic         slope_last,

  output logic         frame_begun,
  input  logic         frame_take,
  input  logic         frame_release,

  output logic         run_half,
  output logic [8:0]   run_words,
  output logic         run_complete,

  output logic         ev_slope_last_early,
  output logic         ev_slope_last_late,

  output logic [3:0]   write_valid,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,
  input  logic [3:0]   write_ready
);

  // Two words let one word wait for its port while the next is completed.
  localparam int BUFFER_WORDS = 2;
  localparam logic [10:0] LAST_BEAT = 11'(FRAME_BEATS - 1);

  typedef struct packed {
    logic         half;
    logic [8:0]   word;
    logic         last;
    logic [255:0] data;
  } buffer_entry_t;

  // Beat acceptance and word assembly
  logic          beat_accept;
  logic          dropping;
  logic [10:0]   beat_count;
  logic          fill_half;
  logic [191:0]  assembly;
  logic [1:0]    lane;
  logic          frame_end;
  logic          push;
  buffer_entry_t push_entry;

  assign beat_accept = slope_valid & slope_ready;
  assign lane = beat_count[1:0];
  assign frame_end = slope_last | (beat_count == LAST_BEAT);
  assign push = beat_accept & ~dropping & ((lane == 2'd3) | frame_end);

  // A short frame pads the lanes after its last beat with zeros.
  always_comb begin
    push_entry.half = fill_half;
    push_entry.word = beat_count[10:2];
    push_entry.last = frame_end;
    for (int i = 0; i < 4; i++) begin
      if (i < 3 && lane > 2'(i))
        push_entry.data[64 * i +: 64] = assembly[64 * i +: 64];
      else if (lane == 2'(i))
        push_entry.data[64 * i +: 64] = slope_data;
      else
        push_entry.data[64 * i +: 64] = 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && !dropping) begin
      case (lane)
        2'd0: assembly[63:0] <= slope_data;
        2'd1: assembly[127:64] <= slope_data;
        2'd2: assembly[191:128] <= slope_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      beat_count <= '0;
      fill_half <= 1'b0;
      ev_slope_last_early <= 1'b0;
      ev_slope_last_late <= 1'b0;
    end else begin
      ev_slope_last_early <= 1'b0;
      ev_slope_last_late <= 1'b0;
      if (beat_accept) begin
        if (dropping) begin
          if (slope_last)
            dropping <= 1'b0;
        end else if (frame_end) begin
          beat_count <= '0;
          fill_half <= ~fill_half;
          if (beat_count != LAST_BEAT)
            ev_slope_last_early <= 1'b1;
          if (!slope_last) begin
            dropping <= 1'b1;
            ev_slope_last_late <= 1'b1;
          end
        end else begin
          beat_count <= beat_count + 11'd1;
        end
      end
    end
  end

  // Word buffer, head first
  buffer_entry_t buffer_entry [BUFFER_WORDS];
  logic [1:0]    buffer_count;
  logic [1:0]    buffer_count_next;
  logic [1:0]    head_macro;
  logic          pop;

  assign head_macro = {buffer_entry[0].half, buffer_entry[0].word[0]};
  assign pop = (buffer_count != 2'd0) & write_ready[head_macro];
  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer_entry[0] <= (buffer_count == 2'd2) ? buffer_entry[1] : push_entry;
      buffer_entry[1] <= push_entry;
    end else if (push) begin
      if (buffer_count == 2'd0)
        buffer_entry[0] <= push_entry;
      else
        buffer_entry[1] <= push_entry;
    end
  end

  always_comb begin
    write_valid = '0;
    write_valid[head_macro] = buffer_count != 2'd0;
  end
  assign write_addr = buffer_entry[0].word[8:1];
  assign write_data = buffer_entry[0].data;

  // Half states. A half is filling while begun and not complete, and in use once taken. A half released
  // before its last word is written stays in use until that word lands, so it is never offered again.
  logic [1:0]    begun;
  logic [1:0]    used;
  logic [1:0]    complete;
  logic [1:0]    released;
  logic [8:0]    words [2];
  logic          take_next;
  logic          take;
  logic          release_run;
  logic [1:0]    clear;
  logic [1:0]    word_written;
  logic [1:0]    last_written;

  assign take = frame_take & ~stall & frame_begun;
  assign release_run = frame_release & ~stall & used[run_half];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      word_written[h] = pop & (buffer_entry[0].half == 1'(h));
      last_written[h] = word_written[h] & buffer_entry[0].last;
      clear[h] = (release_run & (run_half == 1'(h)) & (complete[h] | last_written[h]))
               | (last_written[h] & released[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begun <= '0;
      used <= '0;
      complete <= '0;
      released <= '0;
      words[0] <= '0;
      words[1] <= '0;
      take_next <= 1'b0;
      run_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (clear[h]) begin
          begun[h] <= 1'b0;
          used[h] <= 1'b0;
          complete[h] <= 1'b0;
          released[h] <= 1'b0;
          words[h] <= '0;
        end else begin
          if (beat_accept && !dropping && beat_count == '0 && fill_half == 1'(h))
            begun[h] <= 1'b1;
          if (take && take_next == 1'(h))
            used[h] <= 1'b1;
          if (last_written[h])
            complete[h] <= 1'b1;
          if (release_run && run_half == 1'(h))
            released[h] <= 1'b1;
          if (word_written[h])
            words[h] <= words[h] + 9'd1;
        end
      end
      if (take) begin
        take_next <= ~take_next;
        run_half <= take_next;
      end
    end
  end

  assign frame_begun = begun[take_next] & ~used[take_next];
  assign run_words = words[run_half];
  assign run_complete = complete[run_half];

  // Ready, one cycle ahead of the state it depends on
  logic       in_frame_next;
  logic       fill_half_next;
  logic [1:0] begun_next;

  always_comb begin
    in_frame_next = beat_count != '0;
    fill_half_next = fill_half;
    if (beat_accept && !dropping) begin
      in_frame_next = ~frame_end;
      if (frame_end)
        fill_half_next = ~fill_half;
    end
    for (int h = 0; h < 2; h++) begin
      begun_next[h] = begun[h] & ~clear[h];
      if (beat_accept && !dropping && beat_count == '0 && fill_half == 1'(h))
        begun_next[h] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_ready <= 1'b0;
    end else begin
      slope_ready <= (buffer_count_next != 2'(BUFFER_WORDS))
                   & (in_frame_next | ~begun_next[fill_half_next]);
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> (buffer_count != 2'(BUFFER_WORDS) || pop))
    else $error("slope word buffer overflow");
`endif

endmodule
