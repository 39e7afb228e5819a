// ----------------------------------------------------------------------------
// exu_read_stage.sv
// R stage: operand read, write-through, bypass select
// ----------------------------------------------------------------------------

module exu_read_stage
  import exu_pkg::*;
(
  input  logic                                   cluster_clk,
  input  logic                                   r_clk,
  input  logic                                   e_clk,
  input  logic                                   rst_n,
  input  logic                                   hold,

  // P stage
  input  logic                                   p_valid,
  input  logic                                   p_debug,
  input  payload_t                               p_payload,
  input  logic [TAG_BITS-1:0]                    debug_tag,

  // operation in R next cycle and P operation's sources, for the interlock
  output logic [1:0][TAG_BITS-1:0]               next_tag,
  output logic [1:0]                             next_live,
  output logic [1:0]                             p_live,

  // R stage
  output logic                                   r_valid,
  output logic                                   r_debug,
  output logic [TAG_BITS-1:0]                    r_dest,
  output logic                                   r_dest_live,
  output opcode_t                                r_opcode,

  // register file read
  output logic [1:0][TAG_BITS-1:0]               read_tag,
  input  logic [1:0][DATA_BITS:0]                read_word,

  // write buses this cycle and their tags next cycle
  input  logic [WRITE_BUSES-1:0]                 bus_valid,
  input  logic [WRITE_BUSES-1:0][TAG_BITS-1:0]   bus_tag,
  input  logic [WRITE_BUSES-1:0][DATA_BITS-1:0]  bus_data,
  input  logic [WRITE_BUSES-1:0]                 next_bus_valid,
  input  logic [WRITE_BUSES-1:0][TAG_BITS-1:0]   next_bus_tag,

  // E stage registers
  output logic                                   e_valid,
  output logic                                   e_debug,
  output logic                                   e_wake,
  output logic [TAG_BITS-1:0]                    e_dest,
  output logic [1:0][TAG_BITS-1:0]               e_tag,
  output logic [1:0][DATA_BITS-1:0]              e_operand,
  output logic [1:0]                             e_file_parity,
  output logic [1:0]                             e_from_file,
  output logic [1:0]                             e_keep,
  output logic [1:0][WRITE_BUSES-1:0]            e_select
);

  localparam int LOAD_BUS = 1 + PEERS;

  // ------------------------------------------------------------------ P decode
  // A source takes part in reads, matches and the interlock only when the
  // operation is valid, the operand is used and its tag is live.
  assign p_live[0] = p_valid & uses_src1(p_payload) & tag_live(p_payload.src1);
  assign p_live[1] = p_valid & uses_src2(p_payload) & tag_live(p_payload.src2);

  // ------------------------------------------------------------------ R registers
  // r_tag is zero unless live, so an unused operand reads zero from the file.
  // The debug slot reads debug_tag on port 0 with write-through but takes no
  // bypass select, so r_live (read and write-through) and r_bypass (select
  // and interlock) differ only for that slot.
  logic [1:0][TAG_BITS-1:0] r_tag;
  logic [1:0]               r_live;
  logic [1:0]               r_bypass;
  logic [IMM_BITS-1:0]      r_immediate;
  logic                     r_immediate_low;
  logic                     r_immediate_upper;
  logic                     debug_live;

  assign debug_live = tag_live(debug_tag);

  always_ff @(posedge cluster_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_debug <= 1'b0;
    end
    else if (!hold) begin
      r_valid <= p_valid;
      r_debug <= p_debug;
    end
  end

  always_ff @(posedge r_clk) begin
    r_tag[0]          <= p_debug ? (debug_live ? debug_tag : '0) : (p_live[0] ? p_payload.src1 : '0);
    r_tag[1]          <= p_live[1] ? p_payload.src2 : '0;
    r_live[0]         <= p_debug ? debug_live : p_live[0];
    r_live[1]         <= p_live[1];
    r_bypass          <= p_live;
    r_dest            <= p_payload.dest;
    r_dest_live       <= tag_live(p_payload.dest);
    r_opcode          <= p_payload.opcode;
    r_immediate       <= p_payload.immediate;
    r_immediate_low   <= p_payload.use_imm & (p_payload.opcode != OP_LUI);
    r_immediate_upper <= p_payload.opcode == OP_LUI;
  end

  assign read_tag = r_tag;

  // ------------------------------------------------------------------ interlock sources
  assign next_tag[0]  = hold ? r_tag[0] : p_payload.src1;
  assign next_tag[1]  = hold ? r_tag[1] : p_payload.src2;
  assign next_live    = hold ? r_bypass : p_live;

  // ------------------------------------------------------------------ write-through
  // An entry written at the end of this cycle is read from its bus. The file
  // word is masked on a hit, and two hitting buses give the OR of their data.
  // The debug slot therefore returns a word written in its R cycle, but not
  // one written in the cycle after (when it is in E).
  logic [1:0][WRITE_BUSES-1:0]  through;
  logic [1:0]                   through_any;
  logic [1:0][DATA_BITS-1:0]    merged;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < WRITE_BUSES; b++)
        through[p][b] = r_live[p] & bus_valid[b] & (bus_tag[b] == r_tag[p]);
      through_any[p] = |through[p];
      merged[p] = read_word[p][DATA_BITS-1:0] & {DATA_BITS{~through_any[p]}};
      for (int b = 0; b < WRITE_BUSES; b++)
        merged[p] |= bus_data[b] & {DATA_BITS{through[p][b]}};
    end
  end

  // ------------------------------------------------------------------ immediate
  // Port 1 reads zero whenever an immediate is used, so the immediate is ORed in.
  // LUI reads zero on port 0 as well and executes as an ADD.
  logic [DATA_BITS-1:0] immediate;

  assign immediate = ({{(DATA_BITS - 12){r_immediate[11]}}, r_immediate[11:0]} & {DATA_BITS{r_immediate_low}})
                   | ({{(DATA_BITS - 32){r_immediate[19]}}, r_immediate, 12'b0} & {DATA_BITS{r_immediate_upper}});

  // ------------------------------------------------------------------ bypass select
  // Compares against the tags on each bus in the next cycle: the local E
  // operation (own W bus), the peers' W results (spine buses) and the load
  // ports (load buses). Loads are kept out of e_keep and e_from_file, because
  // the load tags arrive late; E folds them in.
  logic [1:0][WRITE_BUSES-1:0] select;

  always_comb begin
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < WRITE_BUSES; b++)
        select[p][b] = r_bypass[p] & next_bus_valid[b] & (next_bus_tag[b] == r_tag[p]);
  end

  // ------------------------------------------------------------------ E registers
  // Only the stored parity bit is registered here. E checks it against the
  // operand register, because the 65-input XOR behind the file read missed
  // setup at SS. E reports it only when the operand really came from the file
  // (e_from_file, no load bypass).
  always_ff @(posedge cluster_clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_debug <= 1'b0;
      e_wake  <= 1'b0;
    end
    else begin
      e_valid <= r_valid & ~hold;
      e_debug <= r_debug;
      e_wake  <= r_valid & ~hold & r_dest_live;
    end
  end

  always_ff @(posedge e_clk) begin
    for (int p = 0; p < 2; p++) begin
      e_tag[p]            <= r_tag[p];
      e_file_parity[p]    <= read_word[p][DATA_BITS];
      e_keep[p]           <= ~|select[p][LOAD_BUS-1:0];
      e_from_file[p]      <= r_live[p] & ~through_any[p] & ~|select[p][LOAD_BUS-1:0];
      e_select[p]         <= select[p];
    end
    e_operand[0] <= merged[0];
    e_operand[1] <= merged[1] | immediate;
    e_dest       <= r_dest;
  end

endmodule
