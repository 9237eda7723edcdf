// Bank bridge: one AHB-Lite bank read, or read-modify-write of one word, at a time
//
// The bridge raises bridge_stall_req a cycle before it needs the bank port and
// uses the port only in cycles where stall is high. A read takes one stalled
// cycle and the row is captured in the next. A write keeps stall high for three
// cycles (read, merge, write), so the sequencer cannot touch the row between the
// read and the write.
module seaspray_bank_bridge
  import seaspray_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   stall,

  // command from control
  input  logic                                   access_start,
  input  logic                                   access_write,
  input  logic [3:0]                             access_bank,
  input  logic [BANK_ADDRESS_WIDTH-1:0]          access_row,
  input  logic [1:0]                             access_word,
  input  logic [31:0]                            access_wdata,
  output logic                                   access_done,
  output logic [31:0]                            access_rdata,

  // bank port
  output logic                                   bridge_stall_req,
  output logic [BANK_ADDRESS_WIDTH-1:0]          bridge_addr,
  output logic [TILES-1:0]                       bridge_ce,
  output logic                                   bridge_we,
  output logic [BANK_WIDTH-1:0]                  bridge_wdata,
  input  logic [TILES-1:0][BANK_WIDTH-1:0]       raw_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ASK,
    READ,
    LOAD,
    WRITE
  } state_t;

  state_t                        state;
  logic                          write;
  logic [3:0]                    bank;
  logic [1:0]                    word;
  logic [31:0]                   wdata;
  logic [BANK_WIDTH-1:0]         row_data;
  logic [BANK_WIDTH-1:0]         merged;
  logic [TILES-1:0]              bank_select;

  // merge the new word into the row
  // Each word goes in at a constant offset. Yosys writes a variable offset here as
  // a partly out-of-range part-select, which Verilator 5.046 reads wrongly in the
  // flattened top of the mutant check (every word lands in bits 31:0).
  always_comb begin
    merged = raw_rdata[bank];
    for (int w = 0; w < 4; w++)
      if (word == 2'(w))
        merged[32 * w +: 32] = wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write <= 1'b0;
      bank <= '0;
      bridge_addr <= '0;
      word <= '0;
      wdata <= '0;
      row_data <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;

      case (state)
        IDLE: begin
          if (access_start) begin
            write <= access_write;
            bank <= access_bank;
            bridge_addr <= access_row;
            word <= access_word;
            wdata <= access_wdata;
            state <= ASK;
          end
        end

        ASK: begin
          state <= READ;
        end

        READ: begin
          if (stall)
            state <= LOAD;
        end

        LOAD: begin
          row_data <= merged;
          access_rdata <= raw_rdata[bank][32 * word +: 32];
          if (write) begin
            state <= WRITE;
          end else begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end

        WRITE: begin
          if (stall) begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // stall notice, one cycle ahead of each cycle that needs the port
  always_comb begin
    case (state)
      ASK:     bridge_stall_req = 1'b1;
      READ:    bridge_stall_req = write || !stall;
      LOAD:    bridge_stall_req = write;
      WRITE:   bridge_stall_req = !stall;
      default: bridge_stall_req = 1'b0;
    endcase
  end

  // bank port
  always_comb begin
    bank_select = '0;
    bank_select[bank] = 1'b1;
  end

  assign bridge_ce = (state == READ || state == WRITE) ? bank_select : '0;
  assign bridge_we = (state == WRITE);
  assign bridge_wdata = row_data;

`ifndef SYNTHESIS
  // The sequencer's stall register must follow bridge_stall_req by one cycle.
  port_used_in_stall: assert property (@(posedge clk) disable iff (!rst_n)
    (state == READ || state == WRITE || (state == LOAD && write)) |-> stall);
`endif

endmodule
