// ----------------------------------------------------------------------------
// exu_timing_model.sv
// Cycle model of the six cluster pipelines and interlock
// ----------------------------------------------------------------------------

package exu_timing_model;

  import exu_pkg::*;
  import exu_ref_model::*;

  // One stage register: the operation's number in the bench and its payload.
  typedef struct {
    bit       valid;
    int       id;
    payload_t payload;
  } stage_t;

  typedef stage_t stage_row_t [CLUSTERS];

  // ------------------------------------------------------------------ pipeline
  // Stages P R E W in the cluster and S in the spine. The state held is that of
  // one cycle; advance() moves it across the next clock edge.
  class exu_pipeline;

    stage_t p_stage [CLUSTERS];
    stage_t r_stage [CLUSTERS];
    stage_t e_stage [CLUSTERS];
    stage_t w_stage [CLUSTERS];
    stage_t s_stage [CLUSTERS];
    bit     hold    [CLUSTERS];

    // Interlock flags (specification, registered interlock): per source and
    // peer two flags follow a peer operation that was already in the peer's
    // P or R stage in the operation's first cycle in P, one for the peer's R
    // stage and one for its P stage. In that first cycle both are open; in
    // every later cycle the R flag is set when the peer's R dest matches and
    // either flag was set the cycle before, and the P flag when the peer's P
    // dest matches and the P flag was set before. The registers keep what
    // the flags of the cycle before allow in this cycle: p_on_r and r_on_r
    // (either flag was set) let the peer's R dest match, p_on_p and r_on_p
    // (the P flag was set) its P dest. p_on_* belong to the P operation,
    // r_on_* to the R operation; p_new marks the P operation's first cycle,
    // in which both are open. hold_count counts consecutive held cycles; the
    // hold is cleared after HOLD_LIMIT of them.
    localparam int HOLD_LIMIT = 63;
    bit     p_new      [CLUSTERS];
    bit     p_on_r     [CLUSTERS][CLUSTERS][2];
    bit     p_on_p     [CLUSTERS][CLUSTERS][2];
    bit     r_on_r     [CLUSTERS][CLUSTERS][2];
    bit     r_on_p     [CLUSTERS][CLUSTERS][2];
    int     hold_count [CLUSTERS];

    function new();
      clear();
    endfunction

    function void clear();
      clear_clusters();
      clear_spine();
    endfunction

    function void clear_clusters();
      for (int c = 0; c < CLUSTERS; c++) begin
        p_stage[c] = empty_stage();
        r_stage[c] = empty_stage();
        e_stage[c] = empty_stage();
        w_stage[c] = empty_stage();
        hold[c]    = 1'b0;
        p_new[c]      = 1'b0;
        hold_count[c] = 0;
        for (int peer = 0; peer < CLUSTERS; peer++)
          for (int s = 0; s < 2; s++) begin
            p_on_r[c][peer][s] = 1'b0;
            p_on_p[c][peer][s] = 1'b0;
            r_on_r[c][peer][s] = 1'b0;
            r_on_p[c][peer][s] = 1'b0;
          end
      end
    endfunction

    function void clear_spine();
      for (int c = 0; c < CLUSTERS; c++)
        s_stage[c] = empty_stage();
    endfunction

    static function stage_t empty_stage();
      stage_t stage;
      stage.valid   = 1'b0;
      stage.id      = -1;
      stage.payload = '0;
      return stage;
    endfunction

    // ---------------------------------------------------------------- outputs
    function bit wakeup_valid(int c);
      return r_stage[c].valid && !hold[c] && tag_live(r_stage[c].payload.dest);
    endfunction

    function tag_t wakeup_tag(int c);
      return r_stage[c].payload.dest;
    endfunction

    function bit pending_r(int c, tag_t tag);
      return r_stage[c].valid && tag_live(r_stage[c].payload.dest) &&
             r_stage[c].payload.dest == tag;
    endfunction

    function bit pending_p(int c, tag_t tag);
      return p_stage[c].valid && tag_live(p_stage[c].payload.dest) &&
             p_stage[c].payload.dest == tag;
    endfunction

    // The operation in R after the next edge, as the interlock sees it now.
    function stage_t next_r(int c);
      return hold[c] ? r_stage[c] : p_stage[c];
    endfunction

    // The tag of source s of an operation, when the source is used and live.
    function bit source_tag(payload_t payload, int s, output tag_t tag);
      tag = s == 0 ? payload.src1 : payload.src2;
      return s == 0 ? src1_matches(payload) : src2_matches(payload);
    endfunction

    // Whether source s of an operation matches peer's R dest (stage 0) or
    // its P dest (stage 1) now.
    function bit source_match(payload_t payload, int s, int peer, bit on_p);
      tag_t tag;
      if (!source_tag(payload, s, tag))
        return 1'b0;
      return on_p ? pending_p(peer, tag) : pending_r(peer, tag);
    endfunction

    // Flags of the P operation in this cycle: the match now, where the flag
    // of the cycle before allows it, and any match in its first cycle. A
    // peer operation on the P stage can be on the P or R stage a cycle
    // later, one on the R stage only on the R stage.
    function bit p_on_r_now(int c, int peer, int s);
      if (!p_stage[c].valid || peer == c)
        return 1'b0;
      return source_match(p_stage[c].payload, s, peer, 1'b0) && (p_new[c] || p_on_r[c][peer][s]);
    endfunction

    function bit p_on_p_now(int c, int peer, int s);
      if (!p_stage[c].valid || peer == c)
        return 1'b0;
      return source_match(p_stage[c].payload, s, peer, 1'b1) && (p_new[c] || p_on_p[c][peer][s]);
    endfunction

    // Flags of the operation in R after the next edge, as seen now: the R
    // operation's while R holds, else the P operation's.
    function bit r_on_r_now(int c, int peer, int s);
      if (!hold[c])
        return p_on_r_now(c, peer, s);
      if (!r_stage[c].valid || peer == c)
        return 1'b0;
      return source_match(r_stage[c].payload, s, peer, 1'b0) && r_on_r[c][peer][s];
    endfunction

    function bit r_on_p_now(int c, int peer, int s);
      if (!hold[c])
        return p_on_p_now(c, peer, s);
      if (!r_stage[c].valid || peer == c)
        return 1'b0;
      return source_match(r_stage[c].payload, s, peer, 1'b1) && r_on_p[c][peer][s];
    endfunction

    function bit next_hold(int c);
      bit flagged;
      flagged = 1'b0;
      for (int peer = 0; peer < CLUSTERS; peer++)
        for (int s = 0; s < 2; s++)
          flagged |= r_on_r_now(c, peer, s) || r_on_p_now(c, peer, s);
      return flagged && hold_count[c] != HOLD_LIMIT;
    endfunction

    // ---------------------------------------------------------------- clock edge
    // The spine takes the top's registered reset and the clusters their own
    // copy one cycle later; each flag is the reset seen in the cycle that ends.
    function void advance(bit top_reset, bit cluster_reset, stage_row_t accepted);
      bit hold_next [CLUSTERS];
      bit p_r_next  [CLUSTERS][CLUSTERS][2];
      bit p_p_next  [CLUSTERS][CLUSTERS][2];
      bit r_r_next  [CLUSTERS][CLUSTERS][2];
      bit r_p_next  [CLUSTERS][CLUSTERS][2];
      for (int c = 0; c < CLUSTERS; c++) begin
        hold_next[c] = next_hold(c);
        for (int peer = 0; peer < CLUSTERS; peer++)
          for (int s = 0; s < 2; s++) begin
            p_r_next[c][peer][s] = p_on_r_now(c, peer, s) || p_on_p_now(c, peer, s);
            p_p_next[c][peer][s] = p_on_p_now(c, peer, s);
            r_r_next[c][peer][s] = r_on_r_now(c, peer, s) || r_on_p_now(c, peer, s);
            r_p_next[c][peer][s] = r_on_p_now(c, peer, s);
          end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        s_stage[c] = w_stage[c];
        w_stage[c] = e_stage[c];
        if (hold[c]) begin
          e_stage[c] = empty_stage();
        end else begin
          e_stage[c] = r_stage[c];
          r_stage[c] = p_stage[c];
          p_stage[c] = accepted[c];
        end
        // The P flags stay with an operation that stays in P; a new P
        // operation sets its own in its first cycle.
        p_new[c]      = !hold[c] && accepted[c].valid;
        p_on_r[c]     = p_r_next[c];
        p_on_p[c]     = p_p_next[c];
        r_on_r[c]     = r_r_next[c];
        r_on_p[c]     = r_p_next[c];
        hold_count[c] = hold_next[c] ? hold_count[c] + 1 : 0;
        hold[c]       = hold_next[c];
      end
      if (cluster_reset)
        clear_clusters();
      if (top_reset)
        clear_spine();
    endfunction

  endclass

endpackage
