// ----------------------------------------------------------------------------
// exu_bench_pkg.sv
// Program generator, scheduler and scoreboard of the EXU bench
// ----------------------------------------------------------------------------

package exu_bench_pkg;

  import exu_pkg::*;
  import exu_ref_model::*;
  import exu_timing_model::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  localparam int MAX_OPS      = 24000;
  localparam int MAX_LOADS    = 6000;
  localparam int MAX_CYCLES   = 24000;
  localparam int TAG_SPACE    = 1 << TAG_BITS;
  localparam int STALL_LIMIT  = 200;
  localparam int FAIL_LIMIT   = 20;

  // A tag given this many reads is kept by the test that made it and is never
  // released by age, however often it is read.
  localparam int PINNED       = 1000;

  // The top's registered core reset is low in cycle k when the rst_n port was
  // low in cycle k - TOP_RESET_DEPTH; the clusters register it once more.
  localparam int TOP_RESET_DEPTH     = 2;
  localparam int CLUSTER_RESET_DEPTH = 3;

  // Outputs are judged once the power-on reset has cleared every register,
  // with two cycles to spare for random starts at gate level.
  localparam int CHECK_FROM = CLUSTER_RESET_DEPTH + 5;

  class exu_bench;

    // ========================================================================
    // Pins, as sampled and driven at the clk falling edge
    // ========================================================================
    int                               cycle;
    logic                             rst_n;
    logic [CLUSTERS-1:0]              issue_valid;
    logic [CLUSTERS*INDEX_BITS-1:0]   issue_index;
    logic [CLUSTERS-1:0]              issue_ready;
    logic [CLUSTERS-1:0]              issue_hold;
    logic [CLUSTERS-1:0]              dispatch_valid;
    logic [CLUSTERS*INDEX_BITS-1:0]   dispatch_index;
    logic [CLUSTERS*PAYLOAD_BITS-1:0] dispatch_payload;
    logic [CLUSTERS-1:0]              wakeup_valid;
    logic [CLUSTERS*TAG_BITS-1:0]     wakeup_tag;
    logic [CLUSTERS-1:0]              result_valid;
    logic [CLUSTERS*TAG_BITS-1:0]     result_tag;
    logic [CLUSTERS*DATA_BITS-1:0]    result_data;
    logic [LOAD_PORTS-1:0]            load_valid;
    logic [LOAD_PORTS*TAG_BITS-1:0]   load_tag;
    logic [LOAD_PORTS*DATA_BITS-1:0]  load_data;
    logic [LOAD_PORTS*3-1:0]          load_offset;
    logic [LOAD_PORTS*2-1:0]          load_size;
    logic [LOAD_PORTS-1:0]            load_signed;

    // ========================================================================
    // Failure reporting
    // ========================================================================
    int error_count;
    int contract_breaks;
    bit count_contract;

    function void fail(string message);
      error_count++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (error_count >= FAIL_LIMIT) begin
        $error("stopped after %0d failures", error_count);
        $finish;
      end
    endfunction

    // Contract rules stop the run, except in the run that breaks them on purpose.
    function void contract_violation(string message);
      if (count_contract) begin
        contract_breaks++;
        if (contract_breaks <= 8)
          $display("contract broken on purpose, cycle %0d: %s", cycle, message);
      end else begin
        $error("scheduler contract violated, cycle %0d: %s", cycle, message);
      end
    endfunction

    // ========================================================================
    // Program state
    // ========================================================================
    typedef struct {
      int       cluster;
      payload_t payload;
      word_t    result;
      word_t    other_result;
      bit       has_other;
      bit       took_other;
      int       source_op   [2];
      int       source_load [2];
      int       slot;
      bit       may_speculate;
      int       not_before;
      int       dispatch_edge;
      int       accept_edge;
      int       first_r_cycle;
      int       wakeup_cycle;
      int       result_cycle;
      int       holds;
      int       stalls;
      bit       speculative;
      bit       late;
      bit       done;
    } op_t;

    typedef struct {
      int         port;
      tag_t       tag;
      word_t      data;
      logic [2:0] offset;
      logic [1:0] size;
      logic       sign;
      word_t      value;
      int         cycle;
    } load_t;

    op_t      ops   [MAX_OPS];
    int       op_count;
    load_t    loads [MAX_LOADS];
    int       load_count;

    // tags as a renaming core keeps them, with the producer and readers of
    // the value before the current one
    bit       tag_allocated     [TAG_SPACE];
    int       tag_producer_op   [TAG_SPACE];
    int       tag_producer_load [TAG_SPACE];
    int       tag_readers       [TAG_SPACE][$];
    int       tag_old_op        [TAG_SPACE];
    int       tag_old_load      [TAG_SPACE];
    int       tag_old_readers   [TAG_SPACE][$];
    int       tag_reads_left    [TAG_SPACE];
    bit       tag_released      [TAG_SPACE];
    bit       tag_everywhere    [TAG_SPACE];
    int       tag_birth         [TAG_SPACE];
    word_t    program_value     [TAG_SPACE];
    int       free_tags         [$];

    // what each copy holds once its writes are done
    word_t    copy_value      [CLUSTERS][TAG_SPACE];
    bit       copy_bad_parity [CLUSTERS][TAG_SPACE];

    // scheduler queues, in program order for all clusters, and payload entries
    int       dispatch_queue    [$];
    int       window            [$];
    int       slot_op           [CLUSTERS][PAYLOAD_ENTRIES];
    int       slot_written_edge [CLUSTERS][PAYLOAD_ENTRIES];
    int       load_plan         [$];

    exu_pipeline model;

    // ========================================================================
    // Engine controls (set by the tests, read at the falling clock edge)
    // ========================================================================
    bit                  scheduler_on;
    bit                  dispatch_on;
    bit                  workload_on;
    bit                  traffic_on;
    logic [CLUSTERS-1:0] traffic_clusters;
    bit                  recycle_on;
    bit                  quiet_inputs;
    bit                  in_order;
    bit                  break_rules;
    bit                  junk_valid;
    bit                  check_latency;
    int                  issue_first;
    int                  workload_dest_percent;
    int                  core_reset_left;
    int                  reset_start_cycle;
    int                  reset_start_length;
    bit                  enable_known   [CLUSTERS];
    bit                  enable_expect  [CLUSTERS];
    logic [CLUSTERS-1:0] enable_after_reset;

    // probes of the first and last cycles around a core reset
    bit                  reset_probes_on;
    int                  release_edge;
    tag_t                dropped_load_tag;
    tag_t                first_load_tag;
    word_t               first_load_data;
    bit                  parked            [CLUSTERS];
    int                  park_slot         [CLUSTERS];
    payload_t            park_payload      [CLUSTERS];
    int                  park_edge;
    int                  park_op           [CLUSTERS];
    int                  park_source       [CLUSTERS];
    int                  park_lead;
    int                  fill_writes;
    int                  first_dispatch_op [CLUSTERS];
    int                  debug_owed     [CLUSTERS];
    bit                  inject_armed   [CLUSTERS];
    bit                  result_seen      [CLUSTERS];
    tag_t                last_result_tag  [CLUSTERS];
    word_t               last_result_data [CLUSTERS];
    int                  holds_seen     [CLUSTERS];

    // history, one entry per cycle
    bit                  port_reset_low [MAX_CYCLES];
    logic [CLUSTERS-1:0] hold_history   [MAX_CYCLES];
    logic [CLUSTERS-1:0] ready_history  [MAX_CYCLES];

    // scheduler's issue record and the holds and wakeups it predicts
    int                  last_accept_edge [CLUSTERS];
    bit                  last_accept_spec [CLUSTERS];
    logic [CLUSTERS-1:0] hold_expected    [MAX_CYCLES];
    int                  wake_expected    [MAX_CYCLES][CLUSTERS];

    // scheduler registers: block outputs and own load pins of the last cycle
    logic [CLUSTERS-1:0]            hold_q;
    logic [CLUSTERS-1:0]            wakeup_valid_q;
    logic [CLUSTERS*TAG_BITS-1:0]   wakeup_tag_q;
    logic [LOAD_PORTS-1:0]          load_valid_q;
    logic [LOAD_PORTS*TAG_BITS-1:0] load_tag_q;

    // contract breaks by kind, for the run that makes them on purpose
    int                  reuse_breaks;
    int                  bus_breaks;
    int                  prediction_misses;

    // holds seen as predicted, and the closest destination reuse: cycles from
    // the old value's last write to the new first write, and from a reader's
    // last R cycle to its limit
    int                  holds_confirmed;
    int                  reuses;
    int                  closest_write;
    int                  closest_read;

    // statistics
    int       accepted_total;
    int       window_start;
    int       window_end;
    int       window_ops;
    int       window_loads;
    int       max_latency;
    int       results_seen;
    int       flushed_ops;

    // ========================================================================
    // Construction
    // ========================================================================
    function new();
      error_count           = 0;
      contract_breaks       = 0;
      count_contract        = 1'b0;
      op_count              = 0;
      load_count            = 0;
      model                 = new();
      scheduler_on          = 1'b1;
      dispatch_on           = 1'b1;
      workload_on           = 1'b0;
      traffic_on            = 1'b0;
      recycle_on            = 1'b1;
      quiet_inputs          = 1'b0;
      traffic_clusters      = '1;
      in_order              = 1'b0;
      break_rules           = 1'b0;
      junk_valid            = 1'b1;
      core_reset_left       = 0;
      reset_start_cycle     = -1;
      reset_start_length    = 0;
      check_latency         = 1'b1;
      issue_first           = -1;
      reset_probes_on       = 1'b0;
      release_edge          = -1;
      dropped_load_tag      = '0;
      first_load_tag        = '0;
      first_load_data       = '0;
      park_edge             = -1;
      park_lead             = 0;
      fill_writes           = 0;
      enable_after_reset    = '1;
      accepted_total        = 0;
      window_start          = MAX_CYCLES;
      window_end            = MAX_CYCLES;
      window_ops            = 0;
      window_loads          = 0;
      max_latency           = 0;
      results_seen          = 0;
      flushed_ops           = 0;
      workload_dest_percent = 70;
      cycle                 = 0;
      rst_n                 = 1'b0;
      issue_valid           = '0;
      issue_index           = '0;
      dispatch_valid        = '0;
      dispatch_index        = '0;
      dispatch_payload      = '0;
      load_valid            = '0;
      load_tag              = '0;
      load_data             = '0;
      load_offset           = '0;
      load_size             = '0;
      load_signed           = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        enable_known[c]      = 1'b1;
        enable_expect[c]     = 1'b1;
        holds_seen[c]        = 0;
        parked[c]            = 1'b0;
        park_slot[c]         = -1;
        park_payload[c]      = '0;
        park_op[c]           = -1;
        park_source[c]       = -1;
        first_dispatch_op[c] = -1;
        result_seen[c]       = 1'b0;
        last_result_tag[c]   = '0;
        last_result_data[c]  = '0;
        accepted_row[c]      = exu_pipeline::empty_stage();
      end
      for (int k = 0; k < MAX_CYCLES; k++) begin
        port_reset_low[k] = 1'b1;
        hold_history[k]   = '0;
        ready_history[k]  = '0;
        hold_expected[k]  = '0;
        for (int c = 0; c < CLUSTERS; c++)
          wake_expected[k][c] = -1;
      end
      hold_q            = '0;
      wakeup_valid_q    = '0;
      wakeup_tag_q      = '0;
      load_valid_q      = '0;
      load_tag_q        = '0;
      reuse_breaks      = 0;
      bus_breaks        = 0;
      prediction_misses = 0;
      holds_confirmed   = 0;
      reuses            = 0;
      closest_write     = MAX_CYCLES;
      closest_read      = MAX_CYCLES;
      clear_program();
    endfunction

    // ========================================================================
    // Small helpers
    // ========================================================================
    function tag_t field_tag(input logic [CLUSTERS*TAG_BITS-1:0] bus, input int c);
      return bus[c*TAG_BITS +: TAG_BITS];
    endfunction

    function string describe(int id);
      payload_t p;
      p = ops[id].payload;
      return $sformatf("op %0d (cluster %0d entry %0d, %s use_imm %0d imm %05h src1 %0d src2 %0d dest %0d, accepted at edge %0d)",
                       id, ops[id].cluster, ops[id].slot, p.opcode.name(), p.use_imm, p.immediate,
                       p.src1, p.src2, p.dest, ops[id].accept_edge);
    endfunction

    function bit top_in_reset(int k);
      if (k < TOP_RESET_DEPTH || k - TOP_RESET_DEPTH >= MAX_CYCLES)
        return 1'b1;
      return port_reset_low[k - TOP_RESET_DEPTH];
    endfunction

    function bit cluster_in_reset(int k);
      if (k < CLUSTER_RESET_DEPTH || k - CLUSTER_RESET_DEPTH >= MAX_CYCLES)
        return 1'b1;
      return port_reset_low[k - CLUSTER_RESET_DEPTH];
    endfunction

    // ========================================================================
    // Tag allocation
    // ========================================================================
    function void clear_program();
      for (int t = 0; t < TAG_SPACE; t++) begin
        tag_allocated[t]     = 1'b0;
        tag_producer_op[t]   = -1;
        tag_producer_load[t] = -1;
        tag_old_op[t]        = -1;
        tag_old_load[t]      = -1;
        tag_reads_left[t]    = 0;
        tag_readers[t].delete();
        tag_old_readers[t].delete();
        tag_released[t]      = 1'b0;
        tag_everywhere[t]    = 1'b1;
        tag_birth[t]         = 0;
        program_value[t]     = '0;
        for (int c = 0; c < CLUSTERS; c++) begin
          copy_value[c][t]      = '0;
          copy_bad_parity[c][t] = 1'b0;
        end
      end
      free_tags.delete();
      for (int t = 1; t < ENTRIES; t++)
        free_tags.push_back(t);
      dispatch_queue.delete();
      window.delete();
      load_plan.delete();
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int s = 0; s < PAYLOAD_ENTRIES; s++)
          slot_op[c][s] = -1;
        inject_armed[c]     = 1'b0;
        debug_owed[c]       = 0;
        last_accept_edge[c] = -1;
        last_accept_spec[c] = 1'b0;
      end
    endfunction

    // Operations of one cluster waiting for dispatch or issue.
    function int queued(int c);
      int count;
      count = 0;
      foreach (dispatch_queue[i])
        count += int'(ops[dispatch_queue[i]].cluster == c);
      foreach (window[i])
        count += int'(ops[window[i]].cluster == c);
      return count;
    endfunction

    // A tag leaves the free list in random order, so reuse spreads over the file.
    function tag_t take_tag(int k);
      int   position;
      tag_t tag;
      if (free_tags.size() == 0)
        return '0;
      position = $urandom_range(free_tags.size() - 1, 0);
      tag      = tag_t'(free_tags[position]);
      free_tags.delete(position);
      new_value(tag, k);
      tag_reads_left[tag] = $urandom_range(3, 1);
      tag_released[tag]   = 1'b0;
      return tag;
    endfunction

    // The current producer and readers of a tag become the old ones.
    function void new_value(tag_t tag, int k);
      tag_old_op[tag]        = tag_producer_op[tag];
      tag_old_load[tag]      = tag_producer_load[tag];
      tag_old_readers[tag]   = tag_readers[tag];
      tag_allocated[tag]     = 1'b1;
      tag_producer_op[tag]   = -1;
      tag_producer_load[tag] = -1;
      tag_reads_left[tag]    = 0;
      tag_released[tag]      = 1'b1;
      tag_everywhere[tag]    = 1'b0;
      tag_birth[tag]         = k;
      tag_readers[tag].delete();
    endfunction

    // Cycle of the operation's last R cycle, and of its last write (S), as the
    // scheduler predicts them from its own issue record.
    function int wake_cycle(int id);
      return ops[id].accept_edge + 1 + int'(ops[id].late);
    endfunction

    function int last_write_cycle(int id);
      return wake_cycle(id) + 3;
    endfunction

    // A released tag may take a new producer once every new operation
    // accepted at edge k+2 or later and every load presented in cycle k+3 or
    // later keeps the destination reuse rules (C9, C10): the last write of the
    // current value by cycle k+3, and every reader out of R by cycle k+2.
    function bit tag_reusable(int t, int k);
      int id;
      // Under a broken contract the predictions do not hold, so the tag
      // waits for the results seen at earlier edges instead.
      if (break_rules) begin
        id = tag_producer_op[t];
        if (id >= 0 && (!ops[id].done || ops[id].result_cycle >= k))
          return 1'b0;
        id = tag_producer_load[t];
        if (id >= 0 && loads[id].cycle + 1 >= k)
          return 1'b0;
        foreach (tag_readers[t][n])
          if (!ops[tag_readers[t][n]].done || ops[tag_readers[t][n]].result_cycle >= k)
            return 1'b0;
        return 1'b1;
      end
      id = tag_producer_op[t];
      if (id >= 0 && (ops[id].accept_edge < 0 || last_write_cycle(id) > k + 3))
        return 1'b0;
      id = tag_producer_load[t];
      if (id >= 0 && loads[id].cycle + 1 > k + 3)
        return 1'b0;
      foreach (tag_readers[t][n]) begin
        id = tag_readers[t][n];
        if (ops[id].accept_edge < 0 || wake_cycle(id) > k + 2)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function void recycle_tags(int k, int max_age);
      for (int t = 1; t < ENTRIES; t++) begin
        if (!tag_allocated[t])
          continue;
        if (max_age > 0 && k - tag_birth[t] > max_age && tag_reads_left[t] < PINNED / 2)
          tag_released[t] = 1'b1;
        if (tag_released[t] && tag_reusable(t, k)) begin
          tag_allocated[t] = 1'b0;
          free_tags.push_back(t);
        end
      end
    endfunction

    function void leave_free_list(tag_t tag);
      foreach (free_tags[n])
        if (free_tags[n] == tag) begin
          free_tags.delete(n);
          break;
        end
    endfunction

    // A tag held out of the free list until its readers are done, without a
    // producer: it keeps whatever the copies hold.
    function void claim_tag(tag_t tag);
      leave_free_list(tag);
      tag_allocated[tag]     = 1'b1;
      tag_producer_op[tag]   = -1;
      tag_producer_load[tag] = -1;
      tag_reads_left[tag]    = 0;
      tag_released[tag]      = 1'b1;
      tag_everywhere[tag]    = 1'b1;
    endfunction

    // A tag kept by a test gets a new producer once its readers are done and
    // every copy holds its last value.
    function void renew_tag(tag_t tag, int k);
      if (!tag_reusable(tag, k) || !tag_everywhere[tag])
        fail($sformatf("bench: tag %0d renewed before its readers and writes are done", tag));
      take_given_tag(tag, k);
      tag_released[tag]   = 1'b0;
      tag_reads_left[tag] = PINNED;
    endfunction

    // A given tag taken for a new producer, from the free list or not.
    function void take_given_tag(tag_t tag, int k);
      leave_free_list(tag);
      new_value(tag, k);
    endfunction

    function bit tag_readable(int t);
      return t > 0 && t < ENTRIES && tag_allocated[t] && !tag_released[t];
    endfunction

    function void note_read(int t, int id);
      tag_readers[t].push_back(id);
      tag_reads_left[t]--;
      if (tag_reads_left[t] <= 0)
        tag_released[t] = 1'b1;
    endfunction

    // ========================================================================
    // Program generation
    // ========================================================================
    // Sources name tags; the producer of each live, used source is looked up
    // and the result is computed here, in program order.
    function int add_op(int cluster, payload_t payload, bit may_speculate);
      int    id;
      word_t src1_value;
      word_t src2_value;
      id = op_count;
      if (id >= MAX_OPS) begin
        fail("operation table full");
        return -1;
      end
      op_count++;
      ops[id].cluster        = cluster;
      ops[id].payload        = payload;
      ops[id].slot           = -1;
      ops[id].may_speculate  = may_speculate;
      ops[id].not_before     = 0;
      ops[id].dispatch_edge  = -1;
      ops[id].accept_edge    = -1;
      ops[id].first_r_cycle  = -1;
      ops[id].wakeup_cycle   = -1;
      ops[id].result_cycle   = -1;
      ops[id].holds          = 0;
      ops[id].stalls         = 0;
      ops[id].speculative    = 1'b0;
      ops[id].late           = 1'b0;
      ops[id].done           = 1'b0;
      ops[id].has_other      = 1'b0;
      ops[id].took_other     = 1'b0;
      ops[id].other_result   = '0;
      ops[id].source_op[0]   = -1;
      ops[id].source_op[1]   = -1;
      ops[id].source_load[0] = -1;
      ops[id].source_load[1] = -1;

      src1_value = tag_live(payload.src1) ? program_value[payload.src1] : '0;
      src2_value = tag_live(payload.src2) ? program_value[payload.src2] : '0;
      if (src1_matches(payload)) begin
        ops[id].source_op[0]   = tag_producer_op[payload.src1];
        ops[id].source_load[0] = tag_producer_load[payload.src1];
        note_read(payload.src1, id);
      end
      if (src2_matches(payload)) begin
        ops[id].source_op[1]   = tag_producer_op[payload.src2];
        ops[id].source_load[1] = tag_producer_load[payload.src2];
        note_read(payload.src2, id);
      end
      ops[id].result = execute(payload, src1_value, src2_value);

      if (tag_live(payload.dest)) begin
        if (!tag_allocated[payload.dest] || tag_producer_op[payload.dest] >= 0 ||
            tag_producer_load[payload.dest] >= 0)
          fail($sformatf("bench: tag %0d given a producer twice", payload.dest));
        tag_producer_op[payload.dest] = id;
        program_value[payload.dest]   = ops[id].result;
      end
      dispatch_queue.push_back(id);
      return id;
    endfunction

    function int add_load(int port, tag_t tag, word_t data, logic [2:0] offset,
                          logic [1:0] size, logic sign, int at_cycle);
      int id;
      id = load_count;
      if (id >= MAX_LOADS) begin
        fail("load table full");
        return -1;
      end
      // The pins carry one load per port and cycle, while the copy model
      // would write every planned load.
      foreach (load_plan[i])
        if (loads[load_plan[i]].port == port && loads[load_plan[i]].cycle == at_cycle) begin
          fail($sformatf("bench: load port %0d given a second load for cycle %0d (tag %0d after tag %0d)", port,
                         at_cycle, tag, loads[load_plan[i]].tag));
          return -1;
        end
      load_count++;
      loads[id].port   = port;
      loads[id].tag    = tag;
      loads[id].data   = data;
      loads[id].offset = offset;
      loads[id].size   = size;
      loads[id].sign   = sign;
      loads[id].value  = load_align(data, offset, size, sign);
      loads[id].cycle  = at_cycle;
      if (tag_live(tag)) begin
        tag_producer_load[tag] = id;
        program_value[tag]     = loads[id].value;
      end
      load_plan.push_back(id);
      return id;
    endfunction

    function word_t random_word();
      word_t value;
      value = {$urandom(), $urandom()};
      case ($urandom_range(7, 0))
        0: value = '0;
        1: value = '1;
        2: value = {{32{value[31]}}, value[31:0]};
        3: value = value >> $urandom_range(63, 1);
        default: ;
      endcase
      return value;
    endfunction

    // Offsets are multiples of the access size, except where asked for.
    function int plan_load(int port, int at_cycle, bit misaligned, int k);
      tag_t       tag;
      logic [1:0] size;
      logic [2:0] offset;
      tag = take_tag(k);
      if (tag == 0)
        return -1;
      size   = 2'($urandom_range(3, 0));
      offset = 3'($urandom_range(7, 0));
      if (!misaligned)
        offset = offset & ~3'((1 << size) - 1);
      return add_load(port, tag, random_word(), offset, size, 1'($urandom_range(1, 0)), at_cycle);
    endfunction

    function logic [IMM_BITS-1:0] random_immediate();
      logic [IMM_BITS-1:0] immediate;
      immediate = IMM_BITS'($urandom());
      case ($urandom_range(5, 0))
        0: immediate[11:0] = 12'h800;
        1: immediate[11:0] = 12'h7FF;
        2: immediate[11:0] = 12'h03F;
        default: ;
      endcase
      return immediate;
    endfunction

    // Junk for fields the operation does not use: a readable tag if one exists.
    function tag_t junk_tag();
      int candidates [$];
      for (int t = 1; t < ENTRIES; t++)
        if (tag_allocated[t])
          candidates.push_back(t);
      if (candidates.size() == 0)
        return tag_t'($urandom_range(ENTRIES - 1, 1));
      return tag_t'(candidates[$urandom_range(candidates.size() - 1, 0)]);
    endfunction

    // Sources come from readable tags; filter selects which are acceptable.
    // filter: 0 any readable tag, 1 only tags that are legal to read one cycle
    // from now without waiting (workload)
    function tag_t pick_source(int cluster, int k, int filter, int zero_percent);
      int candidates [$];
      int t;
      if ($urandom_range(99, 0) < zero_percent)
        return '0;
      for (t = 1; t < ENTRIES; t++) begin
        if (!tag_readable(t))
          continue;
        if (filter == 1 && !source_settled(t, cluster, k))
          continue;
        candidates.push_back(t);
      end
      if (candidates.size() == 0)
        return '0;
      return tag_t'(candidates[$urandom_range(candidates.size() - 1, 0)]);
    endfunction

    // True when an operation issued in cycle k+1 of this cluster may read the tag
    // without a hold: own producer, remote producer past its predicted
    // wakeup, or a load that is on load_* by the operation's R stage.
    function bit source_settled(int t, int cluster, int k);
      int producer;
      producer = tag_producer_op[t];
      if (producer >= 0) begin
        if (ops[producer].cluster == cluster)
          return 1'b1;
        return ops[producer].accept_edge >= 0 && wake_cycle(producer) <= k;
      end
      producer = tag_producer_load[t];
      if (producer >= 0)
        return loads[producer].cycle <= k + 3;
      return 1'b1;
    endfunction

    function int random_op(int cluster, int k, int filter, int dest_percent, bit may_speculate);
      payload_t payload;
      tag_t     dest;
      payload.opcode    = opcode_t'($urandom_range(15, 0));
      payload.use_imm   = 1'($urandom_range(1, 0));
      payload.immediate = random_immediate();
      payload.src1      = uses_src1(payload) ? pick_source(cluster, k, filter, 10) : junk_tag();
      payload.src2      = uses_src2(payload) ? pick_source(cluster, k, filter, 10) : junk_tag();
      dest              = '0;
      if ($urandom_range(99, 0) < dest_percent && free_tags.size() > 4)
        dest = take_tag(k);
      payload.dest = dest;
      return add_op(cluster, payload, may_speculate);
    endfunction

    // ========================================================================
    // Scheduler
    // ========================================================================
    // The scheduler decides from its own issue record and from block outputs
    // registered at earlier edges, never from the outputs of the cycle it
    // drives. An operation accepted at edge a is late when it was issued
    // speculatively, or when its cluster accepted a speculative operation at
    // edge a-1: that one is held in cycle a and keeps it in P. A late
    // operation leaves R in cycle a+2 instead of a+1.
    function bit accepted_speculative(int c, int edge_number);
      return last_accept_edge[c] == edge_number && last_accept_spec[c];
    endfunction

    // Whether the operation may be accepted at edge k+1 with respect to the
    // producer of one source, and whether that uses the speculative rule.
    function bit producer_allows(int id, int producer, int k, output bit speculative);
      int accepted;
      speculative = 1'b0;
      accepted    = ops[producer].accept_edge;
      if (accepted < 0)
        return 1'b0;
      if (ops[producer].cluster == ops[id].cluster)
        return accepted <= k;
      if (break_rules) begin
        speculative = wake_cycle(producer) > k;
        return accepted <= k + 1;
      end
      if (accepted > k)
        return 1'b0;
      if (wake_cycle(producer) <= k)
        return 1'b1;
      if (ops[id].may_speculate && accepted == k && !ops[producer].late) begin
        speculative = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function int choose_issue(int c, int k, output bit speculative);
      int  id;
      bit  ready;
      bit  source_speculative;
      speculative = 1'b0;
      foreach (window[i]) begin
        id = window[i];
        if (ops[id].cluster != c)
          continue;
        ready       = ops[id].dispatch_edge >= 0 && ops[id].dispatch_edge <= k && ops[id].not_before <= k + 1;
        speculative = 1'b0;
        for (int s = 0; s < 2 && ready; s++) begin
          if (ops[id].source_op[s] >= 0) begin
            ready       = producer_allows(id, ops[id].source_op[s], k, source_speculative);
            speculative = speculative | source_speculative;
          end
          if (ops[id].source_load[s] >= 0)
            ready = ready && loads[ops[id].source_load[s]].cycle <= k + 2;
        end
        if (ready)
          return i;
        if (in_order)
          return -1;
      end
      return -1;
    endfunction

    // The issue register: an operation offered in cycle k and taken at edge
    // k+1, which the scheduler's decisions see from cycle k+1 on. A
    // speculative one is held in its first R cycle unless it waits in
    // P behind a held operation instead.
    function void record_accept(int id, int k, bit speculative);
      int c;
      bit stalled;
      c       = ops[id].cluster;
      stalled = accepted_speculative(c, k);
      ops[id].speculative = speculative;
      ops[id].late        = speculative || stalled;
      ops[id].accept_edge = k + 1;
      last_accept_edge[c] = k + 1;
      last_accept_spec[c] = speculative;
      if (k + 3 < MAX_CYCLES) begin
        hold_expected[k + 2][c]           = speculative && !stalled;
        wake_expected[wake_cycle(id)][c] = id;
      end
    endfunction

    // Holds and wakeups of cycle k-1, from the registered outputs, against
    // the scheduler's prediction. A cycle with the cluster in reset, or just
    // out of it, shows what was in flight at the reset and is skipped.
    function void confirm_predictions(int k);
      int   j;
      int   id;
      bit   wake;
      tag_t tag;
      j = k - 1;
      if (j < CHECK_FROM || j >= MAX_CYCLES)
        return;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (cluster_in_reset(j) || cluster_in_reset(j - 1))
          continue;
        id   = wake_expected[j][c];
        wake = id >= 0 && ops[id].accept_edge >= 0 && tag_live(ops[id].payload.dest);
        tag  = id >= 0 ? ops[id].payload.dest : '0;
        holds_confirmed += int'(hold_q[c] === 1'b1 && hold_expected[j][c]);
        if (hold_q[c] !== hold_expected[j][c]) begin
          prediction_misses++;
          contract_violation($sformatf("cluster %0d issue_hold %b in cycle %0d, predicted %b", c, hold_q[c], j,
                                       hold_expected[j][c]));
        end
        if (wakeup_valid_q[c] !== wake || (wake && field_tag(wakeup_tag_q, c) !== tag)) begin
          prediction_misses++;
          contract_violation($sformatf("cluster %0d wakeup %b tag %0d in cycle %0d, predicted %b tag %0d", c,
                                       wakeup_valid_q[c], field_tag(wakeup_tag_q, c), j, wake, tag));
        end
      end
    endfunction

    // Destination reuse, for a new producer whose first write is in cycle
    // first_write. C9: the old producer's last write comes earlier. C10: every
    // reader of the old value leaves R before cycle same_limit in the new
    // producer's cluster and before other_limit elsewhere.
    function void check_reuse(tag_t tag, int first_write, int cluster, int same_limit, int other_limit,
                              string who);
      int  id;
      int  limit;
      reuses++;
      id = tag_old_op[tag];
      if (id >= 0 && ops[id].accept_edge >= 0 && first_write - last_write_cycle(id) < closest_write)
        closest_write = first_write - last_write_cycle(id);
      if (tag_old_load[tag] >= 0 && first_write - loads[tag_old_load[tag]].cycle - 1 < closest_write)
        closest_write = first_write - loads[tag_old_load[tag]].cycle - 1;
      if (id >= 0 && (ops[id].accept_edge < 0 || last_write_cycle(id) >= first_write)) begin
        reuse_breaks++;
        contract_violation($sformatf("C9: %s writes tag %0d from cycle %0d, old producer %s writes until cycle %0d",
                                     who, tag, first_write, describe(id),
                                     ops[id].accept_edge < 0 ? -1 : last_write_cycle(id)));
      end
      id = tag_old_load[tag];
      if (id >= 0 && loads[id].cycle + 1 >= first_write) begin
        reuse_breaks++;
        contract_violation($sformatf("C9: %s writes tag %0d from cycle %0d, old load %0d writes in cycle %0d", who,
                                     tag, first_write, id, loads[id].cycle + 1));
      end
      foreach (tag_old_readers[tag][n]) begin
        id    = tag_old_readers[tag][n];
        limit = ops[id].cluster == cluster ? same_limit : other_limit;
        if (ops[id].accept_edge >= 0 && limit - wake_cycle(id) < closest_read)
          closest_read = limit - wake_cycle(id);
        if (ops[id].accept_edge < 0 || wake_cycle(id) >= limit) begin
          reuse_breaks++;
          contract_violation($sformatf("C10: %s takes tag %0d, reader %s leaves R in cycle %0d, limit %0d", who, tag,
                                       describe(id), ops[id].accept_edge < 0 ? -1 : wake_cycle(id), limit));
        end
      end
    endfunction

    // Contract rules, checked on every accepted issue apart from the chooser.
    function void check_contract(int id, int k);
      int       c;
      int       producer;
      int       b;
      payload_t p;
      bit       normal;
      bit       speculative_ok;
      c = ops[id].cluster;
      p = ops[id].payload;
      b = k + 1;

      assert (slot_op[c][ops[id].slot] == id)
        else contract_violation($sformatf("%s: entry not dispatched with it", describe(id)));
      assert (slot_written_edge[c][ops[id].slot] <= k)
        else contract_violation($sformatf("%s: issued at the edge of its dispatch write", describe(id)));
      assert (!uses_src1(p) || p.src1 < ENTRIES)
        else contract_violation($sformatf("%s: src1 tag at or above ENTRIES", describe(id)));
      assert (!uses_src2(p) || p.src2 < ENTRIES)
        else contract_violation($sformatf("%s: src2 tag at or above ENTRIES", describe(id)));
      assert (p.dest < ENTRIES)
        else contract_violation($sformatf("%s: dest tag at or above ENTRIES", describe(id)));

      for (int s = 0; s < 2; s++) begin
        producer = ops[id].source_op[s];
        if (producer >= 0) begin
          assert (ops[producer].accept_edge >= 0 && ops[producer].accept_edge <= k)
            else contract_violation($sformatf("%s: issued with producer op %0d", describe(id), producer));
          if (ops[producer].cluster != c && ops[producer].accept_edge >= 0) begin
            normal         = wake_cycle(producer) <= k;
            speculative_ok = ops[producer].accept_edge == k && !ops[producer].late;
            assert (normal || speculative_ok)
              else contract_violation($sformatf("%s: remote producer op %0d accepted at edge %0d, late %0d",
                                                describe(id), producer, ops[producer].accept_edge,
                                                ops[producer].late));
          end
        end
        producer = ops[id].source_load[s];
        if (producer >= 0)
          assert (loads[producer].cycle <= k + 2)
            else contract_violation($sformatf("%s: R stage ahead of load %0d on load_*", describe(id), producer));
      end

      if (tag_live(p.dest) && tag_producer_op[p.dest] == id)
        check_reuse(p.dest, b + 3 + int'(ops[id].late), c, b + 2, b + 1, describe(id));
    endfunction

    // ========================================================================
    // Per-cycle engine: observe and check, then drive the next inputs
    // ========================================================================
    logic [CLUSTERS-1:0] ready_now;
    stage_row_t          accepted_row;

    function void step(int k);
      cycle = k;
      if (k >= MAX_CYCLES) begin
        $error("watchdog: cycle limit %0d reached", MAX_CYCLES);
        $finish;
      end

      if (k == reset_start_cycle)
        core_reset_left = reset_start_length;
      port_reset_low[k] = (core_reset_left > 0);
      if (k > 0 && port_reset_low[k] && !port_reset_low[k - 1])
        $display("rst_n low from cycle %0d", k);
      if (k > 0 && !port_reset_low[k] && port_reset_low[k - 1]) begin
        $display("rst_n high from cycle %0d", k);
        release_edge = k + 1;
      end
      rst_n = !port_reset_low[k];
      if (core_reset_left > 0)
        core_reset_left--;
      hold_history[k]  = issue_hold;
      ready_history[k] = issue_ready;
      ready_now        = issue_ready;

      if (k >= CHECK_FROM) begin
        observe(k);
        check_outputs_known(k);
      end
      confirm_predictions(k);
      check_stalls(k);
      if (recycle_on)
        recycle_tags(k, workload_on ? 12 : traffic_on ? 40 : 100);
      if (workload_on)
        generate_workload(k);
      if (traffic_on && !cluster_in_reset(k))
        generate_traffic(k);
      drive_dispatch(k);
      drive_issue(k);
      drive_loads(k);
      if (reset_probes_on)
        drive_reset_loads(k);

      model.advance(top_in_reset(k), cluster_in_reset(k), accepted_row);
      if (cluster_in_reset(k)) begin
        flush_program();
        if (reset_probes_on && !cluster_in_reset(k + 1)) begin
          reset_probes_on = 1'b0;
          probe_release(k);
        end
      end

      hold_q         = issue_hold;
      wakeup_valid_q = wakeup_valid;
      wakeup_tag_q   = wakeup_tag;
      load_valid_q   = load_valid;
      load_tag_q     = load_tag;
    endfunction

    // ---------------------------------------------------------------- reset probes
    // Tags of the probes: parked dests at the top of the file, every other
    // probe tag below them, so no probe reads another's dest by chance.
    localparam int PARK_TAG_BASE = ENTRIES - CLUSTERS;

    function tag_t low_probe_tag();
      return tag_t'($urandom_range(PARK_TAG_BASE - 1, 1));
    endfunction

    // parked dest read by another parked operation
    function bit park_dest_read(int c);
      foreach (park_source[reader])
        if (park_source[reader] == c)
          return 1'b1;
      return 1'b0;
    endfunction

    // A source of a parked producer that another parked operation reads. The
    // first load avoids it, so that the producer computes from zeros.
    function bit park_source_tag(tag_t tag);
      for (int c = 0; c < CLUSTERS; c++)
        if (parked[c] && park_dest_read(c) && (park_payload[c].src1 == tag || park_payload[c].src2 == tag))
          return 1'b1;
      return 1'b0;
    endfunction

    // Entries are parked by the last dispatch before the clusters' reset, or
    // park_lead cycles before it. In the second case the bench starts the
    // reset itself, so that its last dispatch falls exactly park_lead cycles
    // after the park.
    function bit park_due(int k);
      if (park_lead == 0)
        return top_in_reset(k) && !cluster_in_reset(k);
      return (park_edge < 0 || park_edge == k + 1) && !top_in_reset(k);
    endfunction

    // A write to another entry of the cluster in every cycle from the park
    // to the last dispatch before the reset. It is never issued. Its dest is
    // a live tag that no parked reader compares.
    function void fill_entry(int c, int k);
      int       slot;
      payload_t payload;
      do
        slot = $urandom_range(PAYLOAD_ENTRIES - 1, 0);
      while (slot == park_slot[c]);
      payload.opcode    = opcode_t'($urandom_range(15, 0));
      payload.use_imm   = 1'($urandom_range(1, 0));
      payload.immediate = random_immediate();
      payload.src1      = low_probe_tag();
      payload.src2      = low_probe_tag();
      payload.dest      = low_probe_tag();
      dispatch_valid[c]                                = 1'b1;
      dispatch_index[c*INDEX_BITS +: INDEX_BITS]       = INDEX_BITS'(slot);
      dispatch_payload[c*PAYLOAD_BITS +: PAYLOAD_BITS] = payload;
      fill_writes++;
    endfunction

    // The parked entry lands in a free entry, which the reset must keep and
    // which is issued at the first edge after it.
    function void park_entry(int c, int k);
      int free_slots [$];
      for (int s = 0; s < PAYLOAD_ENTRIES; s++)
        if (slot_op[c][s] < 0 || ops[slot_op[c][s]].done ||
            (ops[slot_op[c][s]].accept_edge >= 0 && ops[slot_op[c][s]].accept_edge <= k))
          free_slots.push_back(s);
      parked[c] = free_slots.size() > 0;
      if (!parked[c]) begin
        fail($sformatf("bench: no free payload entry to park in cluster %0d", c));
        return;
      end
      park_slot[c]              = free_slots[$urandom_range(free_slots.size() - 1, 0)];
      park_payload[c].opcode    = opcode_t'($urandom_range(14, 0));
      park_payload[c].use_imm   = 1'($urandom_range(1, 0));
      park_payload[c].immediate = random_immediate();
      park_payload[c].src1      = low_probe_tag();
      park_payload[c].src2      = low_probe_tag();
      park_payload[c].dest      = tag_t'(PARK_TAG_BASE + c);

      // A reader of another cluster's parked dest, and a producer whose value
      // differs from the zero that the reset leaves in every copy
      if (park_source[c] >= 0) begin
        park_payload[c].opcode  = OP_ADD;
        park_payload[c].use_imm = 1'b1;
        park_payload[c].src1    = tag_t'(PARK_TAG_BASE + park_source[c]);
      end else if (park_dest_read(c)) begin
        park_payload[c].use_imm = 1'b1;
        while (execute(park_payload[c], '0, '0) == '0) begin
          park_payload[c].opcode    = opcode_t'($urandom_range(14, 0));
          park_payload[c].immediate = random_immediate();
        end
      end

      slot_op[c][park_slot[c]]  = -1;
      park_edge                 = k + 1;
      if (park_lead > 0)
        reset_start_cycle = k + park_lead - TOP_RESET_DEPTH;

      dispatch_valid[c]                                = 1'b1;
      dispatch_index[c*INDEX_BITS +: INDEX_BITS]       = INDEX_BITS'(park_slot[c]);
      dispatch_payload[c*PAYLOAD_BITS +: PAYLOAD_BITS] = park_payload[c];
    endfunction

    // A load in the last cycle of the top's reset is dropped, the one in its
    // first cycle out of reset is written.
    function void drive_reset_loads(int k);
      if (top_in_reset(k) && !top_in_reset(k + 1)) begin
        dropped_load_tag          = low_probe_tag();
        load_valid[0]             = 1'b1;
        load_tag[0 +: TAG_BITS]   = dropped_load_tag;
        load_data[0 +: DATA_BITS] = random_word() | 64'h1;
        load_size[0 +: 2]         = 2'd3;
        load_offset[0 +: 3]       = 3'd0;
      end
      if (!top_in_reset(k) && top_in_reset(k - 1)) begin
        do
          first_load_tag = low_probe_tag();
        while (first_load_tag == dropped_load_tag || park_source_tag(first_load_tag));
        first_load_data                   = random_word();
        load_valid[1]                     = 1'b1;
        load_tag[TAG_BITS +: TAG_BITS]    = first_load_tag;
        load_data[DATA_BITS +: DATA_BITS] = first_load_data;
        load_size[2 +: 2]                 = 2'd3;
        load_offset[3 +: 3]               = 3'd0;
      end
    endfunction

    // Called in the clusters' last reset cycle r+1, after the program is
    // flushed. The parked operations issue in cycle r+2 and one operation per
    // cluster is dispatched in it, reading the dropped and the written load.
    function void probe_release(int k);
      int id;
      if (release_edge != k - 1)
        fail($sformatf("bench: release probes in cycle %0d after the release at edge %0d", k, release_edge));
      for (int c = 0; c < CLUSTERS; c++)
        if (parked[c]) begin
          claim_tag(park_payload[c].src1);
          claim_tag(park_payload[c].src2);
        end
      claim_tag(dropped_load_tag);
      for (int c = 0; c < CLUSTERS; c++)
        if (parked[c])
          take_given_tag(park_payload[c].dest, k);
      take_given_tag(first_load_tag, k);
      void'(add_load(1, first_load_tag, first_load_data, 3'd0, 2'd3, 1'b0, k));

      // readers of parked dests after their producers, in program order
      park_op = '{default: -1};
      for (int pass = 0; pass < 2; pass++)
        for (int c = 0; c < CLUSTERS; c++) begin
          if (!parked[c] || (park_source[c] >= 0) != (pass == 1))
            continue;
          id = add_op(c, park_payload[c], 1'b0);
          void'(dispatch_queue.pop_back());
          ops[id].slot                       = park_slot[c];
          ops[id].dispatch_edge              = park_edge;
          slot_op[c][park_slot[c]]           = id;
          slot_written_edge[c][park_slot[c]] = park_edge;
          window.push_back(id);
          park_op[c] = id;
          parked[c]  = 1'b0;
        end
      for (int c = 0; c < CLUSTERS; c++)
        first_dispatch_op[c] = make_op(c, c % 2 == 0 ? OP_OR : OP_ADD, c % 3 == 2, random_immediate(),
                                       c % 2 == 0 ? dropped_load_tag : first_load_tag,
                                       c % 2 == 0 ? first_load_tag : dropped_load_tag, '0);
    endfunction

    function void check_outputs_known(int k);
      if ($isunknown({issue_ready, issue_hold, wakeup_valid, result_valid}))
        fail($sformatf("unknown control output: ready %b hold %b wakeup %b result %b",
                       issue_ready, issue_hold, wakeup_valid, result_valid));
    endfunction

    function void check_stalls(int k);
      if (window.size() > 0 && k - ops[window[0]].dispatch_edge > STALL_LIMIT) begin
        fail($sformatf("%s waits for issue since edge %0d", describe(window[0]), ops[window[0]].dispatch_edge));
        window.delete(0);
      end
    endfunction

    // The reset takes effect at the edge after a cycle of registered reset:
    // everything in flight is gone and every copy holds zero.
    function void flush_program();
      for (int id = 0; id < op_count; id++)
        if (!ops[id].done && ops[id].accept_edge >= 0) begin
          ops[id].done = 1'b1;
          flushed_ops++;
        end
      foreach (window[i])
        ops[window[i]].done = 1'b1;
      holds_seen = '{default: 0};
      for (int j = cycle; j < cycle + 4 && j < MAX_CYCLES; j++) begin
        hold_expected[j] = '0;
        for (int c = 0; c < CLUSTERS; c++)
          wake_expected[j][c] = -1;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        enable_known[c]  = enable_after_reset[c];
        enable_expect[c] = 1'b1;
      end
      clear_program();
    endfunction

    // ---------------------------------------------------------------- observe
    function void observe(int k);
      bit    expect_low;
      bit    reset_edge;
      int    id;
      tag_t  dest;
      word_t data;

      // In the clusters' first reset cycle the operations still in flight may
      // show on wakeup_valid and issue_hold, or not.
      reset_edge = cluster_in_reset(k) && !cluster_in_reset(k - 1);
      for (int c = 0; c < CLUSTERS; c++) begin

        // interlock
        if (issue_hold[c] !== model.hold[c] && !(reset_edge && issue_hold[c] === 1'b0))
          fail($sformatf("cluster %0d issue_hold %b, expected %b (R: %s)", c, issue_hold[c], model.hold[c],
                         model.r_stage[c].valid ? describe(model.r_stage[c].id) : "empty"));
        if (issue_hold[c] === 1'b1)
          holds_seen[c]++;
        if (model.r_stage[c].valid) begin
          id = model.r_stage[c].id;
          if (ops[id].first_r_cycle < 0) begin
            ops[id].first_r_cycle = k;
            for (int s = 0; s < 2; s++)
              if (ops[id].source_load[s] >= 0)
                assert (loads[ops[id].source_load[s]].cycle <= k)
                  else contract_violation($sformatf("%s reaches R before its load", describe(id)));
          end
          if (model.hold[c])
            ops[id].holds++;
        end
        if (model.p_stage[c].valid && model.hold[c])
          ops[model.p_stage[c].id].stalls++;

        // wakeup
        if ((wakeup_valid[c] !== model.wakeup_valid(c) && !(reset_edge && wakeup_valid[c] === 1'b0)) ||
            (wakeup_valid[c] === 1'b1 && field_tag(wakeup_tag, c) !== model.wakeup_tag(c)))
          fail($sformatf("cluster %0d wakeup %b tag %0d, expected %b tag %0d", c, wakeup_valid[c],
                         field_tag(wakeup_tag, c), model.wakeup_valid(c), model.wakeup_tag(c)));
        if (model.r_stage[c].valid && !model.hold[c])
          ops[model.r_stage[c].id].wakeup_cycle = k;

        // own copy written from W
        if (model.w_stage[c].valid && tag_live(model.w_stage[c].payload.dest)) begin
          id   = model.w_stage[c].id;
          dest = model.w_stage[c].payload.dest;
          copy_value[c][dest]      = ops[id].result;
          copy_bad_parity[c][dest] = inject_armed[c];
          if (inject_armed[c])
            for (int other = 0; other < CLUSTERS; other++)
              copy_bad_parity[other][dest] = 1'b1;
          inject_armed[c] = 1'b0;
        end

        // result port and the five other copies; without result_valid the
        // spine register holds the tag and data of the last W result it took,
        // since its data gate follows the cluster's valid alone, reset or not
        if (model.s_stage[c].valid) begin
          id   = model.s_stage[c].id;
          dest = ops[id].payload.dest;
          data = result_data[c*DATA_BITS +: DATA_BITS];
          // An operation that the outcome table lets take an old or a new
          // value (C10 broken) may show either result.
          if (ops[id].has_other && data === ops[id].other_result && data !== ops[id].result) begin
            ops[id].result     = ops[id].other_result;
            ops[id].took_other = 1'b1;
            if (tag_live(dest)) begin
              copy_value[c][dest] = ops[id].result;
              if (tag_producer_op[dest] == id)
                program_value[dest] = ops[id].result;
            end
          end
          if (result_valid[c] !== 1'b1 || field_tag(result_tag, c) !== dest || data !== ops[id].result)
            fail($sformatf("cluster %0d result valid %b tag %0d data %016h, expected tag %0d data %016h for %s",
                           c, result_valid[c], field_tag(result_tag, c), data, dest, ops[id].result,
                           describe(id)));
          complete_op(id, k);
        end else if (result_valid[c] !== 1'b0) begin
          fail($sformatf("cluster %0d unexpected result tag %0d data %016h", c, field_tag(result_tag, c),
                         result_data[c*DATA_BITS +: DATA_BITS]));
        end else if (result_seen[c] && (field_tag(result_tag, c) !== last_result_tag[c] ||
                                        result_data[c*DATA_BITS +: DATA_BITS] !== last_result_data[c])) begin
          fail($sformatf("cluster %0d result tag %0d data %016h without result_valid, last result tag %0d data %016h", c,
                         field_tag(result_tag, c), result_data[c*DATA_BITS +: DATA_BITS], last_result_tag[c],
                         last_result_data[c]));
        end

        if (model.w_stage[c].valid) begin
          result_seen[c]      = 1'b1;
          last_result_tag[c]  = model.w_stage[c].payload.dest;
          last_result_data[c] = ops[model.w_stage[c].id].result;
        end

        // issue_ready: low for reset, hold and disable, and one extra low
        // cycle per debug read
        expect_low = cluster_in_reset(k) || model.hold[c] || (enable_known[c] && !enable_expect[c]);
        if (enable_known[c] && !cluster_in_reset(k)) begin
          if (issue_ready[c] === 1'b1 && expect_low)
            fail($sformatf("cluster %0d issue_ready high (hold %b enable %b)", c, model.hold[c], enable_expect[c]));
          if (issue_ready[c] !== 1'b1 && !expect_low) begin
            if (debug_owed[c] > 0)
              debug_owed[c]--;
            else
              fail($sformatf("cluster %0d issue_ready low without hold, disable, reset or debug read", c));
          end
        end else if (cluster_in_reset(k) && issue_ready[c] === 1'b1) begin
          fail($sformatf("cluster %0d issue_ready high during reset", c));
        end
      end

      // no copy takes two buses with one live tag in a cycle
      for (int c = 0; c < CLUSTERS; c++)
        check_bus_tags(c, k);

      // load register of the previous cycle writes every copy
      while (load_plan.size() > 0 && loads[load_plan[0]].cycle < k) begin
        id = load_plan[0];
        load_plan.delete(0);
        if (loads[id].cycle == k - 1 && !top_in_reset(k - 1) && tag_live(loads[id].tag)) begin
            for (int c = 0; c < CLUSTERS; c++) begin
            copy_value[c][loads[id].tag]      = loads[id].value;
            copy_bad_parity[c][loads[id].tag] = 1'b0;
          end
          if (tag_producer_load[loads[id].tag] == id)
            tag_everywhere[loads[id].tag] = 1'b1;
        end
      end
    endfunction

    // The eight write buses of copy c in cycle k: its W bus from the issue
    // record, the five other spine buses from result_*, and the load buses
    // from the load pins of cycle k-1.
    function void check_bus_tags(int c, int k);
      int tags [$];
      if (model.w_stage[c].valid)
        tags.push_back(model.w_stage[c].payload.dest);
      for (int peer = 0; peer < CLUSTERS; peer++)
        if (peer != c && result_valid[peer] === 1'b1)
          tags.push_back(field_tag(result_tag, peer));
      for (int p = 0; p < LOAD_PORTS; p++)
        if (load_valid_q[p] && !top_in_reset(k - 1))
          tags.push_back(load_tag_q[p*TAG_BITS +: TAG_BITS]);
      for (int i = 0; i < tags.size(); i++)
        for (int j = i + 1; j < tags.size(); j++)
          if (tag_live(tag_t'(tags[i])) && tags[i] == tags[j]) begin
            bus_breaks++;
            contract_violation($sformatf("C9: copy %0d takes tag %0d on two buses", c, tags[i]));
          end
    endfunction

    function void complete_op(int id, int k);
      payload_t p;
      int       latency;
      p = ops[id].payload;
      if (ops[id].done)
        fail($sformatf("%s produced a second result", describe(id)));
      ops[id].done         = 1'b1;
      ops[id].result_cycle = k;
      results_seen++;
      latency = k - ops[id].accept_edge;
      if (latency > max_latency)
        max_latency = latency;
      // An operation issued speculatively behind a held one waits in P
      // instead of R, so its one extra cycle is a stall, not a hold.
      if (check_latency) begin
        assert (ops[id].holds <= (ops[id].speculative ? 1 : 0))
          else $error("%s held %0d times, speculative %0d", describe(id), ops[id].holds, ops[id].speculative);
        assert (latency <= 5)
          else $error("%s took %0d cycles from issue to result_*", describe(id), latency);
      end
      if (latency != 4 + ops[id].holds + ops[id].stalls)
        fail($sformatf("%s: %0d cycles from issue to result_* with %0d holds and %0d stalls in P", describe(id),
                       latency, ops[id].holds, ops[id].stalls));
      if (tag_live(p.dest)) begin
        for (int c = 0; c < CLUSTERS; c++)
          if (c != ops[id].cluster) begin
            copy_value[c][p.dest]      = ops[id].result;
            copy_bad_parity[c][p.dest] = copy_bad_parity[ops[id].cluster][p.dest];
          end
        if (tag_producer_op[p.dest] == id)
          tag_everywhere[p.dest] = 1'b1;
      end
    endfunction

    // ---------------------------------------------------------------- workload
    // One operation per cluster per cycle, each legal to issue in the next cycle,
    // and two loads per cycle planned three cycles ahead.
    function void generate_workload(int k);
      for (int p = 0; p < LOAD_PORTS; p++)
        void'(plan_load(p, k + 3, 1'b0, k));
      for (int c = 0; c < CLUSTERS; c++)
        if (queued(c) < 2)
          void'(random_op(c, k, 1, workload_dest_percent, 1'b0));
    endfunction

    // Random background traffic: short windows per cluster, random sources,
    // speculation on half the operations, loads on about a third of the cycles.
    function void generate_traffic(int k);
      for (int p = 0; p < LOAD_PORTS; p++)
        if ($urandom_range(2, 0) == 0)
          void'(plan_load(p, k + 3, 1'b0, k));
      for (int c = 0; c < CLUSTERS; c++)
        if (traffic_clusters[c] && queued(c) < 3 && $urandom_range(3, 0) != 0)
          void'(random_op(c, k, 0, 75, 1'($urandom_range(1, 0))));
    endfunction

    // ---------------------------------------------------------------- dispatch
    function void drive_dispatch(int k);
      int free_slots [$];
      int id;
      int head;
      int slot;
      for (int c = 0; c < CLUSTERS; c++) begin
        dispatch_valid[c]                                = 1'b0;
        dispatch_index[c*INDEX_BITS +: INDEX_BITS]       = INDEX_BITS'($urandom());
        dispatch_payload[c*PAYLOAD_BITS +: PAYLOAD_BITS] = {$urandom(), $urandom()};
        if (quiet_inputs) begin
          dispatch_index[c*INDEX_BITS +: INDEX_BITS]       = '0;
          dispatch_payload[c*PAYLOAD_BITS +: PAYLOAD_BITS] = '0;
        end
        head = -1;
        foreach (dispatch_queue[i])
          if (head < 0 && ops[dispatch_queue[i]].cluster == c)
            head = i;
        if (reset_probes_on && park_due(k)) begin
          park_entry(c, k);
          continue;
        end
        if (reset_probes_on && park_lead > 0 && parked[c] && park_edge <= k && !cluster_in_reset(k)) begin
          fill_entry(c, k);
          continue;
        end
        if (cluster_in_reset(k)) begin
          if (parked[c]) begin
            dispatch_valid[c]                          = 1'b1;
            dispatch_index[c*INDEX_BITS +: INDEX_BITS] = INDEX_BITS'(park_slot[c]);
          end
          continue;
        end
        if (!dispatch_on || head < 0)
          continue;
        id = dispatch_queue[head];
        free_slots.delete();
        for (int s = 0; s < PAYLOAD_ENTRIES; s++)
          if ((ops[id].slot < 0 || ops[id].slot == s) &&
              (slot_op[c][s] < 0 || ops[slot_op[c][s]].done ||
               (ops[slot_op[c][s]].accept_edge >= 0 && ops[slot_op[c][s]].accept_edge <= k)))
            free_slots.push_back(s);
        if (free_slots.size() == 0)
          continue;
        dispatch_queue.delete(head);
        slot = free_slots[$urandom_range(free_slots.size() - 1, 0)];
        if (slot_op[c][slot] >= 0 && ops[slot_op[c][slot]].accept_edge >= 0)
          assert (ops[slot_op[c][slot]].accept_edge <= k)
            else contract_violation($sformatf("entry %0d of cluster %0d rewritten at the edge of its issue", slot, c));
        dispatch_valid[c]                                = 1'b1;
        dispatch_index[c*INDEX_BITS +: INDEX_BITS]       = INDEX_BITS'(slot);
        dispatch_payload[c*PAYLOAD_BITS +: PAYLOAD_BITS] = ops[id].payload;
        slot_op[c][slot]           = id;
        slot_written_edge[c][slot] = k + 1;
        ops[id].slot               = slot;
        ops[id].dispatch_edge      = k + 1;
        window.push_back(id);
      end
    endfunction

    // ---------------------------------------------------------------- issue
    // Cycles in which the scheduler knows from its own state that the cluster
    // refuses an issue: its reset, its disable and a predicted hold.
    function bit refusal_known(int c, int k);
      return cluster_in_reset(k) || (enable_known[c] && !enable_expect[c]) ||
             (!break_rules && hold_expected[k][c]);
    endfunction

    function void drive_issue(int k);
      int     position;
      int     id;
      int     c;
      bit     speculative;
      int     order [$];
      stage_t accepted;
      for (c = 0; c < CLUSTERS; c++)
        if (c != issue_first && !park_dest_read(c))
          order.push_back(c);
      order.shuffle();

      // A cluster chosen first records its accept before the others choose,
      // so a remote reader can be accepted at its producer's edge.
      for (c = 0; c < CLUSTERS; c++)
        if (c != issue_first && park_dest_read(c))
          order.push_front(c);
      if (issue_first >= 0)
        order.push_front(issue_first);

      for (int n = 0; n < CLUSTERS; n++) begin
        c              = order[n];
        accepted       = exu_pipeline::empty_stage();
        issue_valid[c] = 1'b0;
        issue_index[c*INDEX_BITS +: INDEX_BITS] = quiet_inputs ? '0 : INDEX_BITS'($urandom());
        position = -1;
        if (scheduler_on && !cluster_in_reset(k))
          position = choose_issue(c, k, speculative);
        if (position >= 0) begin
          id                                      = window[position];
          issue_valid[c]                          = 1'b1;
          issue_index[c*INDEX_BITS +: INDEX_BITS] = INDEX_BITS'(ops[id].slot);
          if (ready_now[c] === 1'b1) begin
            window.delete(position);
            record_accept(id, k, speculative);
            check_contract(id, k);
            accepted.valid   = 1'b1;
            accepted.id      = id;
            accepted.payload = ops[id].payload;
            accepted_total++;
            if (k >= window_start && k < window_end)
              window_ops++;
          end
        end else if (junk_valid && !quiet_inputs && refusal_known(c, k) && $urandom_range(3, 0) == 0) begin
          // valid without ready must never be taken
          issue_valid[c] = 1'b1;
        end
        accepted_row[c] = accepted;
      end
    endfunction

    // ---------------------------------------------------------------- loads
    function void drive_loads(int k);
      int id;
      for (int p = 0; p < LOAD_PORTS; p++) begin
        load_valid[p]             = 1'b0;
        load_tag[p*TAG_BITS +: TAG_BITS]    = tag_t'($urandom());
        load_data[p*DATA_BITS +: DATA_BITS] = {$urandom(), $urandom()};
        load_offset[p*3 +: 3]     = 3'($urandom());
        load_size[p*2 +: 2]       = 2'($urandom());
        load_signed[p]            = 1'($urandom());
        if (quiet_inputs) begin
          load_tag[p*TAG_BITS +: TAG_BITS]    = '0;
          load_data[p*DATA_BITS +: DATA_BITS] = '0;
          load_offset[p*3 +: 3]               = '0;
          load_size[p*2 +: 2]                 = '0;
          load_signed[p]                      = '0;
        end
        foreach (load_plan[i]) begin
          id = load_plan[i];
          if (loads[id].cycle != k || loads[id].port != p)
            continue;
          load_valid[p]                       = 1'b1;
          load_tag[p*TAG_BITS +: TAG_BITS]    = loads[id].tag;
          load_data[p*DATA_BITS +: DATA_BITS] = loads[id].data;
          load_offset[p*3 +: 3]               = loads[id].offset;
          load_size[p*2 +: 2]                 = loads[id].size;
          load_signed[p]                      = loads[id].sign;
          if (tag_live(loads[id].tag) && tag_producer_load[loads[id].tag] == id)
            check_reuse(loads[id].tag, k + 1, -1, k, k, $sformatf("load %0d", id));
          if (k >= window_start && k < window_end && tag_live(loads[id].tag))
            window_loads++;
        end
      end
    endfunction

    // ---------------------------------------------------------------- program building blocks
    function bit program_idle();
      if (dispatch_queue.size() > 0 || window.size() > 0 || load_plan.size() > 0)
        return 1'b0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (model.p_stage[c].valid || model.r_stage[c].valid || model.e_stage[c].valid ||
            model.w_stage[c].valid || model.s_stage[c].valid)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function int make_op(int cluster, opcode_t opcode, logic use_imm, logic [IMM_BITS-1:0] immediate,
                                   tag_t src1, tag_t src2, tag_t dest, bit may_speculate = 1'b0);
      return add_op(cluster, make_payload(opcode, use_imm, immediate, src1, src2, dest), may_speculate);
    endfunction
    function opcode_t random_alu_opcode();
      return opcode_t'($urandom_range(14, 0));
    endfunction
    // A value in a fresh tag, produced by LUI and ADDI in one cluster.
    function tag_t seed_value(int cluster, int k);
      tag_t upper;
      tag_t value;
      upper = take_tag(k);
      value = take_tag(k);
      tag_reads_left[upper] = 1;
      void'(make_op(cluster, OP_LUI, 1'b0, random_immediate(), junk_tag(), junk_tag(), upper));
      void'(make_op(cluster, OP_ADD, 1'b1, random_immediate(), upper, junk_tag(), value));
      tag_reads_left[value] = PINNED - 1;
      return value;
    endfunction
    function real result_spacing(int first, int last);
      return real'(ops[last].result_cycle - ops[first].result_cycle) / real'(last - first);
    endfunction
    // A dependent chain through the listed clusters; every link reads the one
    // before it, and every third link also reads the one two back.
    function void build_chain(input int clusters [$], input int length, input tag_t start,
                              output int first, output int last);
      tag_t previous;
      tag_t two_back;
      tag_t dest;
      int   id;
      previous = start;
      two_back   = start;
      first    = -1;
      for (int n = 0; n < length; n++) begin
        dest = take_tag(cycle);
        if (dest == 0)
          fail("bench: no free tag for a chain");
        id = make_op(clusters[n % clusters.size()], random_alu_opcode(), n % 3 == 2 ? 1'b0 : 1'($urandom_range(1, 0)),
                     random_immediate(), previous, two_back, dest, 1'b1);
        tag_reads_left[dest] = 2;
        if (first < 0)
          first = id;
        last     = id;
        two_back = previous;
        previous = dest;
      end
      // no reader is added after the chain, so its tags go back when read
      tag_released[start] = 1'b1;
      for (int id = first; id <= last; id++)
        tag_released[ops[id].payload.dest] = 1'b1;
    endfunction


  endclass

endpackage
