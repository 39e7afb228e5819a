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
  // accepted at the same edge or earlier. For each source and each peer two
  // flags follow such an operation through the peer's pipeline: one for the
  // peer's R stage and one for its P stage. An operation on the peer's P
  // stage can only be on its P or R stage one cycle later, and one on its R
  // stage only on its R stage, so a tag that later shows on the peer's P
  // stage alone, after the flagged operation moved to R, belongs to a
  // younger operation and never holds this one.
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
  logic [PEERS-1:0][1:0] r_match;
  logic [PEERS-1:0][1:0] p_match;

  always_comb begin
    for (int j = 0; j < PEERS; j++) begin
      for (int s = 0; s < 2; s++) begin
        r_match[j][s] = next_live[s] & peer_pending_r_valid[j] & (peer_pending_r_tag[j] == next_tag[s]);
        p_match[j][s] = next_live[s] & peer_pending_p_valid[j] & (peer_pending_p_tag[j] == next_tag[s]);
      end
    end
  end

  // ------------------------------------------------------------------ match of the P operation
  // The same compare for the P operation, which differs from the R-next
  // operation while R holds and P waits behind it.
  logic [PEERS-1:0][1:0] waiting_r_match;
  logic [PEERS-1:0][1:0] waiting_p_match;

  always_comb begin
    for (int j = 0; j < PEERS; j++) begin
      for (int s = 0; s < 2; s++) begin
        waiting_r_match[j][s] = p_live[s] & peer_pending_r_valid[j] & (peer_pending_r_tag[j] == p_tag[s]);
        waiting_p_match[j][s] = p_live[s] & peer_pending_p_valid[j] & (peer_pending_p_tag[j] == p_tag[s]);
      end
    end
  end

  // ------------------------------------------------------------------ flags
  // Each registered flag pair gives the peer stages on which a flagged
  // operation can be in the current cycle. p_new marks the P operation's
  // first cycle, in which every peer P or R operation counts. It takes the
  // ungated clock, because the cluster's own clock may be stopped at the
  // edge that accepts an issue into an idle cluster. The flags take the
  // cluster's clock, which runs in every cycle with an operation in P or R.
  logic                   p_new;
  logic [PEERS-1:0][1:0]  waiting_on_r_q;
  logic [PEERS-1:0][1:0]  waiting_on_p_q;
  logic [PEERS-1:0][1:0]  held_on_r_q;
  logic [PEERS-1:0][1:0]  held_on_p_q;
  logic [PEERS-1:0][1:0]  waiting_on_r;
  logic [PEERS-1:0][1:0]  waiting_on_p;
  logic [PEERS-1:0][1:0]  select_r;
  logic [PEERS-1:0][1:0]  select_p;
  logic [PEERS-1:0][1:0]  on_r;
  logic [PEERS-1:0][1:0]  on_p;
  logic [COUNT_BITS-1:0]  hold_count;
  logic                   hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      p_new <= 1'b0;
    else
      p_new <= accept;
  end

  // P operation's flags now
  assign waiting_on_r = waiting_r_match & (p_new ? '1 : waiting_on_r_q);
  assign waiting_on_p = waiting_p_match & (p_new ? '1 : waiting_on_p_q);

  // R-next operation's flags, from registers only: the R operation's while
  // R holds, else the P operation's
  assign select_r = hold ? held_on_r_q : (p_new ? '1 : waiting_on_r_q);
  assign select_p = hold ? held_on_p_q : (p_new ? '1 : waiting_on_p_q);
  assign on_r     = r_match & select_r;
  assign on_p     = p_match & select_p;

  // ------------------------------------------------------------------ hold register
  always_comb begin
    hold_next = (|on_r | |on_p) & (hold_count != COUNT_BITS'(HOLD_LIMIT));
  end

  always_ff @(posedge cluster_clk) begin
    if (!rst_n) begin
      hold           <= 1'b0;
      hold_count     <= '0;
      waiting_on_r_q <= '0;
      waiting_on_p_q <= '0;
      held_on_r_q    <= '0;
      held_on_p_q    <= '0;
    end
    else begin
      hold           <= hold_next;
      hold_count     <= hold_next ? hold_count + 1'b1 : '0;
      waiting_on_r_q <= waiting_on_r | waiting_on_p;
      waiting_on_p_q <= waiting_on_p;
      held_on_r_q    <= on_r | on_p;
      held_on_p_q    <= on_p;
    end
  end

endmodule
