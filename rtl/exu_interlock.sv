// ----------------------------------------------------------------------------
// exu_interlock.sv
// Registered hold against peers' pending operations
// ----------------------------------------------------------------------------

module exu_interlock
  import exu_pkg::*;
(
  input  logic                             clk,
  input  logic                             cluster_clk,
  input  logic                             rst_n,

  // operation in R next cycle
  input  logic [1:0][TAG_BITS-1:0]         next_tag,
  input  logic [1:0]                       next_live,

  // operation in P, and an issue accepted at this edge
  input  logic [1:0][TAG_BITS-1:0]         p_tag,
  input  logic [1:0]                       p_live,
  input  logic                             accept,

  input  logic [PEERS-1:0]                 peer_pending_r_valid,
  input  logic [PEERS-1:0][TAG_BITS-1:0]   peer_pending_r_tag,
  input  logic [PEERS-1:0]                 peer_pending_p_valid,
  input  logic [PEERS-1:0][TAG_BITS-1:0]   peer_pending_p_tag,

  output logic                             hold
);

  // An operation is held only by peer operations that were already in a
  // peer's P or R stage in its own first cycle in P, so by operations
  // accepted at the same edge or earlier. For each source and each peer a
  // flag records such a match in that first cycle and stays set while the
  // peer's R or P stage still matches; it follows the operation from P into
  // R. A peer operation accepted later, which can only be a new producer of
  // a tag whose old value the operation reads (rule C10 broken in the cycles
  // that the block shows), never holds it.
  //
  // Under the scheduler rules, with C9 and C10 counted from the cycles that
  // the block shows, every match is with the source's real producer and the
  // tags identify it exactly, so every wait ends with the oldest operation
  // of its chain. Two operations accepted at the same edge that each read
  // the old value of the other's dest, or a younger producer of the same tag
  // right behind the older one in a peer (C9 broken), can wait on each
  // other; the hold limit ends that after HOLD_LIMIT consecutive held
  // cycles, which a schedule that keeps C9 and C10 does not reach.
  localparam int HOLD_LIMIT = 63;
  localparam int COUNT_BITS = 6;

  // ------------------------------------------------------------------ match of the R-next operation
  // next_tag and next_live describe the operation that will be in R next
  // cycle and are settled long before the peer tags arrive. A peer's R or P
  // operation now is in its P, R or E stage next cycle, so a match means the
  // source cannot yet be taken from a bus or the file. A peer only exports
  // live destinations, and next_live is clear for unused or non-live sources.
  logic [PEERS-1:0][1:0] match;

  always_comb begin
    for (int j = 0; j < PEERS; j++) begin
      for (int s = 0; s < 2; s++) begin
        match[j][s] = next_live[s]
                    & ((peer_pending_r_valid[j] & (peer_pending_r_tag[j] == next_tag[s]))
                     | (peer_pending_p_valid[j] & (peer_pending_p_tag[j] == next_tag[s])));
      end
    end
  end

  // ------------------------------------------------------------------ match of the P operation
  // The same compare for the P operation, which differs from the R-next
  // operation while R holds and P waits behind it.
  logic [PEERS-1:0][1:0] p_match;

  always_comb begin
    for (int j = 0; j < PEERS; j++) begin
      for (int s = 0; s < 2; s++) begin
        p_match[j][s] = p_live[s]
                      & ((peer_pending_r_valid[j] & (peer_pending_r_tag[j] == p_tag[s]))
                       | (peer_pending_p_valid[j] & (peer_pending_p_tag[j] == p_tag[s])));
      end
    end
  end

  // ------------------------------------------------------------------ flags
  // p_new marks the P operation's first cycle. It takes the ungated clock,
  // because the cluster's own clock may be stopped at the edge that accepts
  // an issue into an idle cluster. The flags take the cluster's clock, which
  // runs in every cycle with an operation in P or R.
  logic                   p_new;
  logic [PEERS-1:0][1:0]  p_flag_q;
  logic [PEERS-1:0][1:0]  r_flag_q;
  logic [PEERS-1:0][1:0]  select;
  logic [PEERS-1:0][1:0]  r_flag;
  logic [COUNT_BITS-1:0]  hold_count;
  logic                   hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      p_new <= 1'b0;
    else
      p_new <= accept;
  end

  // The R-next operation's flags, from registers only: the R operation's
  // while R holds, else the P operation's, all set in its first cycle.
  assign select = hold ? r_flag_q : (p_new ? '1 : p_flag_q);
  assign r_flag = match & select;

  // ------------------------------------------------------------------ hold register
  always_comb begin
    hold_next = (|r_flag) & (hold_count != COUNT_BITS'(HOLD_LIMIT));
  end

  always_ff @(posedge cluster_clk) begin
    if (!rst_n) begin
      hold       <= 1'b0;
      hold_count <= '0;
      p_flag_q   <= '0;
      r_flag_q   <= '0;
    end
    else begin
      hold       <= hold_next;
      hold_count <= hold_next ? hold_count + 1'b1 : '0;
      p_flag_q   <= p_match & (p_new ? '1 : p_flag_q);
      r_flag_q   <= r_flag;
    end
  end

endmodule
