// ----------------------------------------------------------------------------
// exu_cluster.sv
// Execution cluster with its register file copy
// ----------------------------------------------------------------------------

module exu_cluster
  import exu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out,
  input  logic                              cluster_enable,

  // issue and dispatch
  input  logic                              issue_valid,
  input  logic [INDEX_BITS-1:0]             issue_index,
  output logic                              issue_ready,
  output logic                              issue_hold,
  input  logic                              dispatch_valid,
  input  logic [INDEX_BITS-1:0]             dispatch_index,
  input  logic [PAYLOAD_BITS-1:0]           dispatch_payload,
  output logic                              wakeup_valid,
  output logic [TAG_BITS-1:0]               wakeup_tag,

  // W bus
  output logic                              result_valid,
  output logic [TAG_BITS-1:0]               result_tag,
  output logic [DATA_BITS-1:0]              result_data,
  output logic                              result_parity,

  // interlock export
  output logic                              pending_r_valid,
  output logic [TAG_BITS-1:0]               pending_r_tag,
  output logic                              pending_p_valid,
  output logic [TAG_BITS-1:0]               pending_p_tag,

  // peers, slot j is cluster (c + 1 + j) mod 6
  input  logic [PEERS-1:0]                  spine_valid,
  input  logic [PEERS*TAG_BITS-1:0]         spine_tag,
  input  logic [PEERS*DATA_BITS-1:0]        spine_data,
  input  logic [PEERS-1:0]                  spine_parity,
  input  logic [PEERS-1:0]                  peer_result_valid,
  input  logic [PEERS*TAG_BITS-1:0]         peer_result_tag,
  input  logic [PEERS-1:0]                  peer_pending_r_valid,
  input  logic [PEERS*TAG_BITS-1:0]         peer_pending_r_tag,
  input  logic [PEERS-1:0]                  peer_pending_p_valid,
  input  logic [PEERS*TAG_BITS-1:0]         peer_pending_p_tag,

  // loads
  input  logic [LOAD_PORTS-1:0]             load_valid,
  input  logic [LOAD_PORTS*TAG_BITS-1:0]    load_tag,
  input  logic [LOAD_PORTS*DATA_BITS-1:0]   load_data,
  input  logic [LOAD_PORTS-1:0]             load_parity,
  input  logic [LOAD_PORTS-1:0]             load_next_valid,
  input  logic [LOAD_PORTS*TAG_BITS-1:0]    load_next_tag,

  // debug read and parity
  input  logic                              debug_valid,
  input  logic [TAG_BITS-1:0]               debug_tag,
  output logic                              debug_done,
  output logic [DATA_BITS-1:0]              debug_data,
  output logic                              debug_parity_error,
  input  logic                              parity_inject,
  output logic [1:0]                        parity_error_valid,
  output logic [2*TAG_BITS-1:0]             parity_error_tag
);

  // ------------------------------------------------------------------ reset and enable
  // Both are registered on entry, on the free clock, so issue_ready leaves one
  // gate after flops and the reset fans out from a local register. The core
  // reset therefore reaches this logic three edges after the top's rst_n port.
  logic core_rst_n;
  logic enable_q;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    enable_q   <= cluster_enable;
  end

  // ------------------------------------------------------------------ scan
  // Chains are stitched by the flow; the RTL only ties the outputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ------------------------------------------------------------------ write buses
  // Bus 0 is the own W bus, buses 1 to 5 the spine slots, 6 and 7 the loads.
  logic [WRITE_BUSES-1:0]                 bus_valid;
  logic [WRITE_BUSES-1:0][TAG_BITS-1:0]   bus_tag;
  logic [WRITE_BUSES-1:0][DATA_BITS-1:0]  bus_data;
  logic [WRITE_BUSES-1:0]                 bus_parity;
  logic [WRITE_BUSES-1:0][DATA_BITS:0]    bus_word;
  logic [WRITE_BUSES-1:0]                 next_bus_valid;
  logic [WRITE_BUSES-1:0][TAG_BITS-1:0]   next_bus_tag;
  logic                                   e_wake;
  logic [TAG_BITS-1:0]                    e_dest;

  assign bus_valid      = {load_valid, spine_valid, result_valid};
  assign bus_tag        = {load_tag, spine_tag, result_tag};
  assign bus_data       = {load_data, spine_data, result_data};
  assign bus_parity     = {load_parity, spine_parity, result_parity};
  assign next_bus_valid = {load_next_valid, peer_result_valid, e_wake};
  assign next_bus_tag   = {load_next_tag, peer_result_tag, e_dest};

  always_comb begin
    for (int b = 0; b < WRITE_BUSES; b++)
      bus_word[b] = {bus_parity[b], bus_data[b]};
  end

  // ------------------------------------------------------------------ issue side
  // These flops take the clock ahead of the entry gate, because issue_valid,
  // debug_valid, parity_inject and the next-cycle bus valids arrive too late
  // to open it.
  logic hold;
  logic accept;
  logic p_valid;
  logic p_debug;
  logic debug_pending;
  logic inject_armed;
  logic bus_arriving;

  assign issue_ready = enable_q & core_rst_n & ~hold & ~debug_pending;
  assign accept      = issue_valid & issue_ready;

  // A debug request waits for the first cycle without a hold and takes that
  // cycle's issue slot (issue_ready is low then), so the empty slot reaches
  // R without delaying any accepted operation. A request while one is
  // pending is dropped. A parity_inject in the cycle that consumes the flag
  // arms it again for the next result.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      p_valid       <= 1'b0;
      p_debug       <= 1'b0;
      debug_pending <= 1'b0;
      inject_armed  <= 1'b0;
    end
    else begin
      p_valid       <= hold ? p_valid : accept;
      p_debug       <= hold ? p_debug : debug_pending;
      debug_pending <= debug_pending ? hold : debug_valid;
      inject_armed  <= parity_inject | (inject_armed & ~e_wake);
    end
  end

  // The entry gate opens for a remote write from this copy, taken one cycle
  // ahead of the bus. It relies on the top loading the spine registers from
  // peer_result_valid and the load registers from load_next_valid: a spine
  // or load valid not announced the cycle before is lost while the cluster
  // is otherwise idle.
  always_ff @(posedge clk) begin
    bus_arriving <= |peer_result_valid | |load_next_valid;
  end

  // ------------------------------------------------------------------ clocks
  // Entry gate from registered terms only, then one gate per pipeline
  // register group. Every enable is forced in reset.
  logic r_valid;
  logic r_debug;
  logic e_valid;
  logic e_debug;
  logic cluster_active;
  logic cluster_clk;
  logic r_clk;
  logic e_clk;
  logic w_clk;

  assign cluster_active = p_valid | p_debug | debug_pending | r_valid | r_debug
                        | e_valid | e_debug | result_valid | bus_arriving | ~core_rst_n;

  exu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (cluster_active),
    .test_enable (scan_en),
    .gated_clk   (cluster_clk)
  );

  exu_clock_gate u_r_gate (
    .clk         (cluster_clk),
    .enable      ((~hold & (p_valid | p_debug)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  exu_clock_gate u_e_gate (
    .clk         (cluster_clk),
    .enable      ((~hold & r_valid) | r_debug | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (e_clk)
  );

  exu_clock_gate u_w_gate (
    .clk         (cluster_clk),
    .enable      (e_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  // ------------------------------------------------------------------ payload store
  payload_t                p_payload;
  logic [TAG_BITS-1:0]     p_dest;
  logic                    p_dest_live;

  exu_payload_store u_payload (
    .clk           (clk),
    .cluster_clk   (cluster_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (accept),
    .read_index    (issue_index),
    .write_enable  (dispatch_valid & core_rst_n),
    .write_index   (dispatch_index),
    .write_payload (dispatch_payload),
    .p_valid       (p_valid),
    .hold          (hold),
    .p_payload     (p_payload),
    .p_dest        (p_dest),
    .p_dest_live   (p_dest_live)
  );

  // ------------------------------------------------------------------ register file
  logic [1:0][TAG_BITS-1:0]  read_tag;
  logic [1:0][DATA_BITS:0]   read_word;

  exu_regfile u_regfile (
    .clk         (cluster_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (bus_valid),
    .write_tag   (bus_tag),
    .write_word  (bus_word),
    .read_tag    (read_tag),
    .read_word   (read_word)
  );

  // ------------------------------------------------------------------ read stage
  logic [1:0][TAG_BITS-1:0]          next_tag;
  logic [1:0]                        next_live;
  logic [1:0]                        p_live;
  logic [TAG_BITS-1:0]               r_dest;
  logic                              r_dest_live;
  opcode_t                           r_opcode;
  logic [1:0][TAG_BITS-1:0]          e_tag;
  logic [1:0][DATA_BITS-1:0]         e_operand;
  logic [1:0]                        e_file_parity;
  logic [1:0]                        e_from_file;
  logic [1:0]                        e_keep;
  logic [1:0][WRITE_BUSES-1:0]       e_select;

  exu_read_stage u_read (
    .cluster_clk      (cluster_clk),
    .r_clk            (r_clk),
    .e_clk            (e_clk),
    .rst_n            (core_rst_n),
    .hold             (hold),
    .p_valid          (p_valid),
    .p_debug          (p_debug),
    .p_payload        (p_payload),
    .debug_tag        (debug_tag),
    .next_tag         (next_tag),
    .next_live        (next_live),
    .p_live           (p_live),
    .r_valid          (r_valid),
    .r_debug          (r_debug),
    .r_dest           (r_dest),
    .r_dest_live      (r_dest_live),
    .r_opcode         (r_opcode),
    .read_tag         (read_tag),
    .read_word        (read_word),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .bus_data         (bus_data),
    .next_bus_valid   (next_bus_valid),
    .next_bus_tag     (next_bus_tag),
    .e_valid          (e_valid),
    .e_debug          (e_debug),
    .e_wake           (e_wake),
    .e_dest           (e_dest),
    .e_tag            (e_tag),
    .e_operand        (e_operand),
    .e_file_parity    (e_file_parity),
    .e_from_file      (e_from_file),
    .e_keep           (e_keep),
    .e_select         (e_select)
  );

  // ------------------------------------------------------------------ interlock
  exu_interlock u_interlock (
    .clk                  (clk),
    .cluster_clk          (cluster_clk),
    .rst_n                (core_rst_n),
    .next_tag             (next_tag),
    .next_live            (next_live),
    .p_tag                ({p_payload.src2, p_payload.src1}),
    .p_live               (p_live),
    .accept               (accept),
    .peer_pending_r_valid (peer_pending_r_valid),
    .peer_pending_r_tag   (peer_pending_r_tag),
    .peer_pending_p_valid (peer_pending_p_valid),
    .peer_pending_p_tag   (peer_pending_p_tag),
    .hold                 (hold)
  );

  assign issue_hold      = hold;
  assign wakeup_valid    = r_valid & ~hold & r_dest_live;
  assign wakeup_tag      = r_dest;
  assign pending_r_valid = r_valid & r_dest_live;
  assign pending_r_tag   = r_dest;
  assign pending_p_valid = p_valid & p_dest_live;
  assign pending_p_tag   = p_dest;

  // ------------------------------------------------------------------ execute stage
  exu_execute_stage u_execute (
    .cluster_clk        (cluster_clk),
    .e_clk              (e_clk),
    .w_clk              (w_clk),
    .rst_n              (core_rst_n),
    .r_opcode           (r_opcode),
    .e_valid            (e_valid),
    .e_debug            (e_debug),
    .e_wake             (e_wake),
    .e_dest             (e_dest),
    .e_tag              (e_tag),
    .e_operand          (e_operand),
    .e_file_parity    (e_file_parity),
    .e_from_file        (e_from_file),
    .e_keep             (e_keep),
    .e_select           (e_select),
    .bus_data           (bus_data[WRITE_BUSES-1:1]),
    .inject_armed       (inject_armed),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_data        (result_data),
    .result_parity      (result_parity),
    .parity_error_valid (parity_error_valid),
    .parity_error_tag   (parity_error_tag),
    .debug_done         (debug_done),
    .debug_data         (debug_data),
    .debug_parity_error (debug_parity_error)
  );

endmodule
