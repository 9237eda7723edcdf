// Bank bridge: one AHB-Lite bank read, or read-modify-write of one word, at a time
//
// Each bank wrapper registers the bridge's access and carries it out a cycle later, so the
// bridge presents it in the cycle where it raises bridge_stall_req, and the bank uses it
// in the stalled cycle that follows. A read takes one stalled cycle, the wrapper captures
// the word in the next and the bridge takes it from there a cycle later. A write keeps stall
// high for two cycles, the read and then the write of the row with the word merged in by
// the wrapper, so the sequencer cannot touch the row between them.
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
  output logic [1:0]                             bridge_word,
  output logic [31:0]                            bridge_wdata,
  input  logic [TILES-1:0][31:0]                 bank_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ASK,
    READ,
    WRITE,
    RETURN,
    FETCH
  } state_t;

  state_t           state;
  logic             write;
  logic [3:0]       bank;
  logic [TILES-1:0] bank_select;
  logic [31:0]      bank_word;

  // Only the bank that was read returns a word that is not zero.
  always_comb begin
    bank_word = '0;
    for (int index = 0; index < TILES; index++)
      bank_word = bank_word | bank_rdata[index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write <= 1'b0;
      bank <= '0;
      bridge_addr <= '0;
      bridge_word <= '0;
      bridge_wdata <= '0;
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
            bridge_word <= access_word;
            bridge_wdata <= access_wdata;
            state <= ASK;
          end
        end

        ASK: begin
          state <= READ;
        end

        READ: begin
          state <= write ? WRITE : RETURN;
        end

        WRITE, RETURN: begin
          state <= FETCH;
        end

        FETCH: begin
          access_rdata <= bank_word;
          access_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // stall notice, one cycle ahead of each cycle where a bank uses the access
  always_comb begin
    case (state)
      ASK:     bridge_stall_req = 1'b1;
      READ:    bridge_stall_req = write;
      default: bridge_stall_req = 1'b0;
    endcase
  end

  // bank port, presented a cycle before the bank carries it out
  always_comb begin
    bank_select = '0;
    bank_select[bank] = 1'b1;
  end

  assign bridge_ce = (state == ASK || (state == READ && write)) ? bank_select : '0;
  assign bridge_we = (state == READ) && write;

`ifndef SYNTHESIS
  // Registers hold any value until the first reset, so the checks start after it.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // The sequencer's stall register must follow bridge_stall_req by one cycle.
  port_used_in_stall: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (state == READ || state == WRITE) |-> stall);
`endif

endmodule
