// ----------------------------------------------------------------------------
// exu_tb.sv
// Self-checking top-level testbench of the EXU
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module exu_tb;

  import exu_pkg::*;
  import exu_ref_model::*;
  import exu_timing_model::*;
  import exu_bench_pkg::*;

  localparam int AXI_TIMEOUT = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns;
  logic clk;
  logic axi_clk;
  int   cycle;

  // axi_clk toggles on every clk rising edge, so its rising edges line up with
  // every other clk rising edge.
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                                 rst_n;
  logic                                 axi_rst_n;
  logic [CLUSTERS-1:0]                  issue_valid;
  logic [CLUSTERS*INDEX_BITS-1:0]       issue_index;
  wire  [CLUSTERS-1:0]                  issue_ready;
  wire  [CLUSTERS-1:0]                  issue_hold;
  logic [CLUSTERS-1:0]                  dispatch_valid;
  logic [CLUSTERS*INDEX_BITS-1:0]       dispatch_index;
  logic [CLUSTERS*PAYLOAD_BITS-1:0]     dispatch_payload;
  wire  [CLUSTERS-1:0]                  wakeup_valid;
  wire  [CLUSTERS*TAG_BITS-1:0]         wakeup_tag;
  wire  [CLUSTERS-1:0]                  result_valid;
  wire  [CLUSTERS*TAG_BITS-1:0]         result_tag;
  wire  [CLUSTERS*DATA_BITS-1:0]        result_data;
  logic [LOAD_PORTS-1:0]                load_valid;
  logic [LOAD_PORTS*TAG_BITS-1:0]       load_tag;
  logic [LOAD_PORTS*DATA_BITS-1:0]      load_data;
  logic [LOAD_PORTS*3-1:0]              load_offset;
  logic [LOAD_PORTS*2-1:0]              load_size;
  logic [LOAD_PORTS-1:0]                load_signed;
  logic                                 s_axi_awvalid;
  wire                                  s_axi_awready;
  logic [7:0]                           s_axi_awaddr;
  logic [2:0]                           s_axi_awprot;
  logic                                 s_axi_wvalid;
  wire                                  s_axi_wready;
  logic [31:0]                          s_axi_wdata;
  logic [3:0]                           s_axi_wstrb;
  wire                                  s_axi_bvalid;
  logic                                 s_axi_bready;
  wire  [1:0]                           s_axi_bresp;
  logic                                 s_axi_arvalid;
  wire                                  s_axi_arready;
  logic [7:0]                           s_axi_araddr;
  logic [2:0]                           s_axi_arprot;
  wire                                  s_axi_rvalid;
  logic                                 s_axi_rready;
  wire  [31:0]                          s_axi_rdata;
  wire  [1:0]                           s_axi_rresp;
  logic                                 scan_en;
  logic [26:0]                          scan_in;
  wire  [26:0]                          scan_out;

  exu dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .issue_valid      (issue_valid),
    .issue_index      (issue_index),
    .issue_ready      (issue_ready),
    .issue_hold       (issue_hold),
    .dispatch_valid   (dispatch_valid),
    .dispatch_index   (dispatch_index),
    .dispatch_payload (dispatch_payload),
    .wakeup_valid     (wakeup_valid),
    .wakeup_tag       (wakeup_tag),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_data      (result_data),
    .load_valid       (load_valid),
    .load_tag         (load_tag),
    .load_data        (load_data),
    .load_offset      (load_offset),
    .load_size        (load_size),
    .load_signed      (load_signed),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Program, scheduler and scoreboard, stepped at every clk falling edge
  // ==========================================================================
  exu_bench bench;

  always @(negedge clk) begin
    bench.issue_ready  = issue_ready;
    bench.issue_hold   = issue_hold;
    bench.wakeup_valid = wakeup_valid;
    bench.wakeup_tag   = wakeup_tag;
    bench.result_valid = result_valid;
    bench.result_tag   = result_tag;
    bench.result_data  = result_data;
    bench.step(cycle);
    rst_n            = bench.rst_n;
    issue_valid      = bench.issue_valid;
    issue_index      = bench.issue_index;
    dispatch_valid   = bench.dispatch_valid;
    dispatch_index   = bench.dispatch_index;
    dispatch_payload = bench.dispatch_payload;
    load_valid       = bench.load_valid;
    load_tag         = bench.load_tag;
    load_data        = bench.load_data;
    load_offset      = bench.load_offset;
    load_size        = bench.load_size;
    load_signed      = bench.load_signed;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Inputs change at the clk falling edge in the first half of an axi_clk
  // cycle and outputs are sampled at the falling edge in its second half, so
  // neither meets a clock edge. A handshake seen at a sample point in cycle k
  // takes place at edge k+1.
  bit  axi_abort;
  bit  axi_eager;
  bit  axi_monitor_on;
  int  write_taken_edge;
  int  write_present_cycle;
  int  read_taken_edge;
  int  read_present_cycle;
  int  write_response_edge;
  int  read_response_edge;

  realtime last_drive_point;

  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // A transfer that follows one which ended at this drive point starts here.
  task automatic axi_start_point();
    if ($realtime != last_drive_point || axi_clk !== 1'b1)
      axi_drive_point();
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // order: 0 address and data together, 1 address first, 2 data first; the
  // second half follows the first after holdback more axi_clk cycles
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, input int order = 0,
                           input int holdback = 0);
    bit aw_open;
    bit w_open;
    bit aw_done;
    bit w_done;
    bit b_done;
    int waited;
    int first_half_done;
    aw_open   = 1'b0;
    w_open    = 1'b0;
    aw_done   = 1'b0;
    w_done    = 1'b0;
    b_done    = 1'b0;
    completed = 1'b0;
    response  = 2'bxx;
    waited    = 0;
    first_half_done = AXI_TIMEOUT;
    axi_start_point();
    write_present_cycle = cycle;
    while (!b_done && waited < AXI_TIMEOUT + holdback && !axi_abort) begin
      if ((order == 1 && aw_done) || (order == 2 && w_done))
        first_half_done = first_half_done < waited ? first_half_done : waited;
      if (!aw_done && !aw_open && (order != 2 || (w_done && waited >= first_half_done + holdback))) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_awprot  = 3'($urandom());
        aw_open       = 1'b1;
      end
      if (!w_done && !w_open && (order != 1 || (aw_done && waited >= first_half_done + holdback))) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        w_open       = 1'b1;
      end
      s_axi_bready = axi_eager || ((aw_done && w_done) ? 1'($urandom_range(2, 0) != 0) : 1'($urandom_range(1, 0)));
      axi_sample_point();
      if (aw_open && s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (w_open && s_axi_wready === 1'b1)
        w_done = 1'b1;
      if (aw_done && w_done && (aw_open || w_open))
        write_taken_edge = cycle + 1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        b_done              = 1'b1;
        response            = s_axi_bresp;
        write_response_edge = cycle + 1;
      end
      axi_drive_point();
      if (aw_open && aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 8'($urandom());
        aw_open       = 1'b0;
      end
      if (w_open && w_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = $urandom();
        s_axi_wstrb  = 4'($urandom());
        w_open       = 1'b0;
      end
      waited++;
    end
    s_axi_awvalid    = 1'b0;
    s_axi_wvalid     = 1'b0;
    s_axi_bready     = 1'b0;
    completed        = b_done;
    last_drive_point = $realtime;
    if (b_done && !(aw_done && w_done))
      bench.fail($sformatf("AXI write to %02h answered before address and data were taken", address));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit completed);
    bit ar_done;
    bit r_done;
    int waited;
    ar_done   = 1'b0;
    r_done    = 1'b0;
    completed = 1'b0;
    data      = 'x;
    response  = 2'bxx;
    waited    = 0;
    axi_start_point();
    read_present_cycle = cycle;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_arprot  = 3'($urandom());
    while (!r_done && waited < AXI_TIMEOUT && !axi_abort) begin
      s_axi_rready = axi_eager || (ar_done ? 1'($urandom_range(2, 0) != 0) : 1'($urandom_range(1, 0)));
      axi_sample_point();
      if (!ar_done && s_axi_arready === 1'b1) begin
        ar_done         = 1'b1;
        read_taken_edge = cycle + 1;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        r_done             = 1'b1;
        data               = s_axi_rdata;
        response           = s_axi_rresp;
        read_response_edge = cycle + 1;
      end
      axi_drive_point();
      if (ar_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 8'($urandom());
      end
      waited++;
    end
    s_axi_arvalid    = 1'b0;
    s_axi_rready     = 1'b0;
    completed        = r_done;
    last_drive_point = $realtime;
    if (r_done && !ar_done)
      bench.fail($sformatf("AXI read of %02h answered before its address was taken", address));
  endtask

  // ---------------------------------------------------------------- request server
  // Every access goes through one process, so the bus tasks exist once.
  typedef enum {AXI_WRITE, AXI_READ, AXI_WRITE_AND_READ} axi_kind_t;

  typedef struct {
    axi_kind_t   kind;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          holdback;
    logic [7:0]  read_address;
    bit          check_response;
    logic [1:0]  expect_response;
    bit          check_data;
    logic [31:0] expect_data;
    logic [31:0] mask;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_started;
  int           axi_finished;
  logic [1:0]   write_response;
  bit           write_completed;
  logic [1:0]   read_response;
  logic [31:0]  read_data;
  bit           read_completed;

  initial begin : axi_server
    axi_request_t request;
    forever begin
      wait (axi_requests.size() > 0);
      request = axi_requests.pop_front();
      case (request.kind)
        AXI_WRITE:
          axi_write(request.address, request.data, request.strobe, write_response, write_completed, request.order,
                    request.holdback);
        AXI_READ:
          axi_read(request.address, read_data, read_response, read_completed);
        default:
          fork
            axi_write(request.address, request.data, request.strobe, write_response, write_completed, request.order,
                      request.holdback);
            axi_read(request.read_address, read_data, read_response, read_completed);
          join
      endcase
      if (request.check_response)
        check_access(request);
      axi_finished++;
    end
  end

  task automatic check_access(input axi_request_t request);
    if (request.kind == AXI_WRITE) begin
      if (!write_completed)
        bench.fail($sformatf("AXI write to %02h got no response", request.address));
      else if (write_response !== request.expect_response)
        bench.fail($sformatf("AXI write to %02h answered %b, expected %b", request.address, write_response,
                             request.expect_response));
    end else begin
      if (!read_completed)
        bench.fail($sformatf("AXI read of %02h got no response", request.address));
      else if (read_response !== request.expect_response)
        bench.fail($sformatf("AXI read of %02h answered %b, expected %b", request.address, read_response,
                             request.expect_response));
      else if (request.check_data && (read_data & request.mask) !== (request.expect_data & request.mask))
        bench.fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", request.address, read_data,
                             request.expect_data, request.mask));
    end
  endtask

  task automatic axi_access(input axi_kind_t kind, input logic [7:0] address, input logic [31:0] data = '0,
                            input logic [3:0] strobe = 4'hF, input int order = 0, input logic [7:0] read_address = '0,
                            input bit check_response = 1'b0, input logic [1:0] expect_response = RESP_OKAY,
                            input bit check_data = 1'b0, input logic [31:0] expect_data = '0,
                            input logic [31:0] mask = '1, input int holdback = 0);
    axi_request_t request;
    int           ticket;
    request.kind            = kind;
    request.address         = address;
    request.data            = data;
    request.strobe          = strobe;
    request.order           = order;
    request.holdback        = holdback;
    request.read_address    = read_address;
    request.check_response  = check_response;
    request.expect_response = expect_response;
    request.check_data      = check_data;
    request.expect_data     = expect_data;
    request.mask            = mask;
    axi_started++;
    ticket = axi_started;
    axi_requests.push_back(request);
    wait (axi_finished >= ticket);
  endtask

  // ---------------------------------------------------------------- checked accesses
  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [1:0] expect_response = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    axi_access(AXI_WRITE, address, data, strobe, $urandom_range(2, 0), '0, 1'b1, expect_response);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input logic [1:0] expect_response = RESP_OKAY);
    axi_access(AXI_READ, address, '0, 4'hF, 0, '0, 1'b1, expect_response);
    data = read_data;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1, input logic [1:0] expect_response = RESP_OKAY);
    axi_access(AXI_READ, address, '0, 4'hF, 0, '0, 1'b1, expect_response, 1'b1, expected, mask);
  endtask

  // ---------------------------------------------------------------- protocol monitor
  // Counts handshakes from the pins alone. A response must follow a request,
  // stay unchanged until taken, and readies stay low while a reset is seen.
  logic        monitor_bvalid;
  logic [1:0]  monitor_bresp;
  logic        monitor_rvalid;
  logic [31:0] monitor_rdata;
  logic [1:0]  monitor_rresp;
  int          monitor_aw;
  int          monitor_w;
  int          monitor_ar;
  int          monitor_b;
  int          monitor_r;
  bit          monitor_axi_reset_seen;

  always @(negedge clk) begin
    if (axi_clk === 1'b0) begin
      if (axi_monitor_on && axi_rst_n === 1'b1 && !monitor_axi_reset_seen) begin
        if (monitor_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== monitor_bresp))
          bench.fail("AXI write response dropped or changed before bready");
        if (monitor_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== monitor_rdata || s_axi_rresp !== monitor_rresp))
          bench.fail("AXI read data dropped or changed before rready");
        if (s_axi_bvalid === 1'b1 && monitor_b >= monitor_aw && monitor_b >= monitor_w)
          bench.fail("AXI write response without a write");
        if (s_axi_rvalid === 1'b1 && monitor_r >= monitor_ar)
          bench.fail("AXI read response without a read");
        if (s_axi_arready === 1'b1 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0))
          bench.fail($sformatf("AXI awready %b wready %b while a read is offered", s_axi_awready, s_axi_wready));
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000 && core_reset_seen_by_axi(cycle))
          bench.fail($sformatf("AXI ready high (aw %b w %b ar %b) during the core reset", s_axi_awready,
                               s_axi_wready, s_axi_arready));
        monitor_aw += int'(s_axi_awvalid && s_axi_awready === 1'b1);
        monitor_w  += int'(s_axi_wvalid && s_axi_wready === 1'b1);
        monitor_ar += int'(s_axi_arvalid && s_axi_arready === 1'b1);
        monitor_b  += int'(s_axi_bvalid === 1'b1 && s_axi_bready);
        monitor_r  += int'(s_axi_rvalid === 1'b1 && s_axi_rready);
        monitor_bvalid = s_axi_bvalid === 1'b1 && !s_axi_bready;
        monitor_bresp  = s_axi_bresp;
        monitor_rvalid = s_axi_rvalid === 1'b1 && !s_axi_rready;
        monitor_rdata  = s_axi_rdata;
        monitor_rresp  = s_axi_rresp;
      end else begin
        if (axi_monitor_on && monitor_axi_reset_seen && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
          bench.fail("AXI ready high during the AXI reset");
        monitor_bvalid = 1'b0;
        monitor_rvalid = 1'b0;
        monitor_aw     = 0;
        monitor_w      = 0;
        monitor_ar     = 0;
        monitor_b      = 0;
        monitor_r      = 0;
      end
      // axi_rst_n at this sample point is taken at the next axi_clk edge
      monitor_axi_reset_seen = axi_rst_n !== 1'b1;
    end
  end

  // The AXI side samples the registered core reset at each axi_clk edge; the
  // axi_clk cycle seen at a sample point in clk cycle k began at edge k-1.
  function automatic bit core_reset_seen_by_axi(int k);
    return bench.top_in_reset(k - 2);
  endfunction

  // ==========================================================================
  // Register-block helpers
  // ==========================================================================
  function automatic logic [31:0] debug_command(int cluster, tag_t tag);
    return {17'd0, tag, 5'd0, 3'(cluster)};
  endfunction

  // A debug read of one copy through DEBUG_CTRL, polled until done.
  task automatic debug_read(input int cluster, input tag_t tag, output word_t data, output bit parity_error);
    // the slot taken from a disabled cluster shows nowhere at the ports
    if (bench.enable_expect[cluster])
      bench.debug_owed[cluster]++;
    write_register(REG_DEBUG_CTRL, debug_command(cluster, tag));
    debug_wait(cluster, tag, data, parity_error);
  endtask

  // Polls DEBUG_CTRL until the read started for this cluster and tag is done.
  task automatic debug_wait(input int cluster, input tag_t tag, output word_t data, output bit parity_error);
    logic [31:0] control;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    polls = 0;
    do begin
      read_register(REG_DEBUG_CTRL, control);
      polls++;
    end while (control[31] && polls < 20);
    if (control[31] || !control[30])
      bench.fail($sformatf("debug read of cluster %0d tag %0d not done: DEBUG_CTRL %08h", cluster, tag, control));
    if (control[14:8] !== tag || control[2:0] !== 3'(cluster))
      bench.fail($sformatf("DEBUG_CTRL %08h does not echo cluster %0d tag %0d", control, cluster, tag));
    read_register(REG_DEBUG_DATA_LO, low);
    read_register(REG_DEBUG_DATA_HI, high);
    data         = {high, low};
    parity_error = control[29];
    if (bench.debug_owed[cluster] != 0)
      bench.fail($sformatf("debug read of cluster %0d: %0d issue bubbles missing", cluster, bench.debug_owed[cluster]));
    bench.debug_owed[cluster] = 0;
  endtask

  task automatic expect_debug(input int cluster, input tag_t tag, input word_t expected,
                              input bit expect_parity_error = 1'b0);
    word_t data;
    bit    parity_error;
    debug_read(cluster, tag, data, parity_error);
    if (data !== expected || parity_error !== expect_parity_error)
      bench.fail($sformatf("debug read of cluster %0d tag %0d: %016h parity error %b, expected %016h %b",
                           cluster, tag, data, parity_error, expected, expect_parity_error));
  endtask

  // ==========================================================================
  // Test sequencing helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit = 2000);
    int waited;
    waited = 0;
    while (!bench.program_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench.program_idle())
      bench.fail("program did not drain");
    wait_cycles(3);
  endtask

  // Waits in traffic for one tag to reach every copy, or one operation to
  // leave the spine register.
  task automatic wait_written(tag_t tag);
    int waited;
    waited = 0;
    while (!bench.tag_everywhere[tag] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!bench.tag_everywhere[tag])
      bench.fail($sformatf("bench: tag %0d not written in every copy", tag));
  endtask

  task automatic wait_done(int id);
    int waited;
    waited = 0;
    while (!bench.ops[id].done && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!bench.ops[id].done)
      bench.fail($sformatf("bench: %s not done", bench.describe(id)));
  endtask

  task automatic wait_free_tags(int count);
    int waited;
    waited = 0;
    while (bench.free_tags.size() < count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (bench.free_tags.size() < count)
      bench.fail($sformatf("bench: only %0d free tags", bench.free_tags.size()));
  endtask

  task automatic power_on_reset();
    axi_rst_n             = 1'b0;
    bench.core_reset_left = 8;
    wait_cycles(6);
    axi_drive_point();
    axi_rst_n = 1'b1;
    while (bench.core_reset_left != 0)
      @(posedge clk);
    wait_cycles(CLUSTER_RESET_DEPTH + 2);
    axi_monitor_on = 1'b1;
  endtask

  task automatic random_traffic(int count, int dest_percent, int spread);
    for (int n = 0; n < count; n++) begin
      void'(bench.random_op($urandom_range(spread - 1, 0), cycle, 0, dest_percent, 1'b1));
      if ($urandom_range(3, 0) == 0)
        @(posedge clk);
    end
  endtask

  // Reads both end-of-run registers that every run must leave consistent.
  task automatic final_checks(logic [CLUSTERS-1:0] parity_expect = '0);
    drain();
    expect_register(REG_PARITY_STATUS, 32'(parity_expect));
    for (int c = 0; c < CLUSTERS; c++)
      expect_register(REG_HOLD_COUNT + 8'(4 * c), 32'(bench.holds_seen[c]));
  endtask

  // ==========================================================================
  // Cluster alone, for its entry clock gate
  // ==========================================================================
  // The entry gate must be closed while no write is announced. No exu port can
  // make a bus write that was not announced the cycle before, so the gate is
  // checked on a second exu_cluster beside the design, driven at its own
  // ports. Such a write reaches its entry only while the gate is open. The
  // cluster's reset follows rst_n, so it is reset and idle in every run.
  localparam int ALONE_BUSES        = LOAD_PORTS + PEERS;
  localparam int ALONE_WINDOW       = 14;
  localparam int ALONE_READ_TIMEOUT = 12;

  logic                            alone_rst_n;
  logic [PEERS-1:0]                alone_spine_valid;
  logic [PEERS*TAG_BITS-1:0]       alone_spine_tag;
  logic [PEERS*DATA_BITS-1:0]      alone_spine_data;
  logic [PEERS-1:0]                alone_spine_parity;
  logic [PEERS-1:0]                alone_peer_result_valid;
  logic [PEERS*TAG_BITS-1:0]       alone_peer_result_tag;
  logic [LOAD_PORTS-1:0]           alone_load_valid;
  logic [LOAD_PORTS*TAG_BITS-1:0]  alone_load_tag;
  logic [LOAD_PORTS*DATA_BITS-1:0] alone_load_data;
  logic [LOAD_PORTS-1:0]           alone_load_parity;
  logic [LOAD_PORTS-1:0]           alone_load_next_valid;
  logic [LOAD_PORTS*TAG_BITS-1:0]  alone_load_next_tag;
  logic                            alone_debug_valid;
  logic [TAG_BITS-1:0]             alone_debug_tag;
  wire                             alone_debug_done;
  wire  [DATA_BITS-1:0]            alone_debug_data;
  wire                             alone_debug_parity_error;
  logic                            alone_issue_valid;
  logic [INDEX_BITS-1:0]           alone_issue_index;
  wire                             alone_issue_ready;
  wire                             alone_issue_hold;
  logic                            alone_dispatch_valid;
  logic [INDEX_BITS-1:0]           alone_dispatch_index;
  logic [PAYLOAD_BITS-1:0]         alone_dispatch_payload;
  wire                             alone_pending_r_valid;
  wire  [TAG_BITS-1:0]             alone_pending_r_tag;
  wire                             alone_pending_p_valid;
  wire  [TAG_BITS-1:0]             alone_pending_p_tag;

  exu_cluster u_alone (
    .clk                  (clk),
    .rst_n                (rst_n & alone_rst_n),
    .scan_en              (1'b0),
    .scan_in              (4'b0),
    .scan_out             (),
    .cluster_enable       (1'b1),
    .issue_valid          (alone_issue_valid),
    .issue_index          (alone_issue_index),
    .issue_ready          (alone_issue_ready),
    .issue_hold           (alone_issue_hold),
    .dispatch_valid       (alone_dispatch_valid),
    .dispatch_index       (alone_dispatch_index),
    .dispatch_payload     (alone_dispatch_payload),
    .wakeup_valid         (),
    .wakeup_tag           (),
    .result_valid         (),
    .result_tag           (),
    .result_data          (),
    .result_parity        (),
    .pending_r_valid      (alone_pending_r_valid),
    .pending_r_tag        (alone_pending_r_tag),
    .pending_p_valid      (alone_pending_p_valid),
    .pending_p_tag        (alone_pending_p_tag),
    .spine_valid          (alone_spine_valid),
    .spine_tag            (alone_spine_tag),
    .spine_data           (alone_spine_data),
    .spine_parity         (alone_spine_parity),
    .peer_result_valid    (alone_peer_result_valid),
    .peer_result_tag      (alone_peer_result_tag),
    .peer_pending_r_valid ('0),
    .peer_pending_r_tag   ('0),
    .peer_pending_p_valid ('0),
    .peer_pending_p_tag   ('0),
    .load_valid           (alone_load_valid),
    .load_tag             (alone_load_tag),
    .load_data            (alone_load_data),
    .load_parity          (alone_load_parity),
    .load_next_valid      (alone_load_next_valid),
    .load_next_tag        (alone_load_next_tag),
    .debug_valid          (alone_debug_valid),
    .debug_tag            (alone_debug_tag),
    .debug_done           (alone_debug_done),
    .debug_data           (alone_debug_data),
    .debug_parity_error   (alone_debug_parity_error),
    .parity_inject        (1'b0),
    .parity_error_valid   (),
    .parity_error_tag     ()
  );

  task automatic alone_quiet();
    alone_spine_valid       = '0;
    alone_spine_tag         = '0;
    alone_spine_data        = '0;
    alone_spine_parity      = '0;
    alone_peer_result_valid = '0;
    alone_peer_result_tag   = '0;
    alone_load_valid        = '0;
    alone_load_tag          = '0;
    alone_load_data         = '0;
    alone_load_parity       = '0;
    alone_load_next_valid   = '0;
    alone_load_next_tag     = '0;
    alone_issue_valid       = 1'b0;
    alone_dispatch_valid    = 1'b0;
  endtask

  // Inputs change at the clk falling edge, and the buses are quiet in the next
  // cycle unless set again.
  task automatic alone_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      alone_quiet();
    end
  endtask

  // Buses 0 and 1 are the load ports, 2 to 6 the spine slots.
  function automatic string alone_bus_name(int bus);
    return bus < LOAD_PORTS ? $sformatf("load port %0d", bus) : $sformatf("spine slot %0d", bus - LOAD_PORTS);
  endfunction

  task automatic alone_write(int bus, tag_t tag, word_t data);
    if (bus < LOAD_PORTS) begin
      alone_load_valid[bus]                       = 1'b1;
      alone_load_tag[bus*TAG_BITS +: TAG_BITS]    = tag;
      alone_load_data[bus*DATA_BITS +: DATA_BITS] = data;
      alone_load_parity[bus]                      = ^data;
    end else begin
      alone_spine_valid[bus - LOAD_PORTS]                         = 1'b1;
      alone_spine_tag[(bus - LOAD_PORTS)*TAG_BITS +: TAG_BITS]    = tag;
      alone_spine_data[(bus - LOAD_PORTS)*DATA_BITS +: DATA_BITS] = data;
      alone_spine_parity[bus - LOAD_PORTS]                        = ^data;
    end
  endtask

  task automatic alone_announce(int bus, tag_t tag);
    if (bus < LOAD_PORTS) begin
      alone_load_next_valid[bus]                    = 1'b1;
      alone_load_next_tag[bus*TAG_BITS +: TAG_BITS] = tag;
    end else begin
      alone_peer_result_valid[bus - LOAD_PORTS]                      = 1'b1;
      alone_peer_result_tag[(bus - LOAD_PORTS)*TAG_BITS +: TAG_BITS] = tag;
    end
  endtask

  // Every bus in turn: an unannounced write in a quiet cycle, an announced
  // write, and an unannounced one in the cycle after it, when the gate must
  // have closed again. Then one unannounced write in every cycle of a quiet
  // window. Each tag is written once, and a debug read of every tag must find
  // the announced data and zero elsewhere.
  task automatic run_entry_gate();
    word_t expected [ENTRIES];
    string written [ENTRIES];
    tag_t  tag;
    int    reads;
    word_t data;
    bit    parity_error;
    bit    done;
    tag   = '0;
    reads = 0;
    foreach (expected[t]) begin
      expected[t] = '0;
      written[t]  = "never written";
    end
    alone_rst_n = 1'b0;
    alone_cycles(4);
    alone_rst_n = 1'b1;
    alone_cycles(CLUSTER_RESET_DEPTH + 5);

    for (int bus = 0; bus < ALONE_BUSES; bus++) begin
      alone_cycles(3);
      tag++;
      alone_write(bus, tag, bench.random_word() | 64'h1);
      written[tag] = $sformatf("unannounced write on %s while idle, cycle %0d", alone_bus_name(bus), cycle);
      alone_cycles(4);
      tag++;
      alone_announce(bus, tag);
      alone_cycles(1);
      expected[tag] = bench.random_word() | 64'h1;
      alone_write(bus, tag, expected[tag]);
      written[tag] = $sformatf("announced write on %s, cycle %0d", alone_bus_name(bus), cycle);
      alone_cycles(1);
      tag++;
      alone_write(bus, tag, bench.random_word() | 64'h1);
      written[tag] = $sformatf("unannounced write on %s after an announced one, cycle %0d", alone_bus_name(bus), cycle);
      alone_cycles(1);
    end
    alone_cycles(3);
    for (int n = 0; n < ALONE_WINDOW; n++) begin
      tag++;
      alone_write(n % ALONE_BUSES, tag, bench.random_word() | 64'h1);
      written[tag] = $sformatf("unannounced write on %s in a quiet window, cycle %0d", alone_bus_name(n % ALONE_BUSES),
                               cycle);
      alone_cycles(1);
    end
    alone_cycles(3);

    for (int t = 1; t < ENTRIES; t++) begin
      alone_debug_valid = 1'b1;
      alone_debug_tag   = tag_t'(t);
      alone_cycles(1);
      alone_debug_valid = 1'b0;
      done = 1'b0;
      for (int waited = 0; waited < ALONE_READ_TIMEOUT && !done; waited++) begin
        if (alone_debug_done === 1'b1) begin
          done         = 1'b1;
          data         = alone_debug_data;
          parity_error = alone_debug_parity_error;
        end
        alone_cycles(1);
      end
      if (!done)
        bench.fail($sformatf("cluster alone: debug read of tag %0d not done within %0d cycles", t, ALONE_READ_TIMEOUT));
      else if (data !== expected[t] || parity_error !== 1'b0)
        bench.fail($sformatf("cluster alone, entry gate: tag %0d (%s) reads %016h parity error %b, expected %016h",
                             t, written[t], data, parity_error, expected[t]));
      reads += int'(done);
    end
    $display("entry gate: %0d writes on %0d buses, %0d of them announced, %0d tags read", tag, ALONE_BUSES,
             ALONE_BUSES, reads);
  endtask

  // The cluster exports only live destinations: pending_p_valid (and
  // pending_r_valid) is high exactly while P (or R) holds an operation whose
  // dest is in 1 .. ENTRIES-1. Peers never match tag 0 or a tag at or above
  // ENTRIES, so only the cluster's own ports show an export of one.
  bit   alone_p_op;
  tag_t alone_p_dest;
  bit   alone_r_op;
  tag_t alone_r_dest;
  int   alone_pending_checks;

  function automatic bit alone_live(tag_t tag);
    return tag != '0 && int'(tag) < ENTRIES;
  endfunction

  // One cycle with the inputs already set, then both exports against the
  // P and R operations the inputs leave.
  task automatic alone_pending_cycle(tag_t issued_dest, output bit accepted);
    bit held;
    accepted = alone_issue_valid && alone_issue_ready === 1'b1;
    held     = alone_issue_hold === 1'b1;
    alone_cycles(1);
    if (!held) begin
      alone_r_op   = alone_p_op;
      alone_r_dest = alone_p_dest;
      alone_p_op   = accepted;
      alone_p_dest = issued_dest;
    end
    if (alone_pending_p_valid !== (alone_p_op && alone_live(alone_p_dest)) ||
        (alone_pending_p_valid === 1'b1 && alone_pending_p_tag !== alone_p_dest))
      bench.fail($sformatf("cluster alone: pending_p_valid %b tag %0d, P %s dest %0d",
                           alone_pending_p_valid, alone_pending_p_tag,
                           alone_p_op ? "holds" : "is empty, last", alone_p_dest));
    if (alone_pending_r_valid !== (alone_r_op && alone_live(alone_r_dest)) ||
        (alone_pending_r_valid === 1'b1 && alone_pending_r_tag !== alone_r_dest))
      bench.fail($sformatf("cluster alone: pending_r_valid %b tag %0d, R %s dest %0d",
                           alone_pending_r_valid, alone_pending_r_tag,
                           alone_r_op ? "holds" : "is empty, last", alone_r_dest));
    alone_pending_checks++;
  endtask

  // Every payload entry dispatched with dest 0, a live dest or one at or
  // above ENTRIES, boundaries included, then issued back to back in order and
  // again in a random order with gaps. Sources are tag 0, so nothing holds.
  task automatic run_pending_export();
    tag_t     dest [PAYLOAD_ENTRIES];
    int       order [$];
    int       shuffled [$];
    payload_t payload;
    bit       accepted;
    int       issued;
    int       live;
    alone_p_op           = 1'b0;
    alone_p_dest         = '0;
    alone_r_op           = 1'b0;
    alone_r_dest         = '0;
    alone_pending_checks = 0;
    issued               = 0;
    live                 = 0;
    foreach (dest[k]) begin
      case (k)
        0:       dest[k] = '0;
        1:       dest[k] = tag_t'(1);
        2:       dest[k] = tag_t'(ENTRIES - 1);
        3:       dest[k] = tag_t'(ENTRIES);
        4:       dest[k] = tag_t'(TAG_SPACE - 1);
        default: case (k % 3)
                   0:       dest[k] = '0;
                   1:       dest[k] = tag_t'($urandom_range(ENTRIES - 1, 1));
                   default: dest[k] = tag_t'($urandom_range(TAG_SPACE - 1, ENTRIES));
                 endcase
      endcase
      payload           = '0;
      payload.opcode    = bench.random_alu_opcode();
      payload.use_imm   = 1'b1;
      payload.immediate = bench.random_immediate();
      payload.dest      = dest[k];
      alone_dispatch_valid   = 1'b1;
      alone_dispatch_index   = INDEX_BITS'(k);
      alone_dispatch_payload = payload;
      alone_pending_cycle('0, accepted);
    end

    for (int k = 0; k < PAYLOAD_ENTRIES; k++)
      shuffled.push_back(k);
    shuffled.shuffle();
    for (int k = 0; k < PAYLOAD_ENTRIES; k++)
      order.push_back(k);
    order = {order, shuffled};
    foreach (order[n]) begin
      if (n >= PAYLOAD_ENTRIES && $urandom_range(2, 0) == 0)
        alone_pending_cycle('0, accepted);
      do begin
        alone_issue_valid = 1'b1;
        alone_issue_index = INDEX_BITS'(order[n]);
        alone_pending_cycle(dest[order[n]], accepted);
      end while (!accepted);
      issued++;
      live += int'(alone_live(dest[order[n]]));
    end
    repeat (3)
      alone_pending_cycle('0, accepted);
    $display("pending export: %0d operations issued, %0d with a live dest, %0d cycles checked", issued, live,
             alone_pending_checks);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Directed programs are dispatched in full before the scheduler starts.
  task automatic dispatch_all();
    int waited;
    waited = 0;
    while (bench.dispatch_queue.size() > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
  endtask

  // ---------------------------------------------------------------- workload
  task automatic run_workload();
    real start_ns;
    real end_ns;
    int  cycles;
    bench.in_order     = 1'b1;
    bench.junk_valid   = 1'b0;
    bench.window_start = cycle + 64;
    bench.window_end   = bench.window_start + 1200;
    bench.workload_on  = 1'b1;
    cycles             = bench.window_end - bench.window_start;
    while (cycle < bench.window_start)
      @(posedge clk);
    start_ns = $realtime;
    while (cycle < bench.window_end)
      @(posedge clk);
    end_ns      = $realtime;
    bench.workload_on = 1'b0;
    $display("FIGURE ops_per_cycle %0.3f", real'(bench.window_ops) / real'(cycles));
    $display("FIGURE load_writes_per_cycle %0.3f", real'(bench.window_loads) / real'(cycles));
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    final_checks();
  endtask

  // ---------------------------------------------------------------- idle
  task automatic run_idle();
    real start_ns;
    real end_ns;
    random_traffic(60, 75, CLUSTERS);
    drain();
    bench.quiet_inputs = 1'b1;
    wait_cycles(16);
    start_ns = $realtime;
    wait_cycles(800);
    end_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", end_ns);
    bench.quiet_inputs = 1'b0;
    final_checks();
  endtask

  // ---------------------------------------------------------------- chains
  task automatic run_chains();
    int   first [$];
    int   last [$];
    int   head;
    int   tail;
    real  local_rate;
    real  remote_rate;
    tag_t start;
    bench.in_order = 1'b1;

    // one local chain per cluster, all at once
    for (int c = 0; c < CLUSTERS; c++) begin
      start = bench.seed_value(c, cycle);
      bench.build_chain('{c}, 5, start, head, tail);
      first.push_back(head);
      last.push_back(tail);
    end
    bench.scheduler_on = 1'b0;
    dispatch_all();
    bench.scheduler_on = 1'b1;
    drain();
    local_rate = 0.0;
    foreach (first[n])
      if (bench.result_spacing(first[n], last[n]) > local_rate)
        local_rate = bench.result_spacing(first[n], last[n]);

    // a long local chain
    start = bench.seed_value(2, cycle);
    drain();
    bench.scheduler_on = 1'b0;
    bench.build_chain('{2}, 24, start, head, tail);
    dispatch_all();
    bench.scheduler_on = 1'b1;
    drain();
    if (bench.result_spacing(head, tail) > local_rate)
      local_rate = bench.result_spacing(head, tail);

    // remote chains: all six clusters, three clusters, and local pairs between hops
    remote_rate = 0.0;
    start = bench.seed_value(0, cycle);
    drain();
    bench.scheduler_on = 1'b0;
    bench.build_chain('{0, 1, 2, 3, 4, 5}, 24, start, head, tail);
    dispatch_all();
    bench.scheduler_on = 1'b1;
    drain();
    remote_rate = bench.result_spacing(head, tail);

    start = bench.seed_value(1, cycle);
    drain();
    bench.scheduler_on = 1'b0;
    bench.build_chain('{1, 5, 3}, 18, start, head, tail);
    dispatch_all();
    bench.scheduler_on = 1'b1;
    drain();
    if (bench.result_spacing(head, tail) > remote_rate)
      remote_rate = bench.result_spacing(head, tail);

    start = bench.seed_value(4, cycle);
    drain();
    bench.scheduler_on = 1'b0;
    bench.build_chain('{4, 4, 0, 0, 2, 2}, 18, start, head, tail);
    dispatch_all();
    bench.scheduler_on = 1'b1;
    drain();

    // chains that cross while other clusters keep issuing
    bench.traffic_on = 1'b1;
    for (int n = 0; n < 6; n++) begin
      bench.traffic_on = 1'b0;
      wait_free_tags(12);
      bench.traffic_on = 1'b1;
      start = bench.seed_value(n % CLUSTERS, cycle);
      bench.build_chain('{n % CLUSTERS, (n + 2) % CLUSTERS, (n + 4) % CLUSTERS}, 9, start, head, tail);
      wait_cycles(40);
    end
    bench.traffic_on = 1'b0;
    drain();

    $display("FIGURE local_chain_cycles_per_op %0.3f", local_rate);
    $display("FIGURE remote_chain_cycles_per_op %0.3f", remote_rate);
    $display("FIGURE issue_to_result_cycles %0d", bench.max_latency);
    final_checks();
  endtask

  // ---------------------------------------------------------------- contract_break
  task automatic run_contract_break();
    int   head;
    int   tail;
    int   double_holds;
    tag_t start;
    tag_t alias_base;
    tag_t kept;
    word_t kept_value;
    bench.count_contract = 1'b1;
    bench.check_latency  = 1'b0;
    bench.break_rules    = 1'b1;
    bench.in_order       = 1'b1;

    // hold limit waits that start from the count left by the reset, before
    // any result or load write
    hold_cross_from_reset();

    // waits that only the interlock's flags or its hold limit end, on tags
    // that are all free at the start of the run
    hold_limit_cases();

    // a new producer that matches only after the reader's first P cycle
    hold_late_producer_cases();

    // a younger producer of the reader's tag behind the flagged one in a peer
    hold_younger_producer_cases();

    // a reader waiting in P behind a held operation, flagged from its first P
    // cycle on a producer in the peer's R or P stage
    hold_waiting_reader_cases();

    // chains issued as early as the producers allow, same edge included
    for (int n = 0; n < 4; n++) begin
      start = bench.seed_value(n, cycle);
      drain();
      bench.scheduler_on = 1'b0;
      bench.build_chain('{n, (n + 1) % CLUSTERS, (n + 2) % CLUSTERS, (n + 3) % CLUSTERS, (n + 4) % CLUSTERS,
                          (n + 5) % CLUSTERS}, 18, start, head, tail);
      dispatch_all();
      bench.scheduler_on = 1'b1;
      drain();
    end

    // random traffic under the same rules
    bench.traffic_on = 1'b1;
    wait_cycles(300);
    bench.traffic_on = 1'b0;
    drain();

    // tags at or above ENTRIES: never written, never matched, read as zero
    kept       = bench.seed_value(3, cycle);
    bench.tag_reads_left[kept] = PINNED;
    drain();
    kept_value = bench.program_value[kept];
    alias_base = tag_t'(kept + 64);
    for (int n = 0; n < 12; n++) begin
      int   c;
      tag_t high;
      c    = n % CLUSTERS;
      high = tag_t'($urandom_range(TAG_SPACE - 1, ENTRIES));
      if (n % 3 == 0)
        high = alias_base;
      void'(bench.make_op(c, bench.random_alu_opcode(), 1'b0, bench.random_immediate(), kept, kept, high));
      void'(bench.make_op(c, OP_OR, 1'b0, bench.random_immediate(), high, kept, '0));
      void'(bench.make_op((c + 1) % CLUSTERS, OP_ADD, 1'b0, bench.random_immediate(), kept, high, '0));
      void'(bench.make_op((c + 2) % CLUSTERS, OP_LUI, 1'b0, bench.random_immediate(), kept, kept, high));
      void'(bench.add_load(n % LOAD_PORTS, high, bench.random_word(), 3'd0, 2'd3, 1'b0, cycle + 6));
      void'(bench.make_op((c + 3) % CLUSTERS, OP_XOR, 1'b0, bench.random_immediate(), high, high, '0));
      wait_cycles(4);
    end
    drain();
    for (int c = 0; c < CLUSTERS; c++)
      void'(bench.make_op(c, OP_ADD, 1'b1, '0, kept, '0, '0));
    drain();
    expect_debug(5, kept, kept_value);
    expect_debug(0, alias_base, '0);
    expect_debug(1, tag_t'(ENTRIES), '0);

    // misaligned bench.loads keep the defined shift and extension
    for (int n = 0; n < 16; n++) begin
      int   load;
      tag_t tag;
      load = bench.plan_load(n % LOAD_PORTS, cycle + 4, 1'b1, cycle);
      if (load >= 0) begin
        tag = bench.loads[load].tag;
        bench.tag_reads_left[tag] = 1;
        if ((int'(bench.loads[load].offset) % (1 << bench.loads[load].size)) != 0)
          bench.contract_violation($sformatf("misaligned load %0d offset %0d size %0d", load, bench.loads[load].offset,
                                             bench.loads[load].size));
        void'(bench.make_op(n % CLUSTERS, OP_ADD, 1'b1, '0, tag, '0, '0));
      end
      wait_cycles(2);
    end
    drain();

    run_early_reuse();
    run_early_reader();
    run_same_edge_entries();
    run_kept_entries();

    double_holds = 0;
    for (int id = 0; id < bench.op_count; id++)
      if (bench.ops[id].holds >= 2)
        double_holds++;
    $display("contract_break: %0d rules broken, %0d operations held twice or more, %0d holds or wakeups not predicted",
             bench.contract_breaks, double_holds, bench.prediction_misses);
    if (bench.contract_breaks == 0)
      bench.fail("the contract_break run broke no rule");
    if (bench.prediction_misses == 0)
      bench.fail("the contract_break run missed no hold or wakeup prediction");
    if (double_holds == 0)
      bench.fail("the contract_break run held no operation twice");
    run_entry_gate();
    run_pending_export();
    final_checks();
  endtask

  // A tag given a new producer one edge early (C9). The old producer in
  // cluster 0 is accepted at edge n and writes the other copies from its
  // spine bus in cycle n+4, while the new one in cluster 3, accepted at n+1,
  // writes its own copy from its W bus. Copy 3 keeps the OR of both words and
  // both parity bits, and every other copy the new value.
  task automatic run_early_reuse();
    tag_t  reused;
    int    old_id;
    int    new_id;
    int    base;
    int    reuse_mark;
    int    bus_mark;
    word_t old_value;
    word_t new_value;
    word_t merged;
    bit    merged_error;
    drain();
    reuse_mark = bench.reuse_breaks;
    bus_mark   = bench.bus_breaks;
    reused     = bench.take_tag(cycle);
    old_id     = bench.make_op(0, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, reused);
    old_value  = bench.program_value[reused];
    bench.take_given_tag(reused, cycle);
    new_id     = bench.make_op(3, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, reused);
    new_value  = bench.program_value[reused];
    base       = cycle + 8;
    bench.ops[old_id].not_before = base;
    bench.ops[new_id].not_before = base + 1;
    drain();
    if (bench.ops[old_id].accept_edge != base || bench.ops[new_id].accept_edge != base + 1)
      bench.fail($sformatf("bench: early reuse of tag %0d accepted at edges %0d and %0d, planned for %0d and %0d", reused,
                           bench.ops[old_id].accept_edge, bench.ops[new_id].accept_edge, base, base + 1));
    if (bench.reuse_breaks - reuse_mark != 1 || bench.bus_breaks - bus_mark != 1)
      bench.fail($sformatf("early reuse of tag %0d: %0d reuse and %0d bus assertions fired, expected one each", reused,
                           bench.reuse_breaks - reuse_mark, bench.bus_breaks - bus_mark));
    merged       = old_value | new_value;
    merged_error = (even_parity(old_value) | even_parity(new_value)) != even_parity(merged);
    bench.copy_value[3][reused]      = merged;
    bench.copy_bad_parity[3][reused] = merged_error;
    expect_debug(3, reused, merged, merged_error);
    expect_debug(0, reused, new_value);
    expect_debug(5, reused, new_value);
    $display("early reuse of tag %0d: copy 3 holds %016h | %016h, parity error %0d", reused, old_value, new_value,
             merged_error);
    bench.tag_reads_left[reused] = 0;
    bench.tag_released[reused]   = 1'b1;
  endtask

  // A reader of a tag's old value in cluster 2, accepted at the edge b at
  // which the new producer is accepted in cluster 4 (C10 allows it until
  // edge b-1). It reaches R in cycle b+1, where the interlock matches the new
  // producer's dest in P and then in R, so it is held twice and selects the
  // new producer's spine bus: it computes with the new value.
  task automatic run_early_reader();
    tag_t     kept;
    tag_t     reused;
    int       reader;
    int       producer;
    int       base;
    int       reuse_mark;
    payload_t p;
    kept = bench.seed_value(1, cycle);
    bench.tag_reads_left[kept] = PINNED;
    drain();
    reused = bench.take_tag(cycle);
    void'(bench.make_op(1, OP_ADD, 1'b1, bench.random_immediate(), kept, '0, reused));
    drain();
    reuse_mark = bench.reuse_breaks;
    reader   = bench.make_op(2, OP_ADD, 1'b1, bench.random_immediate(), reused, '0, '0);
    bench.take_given_tag(reused, cycle);
    producer = bench.make_op(4, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, reused);
    p        = bench.ops[reader].payload;
    bench.ops[reader].result = execute(p, bench.program_value[reused], '0);
    base     = cycle + 8;
    bench.ops[reader].not_before   = base;
    bench.ops[producer].not_before = base;
    drain();
    if (bench.ops[reader].accept_edge != base || bench.ops[producer].accept_edge != base)
      bench.fail($sformatf("bench: early reader of tag %0d accepted at edge %0d, new producer at %0d, planned for %0d",
                           reused, bench.ops[reader].accept_edge, bench.ops[producer].accept_edge, base));
    if (bench.ops[reader].holds != 2)
      bench.fail($sformatf("%s held %0d times, expected twice", bench.describe(reader), bench.ops[reader].holds));
    if (bench.reuse_breaks - reuse_mark != 1)
      bench.fail($sformatf("early reader of tag %0d: %0d reuse assertions fired, expected one", reused,
                           bench.reuse_breaks - reuse_mark));
    bench.tag_reads_left[kept]   = 0;
    bench.tag_released[kept]     = 1'b1;
    bench.tag_reads_left[reused] = 0;
    bench.tag_released[reused]   = 1'b1;
  endtask

  // A producer in every payload entry of every cluster, accepted at the same
  // edge as a reader of its dest in another cluster. Two operations of the
  // producer's cluster are written to other entries at the two edges before
  // the issue, so the dest that the reader's interlock compares in P must be
  // the one kept from the entry's own dispatch. The producer's value differs
  // from the reader's copy, so a reader that is not held computes a wrong
  // result.
  task automatic run_same_edge_entries();
    int                  producer;
    int                  reader;
    int                  between;
    int                  peer;
    int                  planned;
    int                  waited;
    tag_t                dest;
    tag_t                spare;
    logic [IMM_BITS-1:0] immediate;
    for (int c = 0; c < CLUSTERS; c++)
      for (int s = 0; s < PAYLOAD_ENTRIES; s++) begin
        peer = (c + 1 + s % PEERS) % CLUSTERS;
        drain();
        bench.issue_first = c;

        // producer, two other entries, reader
        dest = bench.take_tag(cycle);
        do
          immediate = bench.random_immediate();
        while (execute(make_payload(OP_LUI, 1'b0, immediate, '0, '0, dest), '0, '0) ===
               bench.copy_value[peer][dest]);
        producer = bench.make_op(c, OP_LUI, 1'b0, immediate, '0, '0, dest);
        bench.ops[producer].slot       = s;
        bench.ops[producer].not_before = MAX_CYCLES;
        for (int n = 0; n < 2; n++) begin
          spare   = bench.take_tag(cycle);
          between = bench.make_op(c, OP_XOR, 1'b1, bench.random_immediate(), '0, '0, spare);
          bench.tag_reads_left[spare] = 0;
          bench.tag_released[spare]   = 1'b1;
        end
        bench.tag_reads_left[dest] = 1;
        reader = bench.make_op(peer, OP_ADD, 1'b1, bench.random_immediate(), dest, '0, '0);
        bench.ops[reader].not_before = MAX_CYCLES;

        // both issued at the edge after the last write
        waited = 0;
        while (bench.ops[between].dispatch_edge < 0 && waited < 20) begin
          @(posedge clk);
          waited++;
        end
        planned = bench.ops[between].dispatch_edge + 1;
        bench.ops[producer].not_before = planned;
        bench.ops[reader].not_before   = planned;
        wait_done(reader);

        if (bench.ops[producer].dispatch_edge != planned - 3 || bench.ops[producer].accept_edge != planned ||
            bench.ops[reader].accept_edge != planned)
          bench.fail($sformatf("bench: %s written at edge %0d and %s accepted at edge %0d, planned %0d and %0d",
                               bench.describe(producer), bench.ops[producer].dispatch_edge, bench.describe(reader),
                               bench.ops[reader].accept_edge, planned - 3, planned));
        if (bench.ops[reader].holds != 2)
          bench.fail($sformatf("%s held %0d times, expected twice", bench.describe(reader), bench.ops[reader].holds));
      end
    bench.issue_first = -1;
  endtask

  // Entries kept through a core reset. Each reset parks an operation in every
  // cluster, and three of them read the parked dest of another cluster.
  // Producer and reader are accepted together at the first edge after the
  // reset, so the reader's interlock must compare the dest copy kept from
  // the park. The reset leaves zero in every copy and the producer's value
  // is not zero, so a reader that is not held computes a wrong result.
  // The first four resets have the shortest pulse and park with the last
  // dispatch before the reset. The next two have longer pulses. The last two
  // park lead cycles earlier and write another entry of every cluster in each
  // cycle between, so the kept entry is not the one written last. Each pair
  // of resets makes every cluster a producer once and a reader once.
  task automatic run_kept_entries();
    int lengths [8];
    int leads   [8];
    int release_at;
    int written_at;
    int producer;
    int reader;
    int pairs;
    string from_e;
    lengths = '{CLUSTER_RESET_DEPTH + 2, CLUSTER_RESET_DEPTH + 2, CLUSTER_RESET_DEPTH + 2, CLUSTER_RESET_DEPTH + 2,
                3 * (CLUSTER_RESET_DEPTH + 2), 40, CLUSTER_RESET_DEPTH + 2, 3 * (CLUSTER_RESET_DEPTH + 2)};
    leads   = '{0, 0, 0, 0, 0, 0, 6, 12};
    foreach (lengths[n]) begin
      pairs = 0;
      bench.traffic_on = 1'b1;
      wait_cycles(30);
      bench.traffic_on = 1'b0;
      drain();

      bench.park_source = '{default: -1};
      for (int c = n % 2; c < CLUSTERS; c += 2)
        bench.park_source[(c + 1 + 2 * (n / 2)) % CLUSTERS] = c;
      bench.release_edge       = -1;
      bench.park_edge          = -1;
      bench.park_lead          = leads[n];
      bench.fill_writes        = 0;
      bench.reset_start_length = lengths[n];
      bench.reset_probes_on    = 1'b1;
      if (leads[n] == 0)
        bench.core_reset_left = lengths[n];
      while (bench.reset_probes_on)
        @(negedge clk);
      release_at = bench.release_edge;
      bench.park_lead         = 0;
      bench.reset_start_cycle = -1;
      drain();

      // parked at edge e+2-lead, where e = r - length
      written_at = release_at - lengths[n] + 2 - leads[n];
      from_e     = $sformatf("e%s%0d", leads[n] > 2 ? "-" : "+", leads[n] > 2 ? leads[n] - 2 : 2 - leads[n]);
      if (bench.fill_writes != leads[n] * CLUSTERS)
        bench.fail($sformatf("bench: kept entries with lead %0d: %0d writes to other entries, expected %0d", leads[n],
                             bench.fill_writes, leads[n] * CLUSTERS));
      for (int c = 0; c < CLUSTERS; c++) begin
        if (bench.park_source[c] < 0)
          continue;
        producer = bench.park_op[bench.park_source[c]];
        reader   = bench.park_op[c];
        if (producer < 0 || reader < 0) begin
          bench.fail($sformatf("bench: no kept entry in cluster %0d or %0d", bench.park_source[c], c));
        end else begin
          if (bench.ops[producer].dispatch_edge != written_at || bench.ops[reader].dispatch_edge != written_at)
            bench.fail($sformatf("bench: kept %s and %s written at edges %0d and %0d, expected %0d",
                                 bench.describe(producer), bench.describe(reader), bench.ops[producer].dispatch_edge,
                                 bench.ops[reader].dispatch_edge, written_at));
          if (bench.ops[producer].accept_edge != release_at + 3 || bench.ops[reader].accept_edge != release_at + 3)
            bench.fail($sformatf("bench: kept %s and %s, expected at edge %0d", bench.describe(producer),
                                 bench.describe(reader), release_at + 3));
          if (bench.ops[reader].holds != 2)
            bench.fail($sformatf("%s held %0d times behind kept %s (written at edge %s, rst_n low for %0d cycles), expected twice",
                                 bench.describe(reader), bench.ops[reader].holds, bench.describe(producer),
                                 from_e, lengths[n]));
          pairs++;
        end
      end
      $display("kept entries: written at edge %s, rst_n low for %0d cycles, %0d readers accepted with their producers at edge r+3",
               from_e, lengths[n], pairs);
    end
    bench.park_source = '{default: -1};
  endtask

  // ---------------------------------------------------------------- interlock waits that only the hold limit or the flags end
  // Common setup: the contract is broken on purpose, holds are not limited
  // to one, and the scheduler issues as early as the producers allow.
  task automatic hold_run_setup();
    bench.count_contract = 1'b1;
    bench.check_latency  = 1'b0;
    bench.break_rules    = 1'b1;
    bench.in_order       = 1'b1;
  endtask

  // A tag kept by the schedule: new_value() marks a tag released, which
  // would let recycle_tags() put it back on the free list.
  function automatic void keep_tag(tag_t tag);
    bench.tag_reads_left[tag] = PINNED;
    bench.tag_released[tag]   = 1'b0;
  endfunction

  // A tag given an old value by a load, long before the schedule.
  task automatic load_old_value(tag_t tag, int port);
    bench.take_given_tag(tag, cycle);
    keep_tag(tag);
    void'(bench.add_load(port, tag, bench.random_word() | 64'h10, 3'd0, 2'd3, 1'b0, cycle + 4));
  endtask

  // The reader op of tag t reads its old value, not the value of the
  // operation made after it at the same edge: result, source and tag record.
  function automatic void read_old_value(int id, int s, tag_t tag, word_t old_value, int old_op);
    payload_t p;
    word_t    src1;
    word_t    src2;
    p    = bench.ops[id].payload;
    src1 = tag_live(p.src1) ? bench.program_value[p.src1] : '0;
    src2 = tag_live(p.src2) ? bench.program_value[p.src2] : '0;
    if (s == 0)
      src1 = old_value;
    else
      src2 = old_value;
    bench.ops[id].result       = execute(p, src1, src2);
    bench.ops[id].source_op[s] = old_op;
    foreach (bench.tag_readers[tag][n])
      if (bench.tag_readers[tag][n] == id) begin
        bench.tag_readers[tag].delete(n);
        break;
      end
    bench.tag_old_readers[tag].push_back(id);
    if (tag_live(p.dest) && bench.tag_producer_op[p.dest] == id)
      bench.program_value[p.dest] = bench.ops[id].result;
  endfunction

  function automatic void release_tag(tag_t tag);
    bench.tag_reads_left[tag] = 0;
    bench.tag_released[tag]   = 1'b1;
  endfunction

  // Checks the accept edge and hold count of one operation of a schedule.
  function automatic void expect_schedule(int id, int edge_number, int holds, string what);
    if (bench.ops[id].accept_edge != edge_number)
      bench.fail($sformatf("%s: %s accepted at edge %0d, planned %0d", what, bench.describe(id),
                           bench.ops[id].accept_edge, edge_number));
    if (bench.ops[id].holds != holds)
      bench.fail($sformatf("%s: %s held %0d times, expected %0d", what, bench.describe(id), bench.ops[id].holds,
                           holds));
    if (!bench.ops[id].done || bench.ops[id].result_cycle < 0)
      bench.fail($sformatf("%s: %s has no result", what, bench.describe(id)));
  endfunction

  // Case A (C10 broken, nothing else): Z_A in cluster a (ADD, dest ta,
  // sources tb and a third tag) and Z_B in cluster b (XOR, dest tb, sources
  // ta and the third tag), accepted at one edge; each reads the old value of
  // the tag the other produces. Each one's interlock matches the other's
  // dest in P and then in R, so both hold until the hold limit, 63 cycles,
  // and then both take the old values (interface, outcome of C10).
  task automatic hold_cross(int a, int b, tag_t ta, tag_t tb);
    tag_t  third;
    word_t old_a;
    int    za;
    int    zb;
    int    base;
    string what;
    int    held_before [CLUSTERS];
    what = $sformatf("hold_cross clusters %0d and %0d", a, b);
    drain();
    held_before = bench.holds_seen;
    load_old_value(ta, 0);
    load_old_value(tb, 1);
    third = bench.take_tag(cycle);
    bench.tag_reads_left[third] = PINNED;
    void'(bench.add_load(0, third, bench.random_word(), 3'd0, 2'd3, 1'b0, cycle + 6));
    drain();
    wait_cycles(10);
    old_a = bench.program_value[ta];
    bench.take_given_tag(ta, cycle);
    za = bench.make_op(a, OP_ADD, 1'b0, bench.random_immediate(), tb, third, ta);
    bench.take_given_tag(tb, cycle);
    zb = bench.make_op(b, OP_XOR, 1'b0, bench.random_immediate(), ta, third, tb);
    read_old_value(zb, 0, ta, old_a, -1);
    keep_tag(ta);
    keep_tag(tb);
    base = cycle + 8;
    bench.ops[za].not_before = base;
    bench.ops[zb].not_before = base;
    wait_done(za);
    wait_done(zb);
    drain();
    expect_schedule(za, base, 63, what);
    expect_schedule(zb, base, 63, what);
    for (int c = 0; c < CLUSTERS; c++)
      if (c != a && c != b && bench.holds_seen[c] != held_before[c])
        bench.fail($sformatf("%s: cluster %0d held %0d cycles", what, c, bench.holds_seen[c] - held_before[c]));
    // a debug read started after the schedule completes, in both clusters
    expect_debug(a, ta, bench.ops[za].result);
    expect_debug(b, tb, bench.ops[zb].result);
    expect_debug(a, tb, bench.ops[zb].result);
    expect_debug(b, ta, bench.ops[za].result);
    $display("%s: tags %0d and %0d, both held %0d and %0d cycles, results at cycles %0d and %0d", what, ta, tb,
             bench.ops[za].holds, bench.ops[zb].holds, bench.ops[za].result_cycle, bench.ops[zb].result_cycle);
    bench.tag_reads_left[ta]    = 0;
    bench.tag_released[ta]      = 1'b1;
    bench.tag_reads_left[tb]    = 0;
    bench.tag_released[tb]      = 1'b1;
    bench.tag_reads_left[third] = 0;
    bench.tag_released[third]   = 1'b1;
  endtask

  task automatic hold_cross_cases();
    hold_cross(0, 1, 7'd38, 7'd39);
    hold_cross(4, 2, 7'd38, 7'd39);
    hold_cross(3, 0, 7'd39, 7'd38);
  endtask

  task automatic run_hold_cross();
    hold_run_setup();
    hold_cross_cases();
    final_checks();
  endtask

  // Cases B and C: Z_C in cluster cc (dest 20), Y_A in a (reads 20 and 22)
  // and Y_B in b (reads 20 and 21), then X_A in a (dest 21) and X_B in b
  // (dest 22) one edge later. Case B (speculative 0): Y_A and Y_B at Z_C's
  // own edge n (C5 broken), the X at n+1, one edge too early for C10.
  // Case C (speculative 1): Y_A and Y_B at m+1, speculative on Z_C at m
  // (C6), the X at m+2, one edge before C10 allows. Each Y is held until
  // Z_C's result can reach it (twice in case B, once in case C) and takes
  // Z_C's value, and the old or the new value of 21 and 22; the X, accepted
  // after the Y, never hold them.
  task automatic hold_chain(int a, int b, int cc, bit speculative);
    tag_t                t20;
    tag_t                t21;
    tag_t                t22;
    tag_t                da;
    tag_t                db;
    int                  zc;
    int                  ya;
    int                  yb;
    int                  xa;
    int                  xb;
    int                  base;
    int                  y_edge;
    logic [IMM_BITS-1:0] immediate;
    payload_t            p;
    string               what;
    t20  = 7'd20;
    t21  = 7'd21;
    t22  = 7'd22;
    what = $sformatf("%s clusters %0d %0d %0d", speculative ? "hold_chain_speculative" : "hold_chain", a, b, cc);
    drain();
    load_old_value(t20, 0);
    load_old_value(t21, 1);
    wait_cycles(1);
    load_old_value(t22, 0);
    drain();
    wait_cycles(10);
    bench.take_given_tag(t20, cycle);
    do
      immediate = bench.random_immediate();
    while (execute(make_payload(OP_LUI, 1'b0, immediate, '0, '0, t20), '0, '0) === bench.copy_value[a][t20] ||
           execute(make_payload(OP_LUI, 1'b0, immediate, '0, '0, t20), '0, '0) === bench.copy_value[b][t20]);
    zc = bench.make_op(cc, OP_LUI, 1'b0, immediate, '0, '0, t20);
    keep_tag(t20);
    da = bench.take_tag(cycle);
    db = bench.take_tag(cycle);
    ya = bench.make_op(a, OP_ADD, 1'b0, bench.random_immediate(), t20, t22, da, speculative);
    yb = bench.make_op(b, OP_SUB, 1'b0, bench.random_immediate(), t20, t21, db, speculative);
    bench.take_given_tag(t21, cycle);
    xa = bench.make_op(a, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, t21);
    bench.take_given_tag(t22, cycle);
    xb = bench.make_op(b, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, t22);
    // the outcome table lets each Y take the new value of 21 or 22 instead
    p = bench.ops[ya].payload;
    bench.ops[ya].other_result = execute(p, bench.program_value[t20], bench.program_value[t22]);
    bench.ops[ya].has_other    = bench.ops[ya].other_result !== bench.ops[ya].result;
    p = bench.ops[yb].payload;
    bench.ops[yb].other_result = execute(p, bench.program_value[t20], bench.program_value[t21]);
    bench.ops[yb].has_other    = bench.ops[yb].other_result !== bench.ops[yb].result;
    keep_tag(da);
    keep_tag(db);
    keep_tag(t20);
    keep_tag(t21);
    keep_tag(t22);
    base   = cycle + 8;
    y_edge = base + int'(speculative);
    bench.issue_first = cc;
    bench.ops[zc].not_before = base;
    bench.ops[ya].not_before = y_edge;
    bench.ops[yb].not_before = y_edge;
    bench.ops[xa].not_before = y_edge + 1;
    bench.ops[xb].not_before = y_edge + 1;
    wait_done(zc);
    wait_done(ya);
    wait_done(yb);
    wait_done(xa);
    wait_done(xb);
    drain();
    bench.issue_first = -1;
    expect_schedule(zc, base, 0, what);
    expect_schedule(ya, y_edge, speculative ? 1 : 2, what);
    expect_schedule(yb, y_edge, speculative ? 1 : 2, what);
    expect_schedule(xa, y_edge + 1, 0, what);
    expect_schedule(xb, y_edge + 1, 0, what);
    expect_debug(a, da, bench.ops[ya].result);
    expect_debug(b, db, bench.ops[yb].result);
    expect_debug(cc, da, bench.ops[ya].result);
    expect_debug(a, t22, bench.ops[xb].result);
    expect_debug(b, t21, bench.ops[xa].result);
    $display("%s: Y_A and Y_B held %0d and %0d times, took %s of 22 and %s of 21", what, bench.ops[ya].holds,
             bench.ops[yb].holds, bench.ops[ya].took_other ? "the new value" : "the old value",
             bench.ops[yb].took_other ? "the new value" : "the old value");
    release_tag(da);
    release_tag(db);
    release_tag(t20);
    release_tag(t21);
    release_tag(t22);
  endtask

  task automatic hold_chain_cases(bit speculative);
    hold_chain(0, 1, 2, speculative);
    hold_chain(3, 5, 0, speculative);
    hold_chain(4, 0, 1, speculative);
  endtask

  task automatic run_hold_chain();
    hold_run_setup();
    hold_chain_cases(1'b0);
    final_checks();
  endtask

  task automatic run_hold_chain_speculative();
    hold_run_setup();
    hold_chain_cases(1'b1);
    final_checks();
  endtask

  // C9 broken: Y0 in cluster a (dest u) and X0 in cluster b (dest t) at edge
  // e-1, then Y in a (dest u, reads t) and X in b (dest t, reads u) at edge
  // e. Each of Y and X is flagged in its first P cycle by the other's older
  // producer in R, and the flag stays set by the younger producer of the
  // same tag right behind it, which is the other held operation, so only
  // the hold limit ends the wait: both are released after 63 held cycles,
  // Y with X0's value of t and X with Y0's value of u.
  task automatic hold_same_tag(int a, int b);
    tag_t  u;
    tag_t  t;
    word_t y0_value;
    int    y0;
    int    x0;
    int    y;
    int    x;
    int    base;
    string what;
    what = $sformatf("hold_same_tag clusters %0d and %0d", a, b);
    drain();
    u  = bench.take_tag(cycle);
    t  = bench.take_tag(cycle);
    y0 = bench.make_op(a, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, u);
    x0 = bench.make_op(b, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, t);
    y0_value = bench.program_value[u];
    bench.take_given_tag(u, cycle);
    y  = bench.make_op(a, OP_ADD, 1'b1, bench.random_immediate(), t, '0, u);
    bench.take_given_tag(t, cycle);
    x  = bench.make_op(b, OP_XOR, 1'b1, bench.random_immediate(), u, '0, t);
    read_old_value(x, 0, u, y0_value, y0);
    keep_tag(u);
    keep_tag(t);
    base = cycle + 8;
    bench.ops[y0].not_before = base - 1;
    bench.ops[x0].not_before = base - 1;
    bench.ops[y].not_before  = base;
    bench.ops[x].not_before  = base;
    wait_done(y);
    wait_done(x);
    drain();
    expect_schedule(y0, base - 1, 0, what);
    expect_schedule(x0, base - 1, 0, what);
    expect_schedule(y, base, 63, what);
    expect_schedule(x, base, 63, what);
    expect_debug(a, u, bench.ops[y].result);
    expect_debug(b, t, bench.ops[x].result);
    expect_debug(a, t, bench.ops[x].result);
    $display("%s: tags u %0d and t %0d, Y and X held %0d and %0d cycles", what, u, t, bench.ops[y].holds,
             bench.ops[x].holds);
    bench.tag_reads_left[u] = 0;
    bench.tag_released[u]   = 1'b1;
    bench.tag_reads_left[t] = 0;
    bench.tag_released[t]   = 1'b1;
  endtask

  task automatic hold_same_tag_cases();
    hold_same_tag(0, 3);
    hold_same_tag(5, 0);
    hold_same_tag(2, 4);
  endtask

  task automatic run_hold_same_tag();
    hold_run_setup();
    hold_same_tag_cases();
    final_checks();
  endtask

  // All four, as the first part of contract_break: the bench takes twelve
  // runs at most, so the four hold runs are not runs of their own in
  // design.json, and each can still be run alone by its +test name.
  task automatic hold_limit_cases();
    hold_cross_cases();
    hold_chain_cases(1'b0);
    hold_chain_cases(1'b1);
    hold_same_tag_cases();
  endtask

  // ---------------------------------------------------------------- unused sources naming pending dests
  // An operation in cluster a whose source s names tag t but is not used:
  // src1 is unused by LUI only, src2 also by an immediate operation, which
  // reads kept in src1.
  function automatic int unused_source_op(int a, int s, bit immediate, tag_t t, tag_t kept);
    if (s == 0)
      return bench.make_op(a, OP_LUI, 1'($urandom_range(1, 0)), bench.random_immediate(), t, kept, '0);
    if (immediate)
      return bench.make_op(a, bench.random_alu_opcode(), 1'b1, bench.random_immediate(), kept, t, '0);
    return bench.make_op(a, OP_LUI, 1'b0, bench.random_immediate(), kept, t, '0);
  endfunction

  // X in cluster b (dest t) at edge e, and in cluster a one operation at e
  // and one at e+1 whose unused source s names t, so the interlock of a sees
  // t in b's P and then in b's R in each one's first P cycle. Neither is
  // held, and both results are those of the reference model.
  task automatic hold_unused_source(int a, int b, int s, tag_t kept);
    tag_t  t;
    int    x;
    int    same_edge;
    int    next_edge;
    int    base;
    string what;
    int    held_before [CLUSTERS];
    what = $sformatf("hold_unused_source clusters %0d and %0d, src%0d", a, b, s + 1);
    drain();
    held_before = bench.holds_seen;
    t = bench.take_tag(cycle);
    release_tag(t);
    x         = bench.make_op(b, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, t);
    same_edge = unused_source_op(a, s, a % 2 == 0, t, kept);
    next_edge = unused_source_op(a, s, a % 2 == 1, t, kept);
    base = cycle + 8;
    bench.ops[x].not_before         = base;
    bench.ops[same_edge].not_before = base;
    bench.ops[next_edge].not_before = base + 1;
    wait_done(x);
    wait_done(same_edge);
    wait_done(next_edge);
    drain();
    expect_schedule(x, base, 0, what);
    expect_schedule(same_edge, base, 0, what);
    expect_schedule(next_edge, base + 1, 0, what);
    for (int c = 0; c < CLUSTERS; c++)
      if (bench.holds_seen[c] != held_before[c])
        bench.fail($sformatf("%s: cluster %0d held %0d cycles", what, c, bench.holds_seen[c] - held_before[c]));
    $display("%s: tag %0d, readers accepted at edges %0d and %0d, none held", what, t, base, base + 1);
  endtask

  // Every cluster as the reader, once for each source, with peers at every
  // distance for each source.
  task automatic hold_unused_source_cases();
    tag_t kept;
    kept = bench.seed_value(0, cycle);
    bench.tag_reads_left[kept] = PINNED;
    drain();
    for (int a = 0; a < CLUSTERS; a++) begin
      hold_unused_source(a, (a + 1 + a % PEERS) % CLUSTERS, 0, kept);
      hold_unused_source(a, (a + 1 + (a + 2) % PEERS) % CLUSTERS, 1, kept);
    end
    release_tag(kept);
  endtask

  task automatic run_hold_unused_source();
    hold_unused_source_cases();
    final_checks();
  endtask

  // ---------------------------------------------------------------- hold limit from reset
  // The hold_cross case in three cluster pairs at one edge, as the first
  // operations after the power-on reset. Any result or load write runs every
  // cluster's clock and clears its hold count, so only these waits start
  // from the count that the reset leaves. The old values are zero, so each
  // immediate has a nonzero low part to tell the old and new values apart.
  task automatic hold_cross_from_reset();
    tag_t                ta [3];
    tag_t                tb [3];
    int                  za [3];
    int                  zb [3];
    int                  base;
    logic [IMM_BITS-1:0] immediate;
    string               what;
    for (int n = 0; n < 3; n++) begin
      ta[n] = bench.take_tag(cycle);
      tb[n] = bench.take_tag(cycle);
      do
        immediate = bench.random_immediate();
      while (immediate[11:0] == '0);
      za[n] = bench.make_op(2 * n, OP_ADD, 1'b1, immediate, tb[n], '0, ta[n]);
      bench.take_given_tag(tb[n], cycle);
      do
        immediate = bench.random_immediate();
      while (immediate[11:0] == '0);
      zb[n] = bench.make_op(2 * n + 1, OP_XOR, 1'b1, immediate, ta[n], '0, tb[n]);
      read_old_value(zb[n], 0, ta[n], '0, -1);
      keep_tag(ta[n]);
      keep_tag(tb[n]);
    end
    base = cycle + 8;
    for (int n = 0; n < 3; n++) begin
      bench.ops[za[n]].not_before = base;
      bench.ops[zb[n]].not_before = base;
    end
    for (int n = 0; n < 3; n++) begin
      wait_done(za[n]);
      wait_done(zb[n]);
    end
    drain();
    for (int n = 0; n < 3; n++) begin
      what = $sformatf("hold_cross_from_reset clusters %0d and %0d", 2 * n, 2 * n + 1);
      expect_schedule(za[n], base, 63, what);
      expect_schedule(zb[n], base, 63, what);
      expect_debug(2 * n, tb[n], bench.ops[zb[n]].result);
      expect_debug(2 * n + 1, ta[n], bench.ops[za[n]].result);
      $display("%s: tags %0d and %0d, both held %0d and %0d cycles", what, ta[n], tb[n], bench.ops[za[n]].holds,
               bench.ops[zb[n]].holds);
      release_tag(ta[n]);
      release_tag(tb[n]);
    end
  endtask

  task automatic run_hold_cross_from_reset();
    hold_run_setup();
    hold_cross_from_reset();
    final_checks();
  endtask

  // ---------------------------------------------------------------- new producer in the reader's last P cycle
  // Q in cluster c (dest u) at edge e-2, W in a at e-1 reading u (C6, held
  // once), Y in a at e reading t in source s, so Y waits in P in cycle e+1,
  // and X in peer j of a (new producer of t) at e+1 (C10 broken). In cycle
  // e+1 Y's source matches X in P, but only the flags of Y's first P cycle
  // count, and those saw no producer of t: Y is not held and takes the old
  // value of t.
  task automatic hold_late_producer(int a, int j, int s, tag_t kept);
    int    b;
    int    c;
    tag_t  t;
    tag_t  u;
    int    q;
    int    w;
    int    y;
    int    x;
    int    base;
    string what;
    b    = (a + 1 + j) % CLUSTERS;
    c    = (b + 1) % CLUSTERS == a ? (b + 2) % CLUSTERS : (b + 1) % CLUSTERS;
    what = $sformatf("hold_late_producer cluster %0d, peer %0d (cluster %0d), src%0d", a, j, b, s + 1);
    drain();
    t = bench.take_tag(cycle);
    load_old_value(t, s);
    drain();
    wait_cycles(10);
    u = bench.take_tag(cycle);
    q = bench.make_op(c, OP_ADD, 1'b1, bench.random_immediate(), kept, '0, u);
    w = bench.make_op(a, OP_XOR, 1'b1, bench.random_immediate(), u, '0, '0, 1'b1);
    y = bench.make_op(a, bench.random_alu_opcode(), 1'b0, bench.random_immediate(), s == 0 ? t : kept,
                      s == 0 ? kept : t, '0);
    bench.take_given_tag(t, cycle);
    x = bench.make_op(b, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, t);
    base = cycle + 10;
    bench.ops[q].not_before = base - 2;
    bench.ops[w].not_before = base - 1;
    bench.ops[y].not_before = base;
    bench.ops[x].not_before = base + 1;
    wait_done(q);
    wait_done(w);
    wait_done(y);
    wait_done(x);
    drain();
    expect_schedule(q, base - 2, 0, what);
    expect_schedule(w, base - 1, 1, what);
    expect_schedule(y, base, 0, what);
    expect_schedule(x, base + 1, 0, what);
    if (bench.ops[y].stalls != 1)
      bench.fail($sformatf("%s: %s waited %0d cycles in P, expected one", what, bench.describe(y),
                           bench.ops[y].stalls));
    release_tag(t);
    release_tag(u);
  endtask

  // Every cluster as the reader, against every peer and for each source.
  task automatic hold_late_producer_cases();
    tag_t kept;
    kept = bench.seed_value(0, cycle);
    bench.tag_reads_left[kept] = PINNED;
    drain();
    for (int a = 0; a < CLUSTERS; a++)
      for (int j = 0; j < PEERS; j++)
        for (int s = 0; s < 2; s++)
          hold_late_producer(a, j, s, kept);
    $display("hold_late_producer: %0d readers, none held", CLUSTERS * PEERS * 2);
    release_tag(kept);
  endtask

  task automatic run_hold_late_producer();
    hold_run_setup();
    hold_late_producer_cases();
    final_checks();
  endtask

  // ---------------------------------------------------------------- younger producer of a flagged tag in the peer
  // Clusters a and b alone, tags t, u and s loaded long before. X_B in b
  // (ADD immediate, t = s + 5) and Y_A in a (XOR, u = t ^ s, t in source
  // src) at edge n: Y_A reads X_B's t at X_B's own edge (C5 broken, outcome
  // row C5/C6). Z_B in b (ADD immediate, t = u + 9) at n+2, a new producer
  // of t that reads Y_A's result: C9 kept, C5 and C10 kept by the issue
  // record. In Y_A's first P cycle n X_B shows t on b's P stage, both flags
  // are open and a holds in n+1; in n+1 X_B is on b's R stage (R flag, hold
  // in n+2, P flag clear); in n+2 X_B is in E and t shows only on b's P
  // stage, from Z_B, which the cleared P flag does not take. Y_A is held in
  // n+1 and n+2, leaves R in n+3 with X_B on its W bus and shows its result
  // in n+6 with X_B's t. Z_B sees Y_A on a's R stage in n+2 and n+3, is held
  // in n+3 and n+4, leaves R in n+5 with Y_A on its W bus and shows u + 9 in
  // n+8.
  task automatic hold_younger_producer(int a, int b, int src);
    tag_t  t;
    tag_t  u;
    tag_t  s;
    word_t s_value;
    word_t x_value;
    word_t y_value;
    word_t z_value;
    int    x;
    int    y;
    int    z;
    int    base;
    bit    expected_hold;
    string what;
    int    held_before [CLUSTERS];
    what = $sformatf("hold_younger_producer clusters %0d and %0d (peer %0d of %0d), src%0d", a, b,
                     (b - a - 1 + CLUSTERS) % CLUSTERS, a, src + 1);
    drain();
    t = bench.take_tag(cycle);
    u = bench.take_tag(cycle);
    s = bench.take_tag(cycle);
    load_old_value(t, 0);
    load_old_value(u, 1);
    wait_cycles(1);
    load_old_value(s, 0);
    drain();
    wait_cycles(10);
    held_before = bench.holds_seen;
    s_value = bench.program_value[s];
    x_value = s_value + 64'd5;
    y_value = x_value ^ s_value;
    z_value = y_value + 64'd9;
    if (bench.program_value[t] === x_value || bench.program_value[u] === y_value)
      bench.fail($sformatf("bench: %s: old and new values of t or u are equal", what));
    bench.take_given_tag(t, cycle);
    x = bench.make_op(b, OP_ADD, 1'b1, IMM_BITS'(5), s, '0, t);
    bench.take_given_tag(u, cycle);
    y = bench.make_op(a, OP_XOR, 1'b0, bench.random_immediate(), src == 0 ? t : s, src == 0 ? s : t, u);
    bench.take_given_tag(t, cycle);
    z = bench.make_op(b, OP_ADD, 1'b1, IMM_BITS'(9), u, '0, t);
    keep_tag(t);
    keep_tag(u);
    keep_tag(s);
    if (bench.ops[x].result !== x_value || bench.ops[y].result !== y_value || bench.ops[z].result !== z_value)
      bench.fail($sformatf("bench: %s: program values %016h %016h %016h, expected %016h %016h %016h", what,
                           bench.ops[x].result, bench.ops[y].result, bench.ops[z].result, x_value, y_value,
                           z_value));
    base = cycle + 8;
    bench.issue_first        = b;
    bench.ops[x].not_before  = base;
    bench.ops[y].not_before  = base;
    bench.ops[z].not_before  = base + 2;
    wait_done(x);
    wait_done(y);
    wait_done(z);
    drain();
    bench.issue_first = -1;
    expect_schedule(x, base, 0, what);
    expect_schedule(y, base, 2, what);
    expect_schedule(z, base + 2, 2, what);
    if (bench.ops[x].result_cycle != base + 4 || bench.ops[y].result_cycle != base + 6 ||
        bench.ops[z].result_cycle != base + 8)
      bench.fail($sformatf("%s: results in cycles %0d, %0d and %0d, expected %0d, %0d and %0d", what,
                           bench.ops[x].result_cycle, bench.ops[y].result_cycle, bench.ops[z].result_cycle,
                           base + 4, base + 6, base + 8));
    if (bench.ops[y].wakeup_cycle != base + 3 || bench.ops[z].wakeup_cycle != base + 5)
      bench.fail($sformatf("%s: Y_A and Z_B leave R in cycles %0d and %0d, expected %0d and %0d", what,
                           bench.ops[y].wakeup_cycle, bench.ops[z].wakeup_cycle, base + 3, base + 5));
    if (bench.ops[x].result !== x_value || bench.ops[y].result !== y_value || bench.ops[z].result !== z_value ||
        bench.ops[y].took_other || bench.ops[z].took_other)
      bench.fail($sformatf("%s: results %016h %016h %016h, expected %016h %016h %016h", what, bench.ops[x].result,
                           bench.ops[y].result, bench.ops[z].result, x_value, y_value, z_value));
    for (int k = base - 1; k <= base + 10; k++)
      for (int c = 0; c < CLUSTERS; c++) begin
        expected_hold = c == a ? (k == base + 1 || k == base + 2) :
                        c == b ? (k == base + 3 || k == base + 4) : 1'b0;
        if (bench.hold_history[k][c] !== expected_hold)
          bench.fail($sformatf("%s: cluster %0d issue_hold %b in cycle %0d (n = %0d), expected %b", what, c,
                               bench.hold_history[k][c], k, base, expected_hold));
      end
    for (int c = 0; c < CLUSTERS; c++)
      if (c != a && c != b && bench.holds_seen[c] != held_before[c])
        bench.fail($sformatf("%s: cluster %0d held %0d cycles", what, c, bench.holds_seen[c] - held_before[c]));
    expect_debug(a, t, z_value);
    expect_debug(b, u, y_value);
    $display("%s: tags t %0d u %0d s %0d, Y_A held %0d, Z_B held %0d, results at n+%0d and n+%0d", what, t, u, s,
             bench.ops[y].holds, bench.ops[z].holds, bench.ops[y].result_cycle - base,
             bench.ops[z].result_cycle - base);
    release_tag(t);
    release_tag(u);
    release_tag(s);
  endtask

  // Every cluster as the reader, for each source, against a peer at a
  // different distance each time, so that each of the five slots is the
  // producer's slot in the reader and the reader's slot in the producer.
  task automatic hold_younger_producer_cases();
    for (int a = 0; a < CLUSTERS; a++)
      for (int src = 0; src < 2; src++)
        hold_younger_producer(a, (a + 1 + (a + 3 * src) % PEERS) % CLUSTERS, src);
  endtask

  task automatic run_hold_younger_producer();
    hold_run_setup();
    hold_younger_producer_cases();
    final_checks();
  endtask

  // ---------------------------------------------------------------- flags of a reader waiting in P
  // Q in cluster c (LUI, dest q) at edge e-2 and W in a (reads q, C6) at
  // e-1, held once in e, so that Y, accepted in a at e with tag t in source
  // src, waits in P in e and e+1. X in b, the producer of t, reads q: with
  // on_p 0 it is accepted at e-1 (C6) and held in e, so t shows on b's R
  // stage in e and e+1; with on_p 1 it is accepted at e, so t shows on b's P
  // stage in e and on its R stage in e+1. Y's flags, set from its first P
  // cycle e, follow X to b's R stage in e+1, so Y is held once, in its first
  // R cycle e+2, leaves R in e+3 with X on its W bus and shows its result in
  // e+6 with X's value (C5 broken, outcome row C5/C6). Tags 42 and 21
  // (0101010 and 0010101) put each of bits 0 to 5 of t at 0 and at 1 in the
  // compare of the waiting operation's source with the peer's tag.
  task automatic hold_waiting_reader(int a, int j, int src, bit on_p, tag_t t, tag_t other);
    int    b;
    int    c;
    tag_t  q;
    int    qo;
    int    w;
    int    x;
    int    y;
    int    base;
    bit    expected_hold;
    string what;
    b    = (a + 1 + j) % CLUSTERS;
    c    = (b + 1) % CLUSTERS == a ? (b + 2) % CLUSTERS : (b + 1) % CLUSTERS;
    what = $sformatf("hold_waiting_reader cluster %0d, peer %0d (cluster %0d), src%0d, tag %0d on b's %s stage", a,
                     j, b, src + 1, t, on_p ? "P" : "R");
    drain();
    q  = bench.take_tag(cycle);
    qo = bench.make_op(c, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, q);
    w  = bench.make_op(a, OP_XOR, 1'b1, bench.random_immediate(), q, '0, '0);
    bench.take_given_tag(t, cycle);
    x  = bench.make_op(b, OP_ADD, 1'b1, bench.random_immediate(), q, '0, t);
    y  = bench.make_op(a, OP_XOR, 1'b0, bench.random_immediate(), src == 0 ? t : other, src == 0 ? other : t, '0);
    keep_tag(q);
    keep_tag(t);
    base = cycle + 8;
    bench.issue_first        = b;
    bench.ops[qo].not_before = base - 2;
    bench.ops[w].not_before  = base - 1;
    bench.ops[x].not_before  = on_p ? base : base - 1;
    bench.ops[y].not_before  = base;
    wait_done(qo);
    wait_done(w);
    wait_done(x);
    wait_done(y);
    drain();
    bench.issue_first = -1;
    expect_schedule(qo, base - 2, 0, what);
    expect_schedule(w, base - 1, 1, what);
    expect_schedule(x, on_p ? base : base - 1, on_p ? 0 : 1, what);
    expect_schedule(y, base, 1, what);
    if (bench.ops[y].stalls != 1 || bench.ops[y].wakeup_cycle != base + 3 || bench.ops[y].result_cycle != base + 6 ||
        bench.ops[x].result_cycle != base + 4)
      bench.fail($sformatf("%s: Y waited %0d cycles in P, left R in cycle %0d, result in %0d (X's in %0d), expected 1, %0d, %0d (%0d)",
                           what, bench.ops[y].stalls, bench.ops[y].wakeup_cycle, bench.ops[y].result_cycle,
                           bench.ops[x].result_cycle, base + 3, base + 6, base + 4));
    for (int k = base - 2; k <= base + 6; k++)
      for (int n = 0; n < CLUSTERS; n++) begin
        expected_hold = n == a ? (k == base || k == base + 2) : n == b ? (!on_p && k == base) : 1'b0;
        if (bench.hold_history[k][n] !== expected_hold)
          bench.fail($sformatf("%s: cluster %0d issue_hold %b in cycle %0d (e = %0d), expected %b", what, n,
                               bench.hold_history[k][n], k, base, expected_hold));
      end
    release_tag(q);
  endtask

  // Every reader cluster against every peer, for each source, with the
  // producer on the peer's R or P stage and each bit of the tag at 0 and 1.
  task automatic hold_waiting_reader_cases();
    tag_t other;
    // both tags kept out of the free list for all cases, and the third
    // source's value taken from elsewhere
    drain();
    bench.take_given_tag(7'd42, cycle);
    bench.take_given_tag(7'd21, cycle);
    keep_tag(7'd42);
    keep_tag(7'd21);
    other = bench.seed_value(0, cycle);
    bench.tag_reads_left[other] = PINNED;
    drain();
    for (int a = 0; a < CLUSTERS; a++)
      for (int j = 0; j < PEERS; j++)
        for (int src = 0; src < 2; src++)
          for (int on_p = 0; on_p < 2; on_p++) begin
            hold_waiting_reader(a, j, src, 1'(on_p), 7'd42, other);
            hold_waiting_reader(a, j, src, 1'(on_p), 7'd21, other);
          end
    $display("hold_waiting_reader: %0d readers, each held once", CLUSTERS * PEERS * 8);
    release_tag(other);
    release_tag(7'd42);
    release_tag(7'd21);
  endtask

  task automatic run_hold_waiting_reader();
    hold_run_setup();
    hold_waiting_reader_cases();
    final_checks();
  endtask

  // ---------------------------------------------------------------- single_ops
  task automatic run_single_ops();
    int   id;
    tag_t value;
    for (int n = 0; n < 36; n++) begin
      id = bench.random_op(n % CLUSTERS, cycle, 0, 80, 1'b0);
      drain(100);
      wait_cycles($urandom_range(12, 1));
    end
    for (int n = 0; n < 8; n++) begin
      id = bench.plan_load(n % LOAD_PORTS, cycle + 3, 1'b0, cycle);
      if (id >= 0) begin
        value = bench.loads[id].tag;
        drain(100);
        wait_cycles($urandom_range(6, 1));
        void'(bench.make_op((n * 5) % CLUSTERS, OP_ADD, 1'b1, '0, value, '0, '0));
        drain(100);
      end
    end
    run_carry_chains();
    final_checks();
  endtask

  // Carry chains of every length through the adder of every cluster. x has n
  // trailing ones under a random upper part and y = ~x has n trailing zeros,
  // so x + 1, x - (-1), y + (-1) and y - 1 each carry or borrow across
  // exactly n bits before the chain stops or runs on to the top.
  task automatic run_carry_chains();
    tag_t  tags [16];
    word_t value;
    word_t upper;
    int    n;
    for (int base = 0; base < DATA_BITS; base += 8) begin
      wait_free_tags(20);
      for (int j = 0; j < 8; j++) begin
        n      = base + j;
        upper  = {$urandom(), $urandom()};
        value  = (upper & ~({DATA_BITS{1'b1}} >> (DATA_BITS - 1 - n))) |
                 (n == 0 ? '0 : {DATA_BITS{1'b1}} >> (DATA_BITS - n));
        for (int k = 0; k < 2; k++) begin
          tags[2 * j + k] = bench.take_tag(cycle);
          bench.tag_reads_left[tags[2 * j + k]] = 2 * CLUSTERS;
          void'(bench.add_load(k, tags[2 * j + k], k == 0 ? value : ~value, 3'd0, 2'd3, 1'b0, cycle + 3 + j));
        end
      end
      for (int j = 0; j < 8; j++)
        for (int c = 0; c < CLUSTERS; c++) begin
          void'(bench.make_op(c, OP_ADD, 1'b1, 20'h00001, tags[2 * j], '0, '0));
          void'(bench.make_op(c, OP_SUB, 1'b1, 20'hFFFFF, tags[2 * j], '0, '0));
          void'(bench.make_op(c, OP_ADD, 1'b1, 20'hFFFFF, tags[2 * j + 1], '0, '0));
          void'(bench.make_op(c, OP_SUB, 1'b1, 20'h00001, tags[2 * j + 1], '0, '0));
        end
      drain();
    end
  endtask

  // ---------------------------------------------------------------- redispatch
  task automatic run_redispatch();
    int      id;
    opcode_t opcodes [CLUSTERS][PAYLOAD_ENTRIES];
    tag_t    values [$];
    for (int n = 0; n < 4; n++) begin
      values.push_back(bench.seed_value(n, cycle));
      bench.tag_reads_left[values[n]] = PINNED;
    end
    drain();

    // every entry written, then rewritten with another operation
    for (int pass = 0; pass < 2; pass++) begin
      bench.scheduler_on = 1'b0;
      for (int c = 0; c < CLUSTERS; c++)
        for (int s = 0; s < PAYLOAD_ENTRIES; s++) begin
          opcode_t opcode;
          tag_t    dest;
          opcode = pass == 0 ? opcode_t'($urandom_range(15, 0)) : opcode_t'((opcodes[c][s] + $urandom_range(15, 1)) % 16);
          opcodes[c][s] = opcode;
          dest = bench.free_tags.size() > 8 ? bench.take_tag(cycle) : '0;
          id = bench.make_op(c, opcode, 1'($urandom_range(1, 0)), bench.random_immediate(),
                             values[$urandom_range(values.size() - 1, 0)],
                             values[$urandom_range(values.size() - 1, 0)], dest);
          bench.ops[id].slot = s;
          if (tag_live(dest))
            bench.tag_reads_left[dest] = 0;
          if (tag_live(dest))
            bench.tag_released[dest] = 1'b1;
        end
      dispatch_all();
      bench.scheduler_on = 1'b1;
      drain();
    end

    // one entry rewritten at the edge after each issue and issued at the edge after each write
    for (int c = 0; c < CLUSTERS; c++)
      for (int n = 0; n < 10; n++) begin
        id = bench.make_op(c, opcode_t'($urandom_range(15, 0)), 1'($urandom_range(1, 0)), bench.random_immediate(),
                           values[$urandom_range(values.size() - 1, 0)],
                           values[$urandom_range(values.size() - 1, 0)], '0);
        bench.ops[id].slot = (c * 7 + 3) % PAYLOAD_ENTRIES;
      end
    drain();
    for (int id2 = bench.op_count - 10 * CLUSTERS; id2 < bench.op_count; id2++)
      if (bench.ops[id2].accept_edge != bench.ops[id2].dispatch_edge + 1)
        bench.fail($sformatf("%s was not issued at the edge after its dispatch write (edge %0d)", bench.describe(id2),
                             bench.ops[id2].dispatch_edge));
    final_checks();
  endtask

  // ---------------------------------------------------------------- power_up
  task automatic run_power_up();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int t = 0; t < ENTRIES; t++)
        expect_debug(c, tag_t'(t), '0);
      expect_debug(c, tag_t'(TAG_SPACE - 1), '0);
    end
    for (int c = 0; c < CLUSTERS; c++)
      expect_register(REG_PARITY_LOG + 8'(4 * c), '0);
    final_checks();
  endtask

  // ---------------------------------------------------------------- fresh_tags
  task automatic run_fresh_tags();
    tag_t previous;
    tag_t other;
    tag_t dest;
    tag_t stale;
    int   clusters [$];
    int   load;
    int   source;
    int   reader;
    int   consumer;
    bench.recycle_on = 1'b0;
    bench.scheduler_on = 1'b0;

    // back-to-back dependents, each reading tags written for the first time
    clusters = '{0, 0, 0, 1, 1, 3, 3, 3, 5, 2, 2, 4, 0, 5, 5, 1};
    previous = bench.take_tag(cycle);
    other    = bench.take_tag(cycle);
    void'(bench.make_op(0, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, previous));
    void'(bench.make_op(1, OP_ADDW, 1'b1, bench.random_immediate(), '0, '0, other));
    bench.tag_reads_left[other] = 100;
    foreach (clusters[n]) begin
      dest = bench.take_tag(cycle);
      void'(bench.make_op(clusters[n], bench.random_alu_opcode(), 1'b0, bench.random_immediate(), previous,
                          n % 4 == 0 ? other : previous, dest, 1'b1));
      if (n % 4 == 3)
        other = previous;
      previous = dest;
    end
    dispatch_all();
    bench.scheduler_on = 1'b1;
    drain();

    // bench.loads into fresh tags read from the load bus and by write-through
    for (int n = 0; n < 8; n++) begin
      load = bench.plan_load(n % LOAD_PORTS, cycle + 3, 1'b0, cycle);
      if (load >= 0) begin
        void'(bench.make_op(n % CLUSTERS, OP_ADD, 1'b0, '0, bench.loads[load].tag, bench.loads[load].tag, bench.take_tag(cycle)));
        void'(bench.make_op((n + 3) % CLUSTERS, OP_SUB, 1'b0, '0, bench.loads[load].tag, '0, '0));
      end
      wait_cycles(1);
    end
    drain();

    // load into a tag whose copies hold bad parity
    // The reader reaches R in the load's own cycle, so its operands come from
    // the file word with bad parity but E takes the load bus. Neither port may
    // report a parity error.
    for (int n = 0; n < 2; n++) begin
      source = 2 * n + 1;
      reader = (source + 2 + n) % CLUSTERS;
      stale  = bench.take_tag(cycle);
      if (stale == 0) begin
        bench.fail("bench: no free tag for the stale-parity load");
        break;
      end
      write_register(REG_PARITY_INJECT, 32'(1 << source));
      bench.inject_armed[source] = 1'b1;
      void'(bench.make_op(source, OP_LUI, 1'b0, bench.random_immediate(), '0, '0, stale));
      drain();
      if (!bench.copy_bad_parity[reader][stale])
        bench.fail($sformatf("bench: injected result of cluster %0d not marked", source));
      bench.renew_tag(stale, cycle);
      load     = bench.add_load(n, stale, bench.random_word(), '0, 2'd3, 1'b0, cycle + 8);
      consumer = bench.make_op(reader, n == 0 ? OP_ADD : OP_XOR, 1'b0, '0, stale, stale, '0);
      drain();
      if (bench.ops[consumer].first_r_cycle != bench.loads[load].cycle)
        bench.fail($sformatf("bench: reader of tag %0d in R at cycle %0d, its load on load_* at cycle %0d", stale,
                             bench.ops[consumer].first_r_cycle, bench.loads[load].cycle));
      expect_register(REG_PARITY_STATUS, '0);
      expect_register(REG_PARITY_LOG + 8'(4 * reader), '0);
      bench.tag_reads_left[stale] = 0;
      bench.tag_released[stale]   = 1'b1;
    end

    for (int c = 0; c < CLUSTERS; c++)
      expect_register(REG_PARITY_LOG + 8'(4 * c), '0);
    final_checks();
  endtask

  // ---------------------------------------------------------------- dead_tags
  task automatic run_dead_tags();
    tag_t value;
    tag_t busy;
    int   producer;
    int   consumer;
    int   base;

    // unused sources naming a peer's dest in P or R, every cluster in turn
    hold_unused_source_cases();

    value = bench.seed_value(0, cycle);
    bench.tag_reads_left[value] = PINNED;
    drain();
    for (int n = 0; n < 36; n++) begin
      int from;
      int to;
      from = $urandom_range(CLUSTERS - 1, 0);
      to   = (from + $urandom_range(CLUSTERS - 1, 1)) % CLUSTERS;
      busy = (n % 4 == 3) ? '0 : bench.take_tag(cycle);
      if (tag_live(busy))
        bench.tag_reads_left[busy] = 0;
      if (tag_live(busy))
        bench.tag_released[busy] = 1'b1;
      producer = bench.make_op(from, bench.random_alu_opcode(), 1'b0, bench.random_immediate(), value, value, busy);
      case (n % 4)
        0: consumer = bench.make_op(to, bench.random_alu_opcode(), 1'b1, bench.random_immediate(), value, busy, '0);
        1: consumer = bench.make_op(to, OP_LUI, 1'($urandom_range(1, 0)), bench.random_immediate(), busy, busy, '0);
        2: consumer = bench.make_op(to, bench.random_alu_opcode(), 1'b1, bench.random_immediate(), '0, busy, tag_t'(0));
        default: consumer = bench.make_op(to, bench.random_alu_opcode(), 1'b0, bench.random_immediate(), '0, '0, '0);
      endcase
      base = cycle + 6;
      bench.ops[producer].not_before = base;
      bench.ops[consumer].not_before = base + (n / 4) % 3;
      drain(100);
    end
    if (bench.holds_seen.sum() != 0)
      bench.fail($sformatf("dead_tags saw %0d holds", bench.holds_seen.sum()));
    final_checks();
  endtask

  // ---------------------------------------------------------------- registers
  task automatic run_registers();
    logic [7:0]  address;
    logic [3:0]  strobes [$];
    logic [31:0] data;
    tag_t        value;
    int          id;

    // reset values and the ID
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CLUSTER_ENABLE, 32'h3F);
    expect_register(REG_PARITY_STATUS, '0);
    expect_register(REG_DEBUG_CTRL, '0);
    expect_register(REG_DEBUG_DATA_LO, '0);
    expect_register(REG_DEBUG_DATA_HI, '0);
    for (int c = 0; c < CLUSTERS; c++) begin
      expect_register(REG_PARITY_LOG + 8'(4 * c), '0);
      expect_register(REG_HOLD_COUNT + 8'(4 * c), '0);
    end

    // every word of the map at its reset value, with random low address
    // bits; only unmapped words are written here
    for (int word = 0; word < 64; word++) begin
      address = {6'(word), 2'($urandom())};
      if (register_mapped(address)) begin
        expect_register(address, word == 0 ? ID_VALUE : word == 1 ? 32'h3F : '0);
      end else begin
        expect_register(address, '0, '1, RESP_SLVERR);
        write_register({6'(word), 2'($urandom())}, $urandom(), RESP_SLVERR);
      end
    end
    write_register(REG_ID, '0);
    expect_register(REG_ID, ID_VALUE);
    strobes = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    foreach (strobes[n]) begin
      bench.enable_known = '{default: 1'b0};
      write_register(REG_CLUSTER_ENABLE, '0, RESP_OKAY, strobes[n]);
      expect_register(REG_CLUSTER_ENABLE, 32'h3F);
      wait_cycles(4);
      bench.enable_known = '{default: 1'b1};
    end
    write_register(REG_CLUSTER_ENABLE, '1);
    expect_register(REG_CLUSTER_ENABLE, 32'h3F);

    // a disabled cluster accepts nothing and keeps its copy current
    value = bench.seed_value(0, cycle);
    drain();
    bench.enable_known[1] = 1'b0;
    write_register(REG_CLUSTER_ENABLE, 32'h3D);
    wait_cycles(4);
    bench.enable_known[1]  = 1'b1;
    bench.enable_expect[1] = 1'b0;
    expect_register(REG_CLUSTER_ENABLE, 32'h3D);
    bench.traffic_on       = 1'b1;
    bench.traffic_clusters = 6'b111101;
    wait_cycles(150);
    bench.traffic_on       = 1'b0;
    bench.traffic_clusters = '1;
    drain();
    for (int t = 1; t < ENTRIES; t += 5)
      expect_debug(1, tag_t'(t), bench.copy_value[1][t]);
    if (bench.queued(1) == 0)
      void'(bench.random_op(1, cycle, 0, 0, 1'b0));
    wait_cycles(20);
    bench.enable_known[1] = 1'b0;
    write_register(REG_CLUSTER_ENABLE, 32'h3F);
    wait_cycles(4);
    bench.enable_known[1]  = 1'b1;
    bench.enable_expect[1] = 1'b1;
    drain();
    for (int t = 1; t < ENTRIES; t++)
      if (bench.tag_allocated[t])
        void'(bench.make_op(1, OP_OR, 1'b0, '0, tag_t'(t), '0, '0));
    drain();

    // hold counters: holds from speculative issue, then cleared by a write
    for (int n = 0; n < 6; n++) begin
      int head;
      int tail;
      value = bench.seed_value(n, cycle);
      drain();
      bench.scheduler_on = 1'b0;
      bench.build_chain('{n, (n + 1) % CLUSTERS, (n + 3) % CLUSTERS}, 6, value, head, tail);
      dispatch_all();
      bench.scheduler_on = 1'b1;
      drain();
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      expect_register(REG_HOLD_COUNT + 8'(4 * c), 32'(bench.holds_seen[c]));
      write_register(REG_HOLD_COUNT + 8'(4 * c), $urandom(), RESP_OKAY, 4'($urandom_range(14, 0)));
      expect_register(REG_HOLD_COUNT + 8'(4 * c), 32'(bench.holds_seen[c]));
      if (c % 2 == 0) begin
        write_register(REG_HOLD_COUNT + 8'(4 * c), $urandom());
        bench.holds_seen[c] = 0;
      end
    end
    for (int c = 0; c < CLUSTERS; c++)
      expect_register(REG_HOLD_COUNT + 8'(4 * c), 32'(bench.holds_seen[c]));

    // debug reads of several copies, busy and range rules
    value = bench.seed_value(2, cycle);
    bench.tag_reads_left[value] = PINNED;
    drain();
    for (int c = 0; c < CLUSTERS; c++)
      expect_debug(c, value, bench.program_value[value]);
    write_register(REG_DEBUG_CTRL, debug_command(0, value), RESP_OKAY, 4'h7);
    expect_register(REG_DEBUG_CTRL, {1'b0, 1'b1, 1'b0, 14'd0, value, 5'd0, 3'd5});
    write_register(REG_DEBUG_DATA_LO, $urandom());
    write_register(REG_DEBUG_DATA_HI, $urandom());
    expect_register(REG_DEBUG_DATA_LO, bench.program_value[value][31:0]);
    expect_register(REG_DEBUG_DATA_HI, bench.program_value[value][63:32]);
    write_register(REG_DEBUG_CTRL, debug_command(6, value));
    expect_register(REG_DEBUG_CTRL, {1'b0, 1'b1, 1'b0, 14'd0, value, 5'd0, 3'd5});
    write_register(REG_DEBUG_CTRL, debug_command(7, value));
    expect_register(REG_DEBUG_CTRL, {1'b0, 1'b1, 1'b0, 14'd0, value, 5'd0, 3'd5});

    // parity injection, status and logs
    run_parity_checks();

    // same-cycle write and read
    run_write_read_meets();

    // address bits [1:0] select nothing
    expect_register(8'h03, ID_VALUE);
    expect_register(8'h2A, '0, '1, RESP_SLVERR);
    write_register(8'h4F, '1, RESP_SLVERR);
    bench.enable_known = '{default: 1'b0};
    write_register(8'h05, 32'h2F);
    expect_register(8'h06, 32'h2F);
    write_register(8'h07, 32'h3F);
    wait_cycles(4);
    bench.enable_known = '{default: 1'b1};
    expect_register(REG_CLUSTER_ENABLE, 32'h3F);

    // a clearing write and a hardware update in one cycle
    measure_perform_delay();
    run_clear_meets();

    // parity injection and debug reads at their same-cycle meets
    run_inject_readback();
    run_inject_rearm();
    run_debug_meets();
    run_debug_restart();
    final_checks(expected_parity_status);
  endtask

  // ---------------------------------------------------------------- write timing
  // A CLUSTER_ENABLE write performed in cycle x shows at issue_ready from
  // cycle x+2, which gives the cycle of every write from the cycle in which
  // it is presented on an idle bus.
  int perform_delay;

  task automatic measure_perform_delay();
    int first_low;
    bench.enable_known[5] = 1'b0;
    first_low = -1;
    fork
      axi_access(AXI_WRITE, REG_CLUSTER_ENABLE, 32'h1F);
      begin
        while (first_low < 0 && cycle < write_present_cycle + 100) begin
          @(negedge clk);
          if (issue_ready[5] !== 1'b1)
            first_low = cycle;
        end
      end
    join
    perform_delay = first_low - 2 - write_present_cycle;
    $display("AXI write presented in cycle %0d, performed in cycle %0d", write_present_cycle, first_low - 2);
    if (first_low < 0)
      bench.fail("CLUSTER_ENABLE write never lowered issue_ready");
    write_register(REG_CLUSTER_ENABLE, 32'h3F);
    wait_cycles(4);
    bench.enable_known[5] = 1'b1;
  endtask

  // Returns just ahead of the drive point of cycle present (an axi_clk cycle),
  // or at it when the last transfer ended there.
  task automatic wait_for_drive_point(input int present);
    if (cycle > present || (cycle == present && $realtime != last_drive_point))
      bench.fail($sformatf("bench: drive point of cycle %0d already passed in cycle %0d", present, cycle));
    while (cycle < present - 1)
      @(negedge clk);
  endtask

  // Presents a write in a chosen drive-point cycle of an idle bus.
  task automatic write_in_cycle(input int present, input logic [7:0] address, input logic [31:0] data);
    while (cycle < present - 2)
      @(negedge clk);
    axi_access(AXI_WRITE, address, data);
    if (write_present_cycle != present)
      bench.fail($sformatf("bench: write presented in cycle %0d, planned for %0d", write_present_cycle, present));
    if (!write_completed || write_response !== RESP_OKAY)
      bench.fail($sformatf("clearing write to %02h: done %b response %b", address, write_completed, write_response));
  endtask

  // A clear performed in cycle P wins over a hold counted in P, and loses to
  // a parity error in P. Sweeping a hold, a logged error (on one port and on
  // both) and a status error across the clear therefore moves the first
  // counted hold exactly one cycle after the first error that survives,
  // whatever P is: h* = e* + 1.
  task automatic run_clear_meets();
    localparam int SWEEP = 7;
    tag_t        value;
    tag_t        bad;
    tag_t        dest;
    int          present;
    int          aim;
    int          producer;
    int          consumer;
    logic [31:0] data;
    int          event_cycle [4][SWEEP];
    bit          survived    [4][SWEEP];
    int          first       [4];
    value = bench.seed_value(0, cycle);
    bench.tag_reads_left[value] = PINNED;
    drain();
    write_register(REG_PARITY_INJECT, 32'h1);
    bench.inject_armed[0] = 1'b1;
    wait_cycles(6);
    bad = bench.take_tag(cycle);
    bench.tag_reads_left[bad] = PINNED;
    void'(bench.make_op(0, OP_XOR, 1'b1, bench.random_immediate(), value, '0, bad));
    drain();

    for (int n = 0; n < SWEEP; n++) begin
      for (int kind = 0; kind < 4; kind++) begin
        // an old error in the log, so that a clear shows
        if (kind == 1 || kind == 3) begin
          void'(bench.make_op(3, OP_ADD, 1'b0, '0, bad, value, '0));
          drain();
        end
        @(negedge clk);
        present = cycle + 12 + (cycle % 2 == 0 ? 1 : 0);
        aim     = present + perform_delay + n - SWEEP / 2;
        if (kind == 0) begin
          dest     = bench.take_tag(cycle);
          producer = bench.make_op(1, OP_ADD, 1'b1, '0, value, '0, dest);
          consumer = bench.make_op(2, OP_SUB, 1'b0, '0, dest, value, '0, 1'b1);
          bench.tag_released[dest]       = 1'b1;
          bench.ops[producer].not_before = aim - 2;
          bench.ops[consumer].not_before = aim - 1;
        end else if (kind == 3) begin
          consumer = bench.make_op(3, OP_OR, 1'b0, '0, bad, bad, '0);
          bench.ops[consumer].not_before = aim - 2;
        end else begin
          consumer = bench.make_op(kind == 1 ? 3 : 4, OP_ADD, 1'b0, '0, bad, value, '0);
          bench.ops[consumer].not_before = aim - 2;
        end
        write_in_cycle(present, kind == 0 ? REG_HOLD_COUNT + 8'd8 : kind == 2 ? REG_PARITY_STATUS : REG_PARITY_LOG + 8'd12,
                       kind == 2 ? 32'h10 : '0);
        drain();
        // the hold is in the first R cycle, the parity error in E
        event_cycle[kind][n] = bench.ops[consumer].first_r_cycle + (kind == 0 ? 0 : 1);
        if (event_cycle[kind][n] != aim)
          bench.fail($sformatf("bench: meet event in cycle %0d, planned for %0d", event_cycle[kind][n], aim));
        case (kind)
          0: begin
            read_register(REG_HOLD_COUNT + 8'd8, data);
            if (data > 1)
              bench.fail($sformatf("HOLD_COUNT_2 reads %0d after one hold around its clear", data));
            survived[kind][n]   = data == 1;
            bench.holds_seen[2] = data;
          end
          1: begin
            read_register(REG_PARITY_LOG + 8'd12, data);
            if (data !== '0 && data !== {1'b1, 1'b0, 21'd0, 1'b0, 1'b0, bad})
              bench.fail($sformatf("PARITY_LOG_3 reads %08h around its clear", data));
            survived[kind][n] = data[31];
          end
          default: begin
            read_register(REG_PARITY_STATUS, data);
            if (data[5:0] !== {2'b00, data[4], 1'b1, 3'b000})
              bench.fail($sformatf("PARITY_STATUS reads %08h around a W1C of bit 4", data));
            survived[kind][n] = data[4];
          end
          3: begin
            read_register(REG_PARITY_LOG + 8'd12, data);
            if (data !== '0 && data !== {1'b1, 1'b1, 21'd0, 1'b0, 1'b0, bad})
              bench.fail($sformatf("PARITY_LOG_3 reads %08h around its clear, with both ports in error", data));
            survived[kind][n] = data[31];
          end
        endcase
      end
    end

    // each sweep must switch once, from cleared to kept
    for (int kind = 0; kind < 4; kind++) begin
      first[kind] = -1;
      for (int n = 0; n < SWEEP; n++) begin
        if (survived[kind][n] && first[kind] < 0)
          first[kind] = n;
        if (!survived[kind][n] && first[kind] >= 0)
          bench.fail($sformatf("clear meet %0d: not monotonic at step %0d", kind, n));
      end
      if (first[kind] <= 0 || !survived[kind][SWEEP - 1])
        bench.fail($sformatf("clear meet %0d: the sweep did not cross the clear (first kept step %0d)", kind,
                             first[kind]));
    end
    $display("clear meets: first counted hold at step %0d, first kept log error at %0d (%0d with both ports), status error at %0d",
             first[0], first[1], first[3], first[2]);
    if (first[0] != first[1] + 1 || first[2] != first[1] || first[3] != first[1])
      bench.fail($sformatf("clear meets: hold step %0d, log step %0d and %0d, status step %0d, expected %0d, %0d, %0d, %0d",
                           first[0], first[1], first[3], first[2], first[1] + 1, first[1], first[1], first[1]));
    bench.tag_reads_left[bad] = 0;
    bench.tag_released[bad]   = 1'b1;
    write_register(REG_PARITY_STATUS, '1);
    write_register(REG_PARITY_LOG + 8'd12, '0);
    expected_parity_status = '0;
  endtask

  // The debug slot of a read started in cycle x is the issue slot of cycle
  // x+2, or x+3 after a hold in x+2: issue_ready is low there and high in the
  // cycles around it.
  function automatic void check_debug_slot(int cluster, int start, bit held);
    int slot;
    slot = start + 2 + int'(held);
    if (bench.ready_history[slot][cluster] !== 1'b0 || bench.ready_history[slot - 2][cluster] !== 1'b1 ||
        bench.ready_history[slot + 1][cluster] !== 1'b1 || (!held && bench.ready_history[slot - 1][cluster] !== 1'b1))
      bench.fail($sformatf("cluster %0d issue_ready %b in cycles %0d to %0d around a debug slot planned in cycle %0d",
                           cluster, {bench.ready_history[slot - 2][cluster], bench.ready_history[slot - 1][cluster],
                                     bench.ready_history[slot][cluster], bench.ready_history[slot + 1][cluster]},
                           slot - 2, slot + 1, slot));
  endfunction

  // ---------------------------------------------------------------- injection meets
  // The read-back bit of cluster 5 clears when its injected result leaves the
  // spine register in cycle s, and a write performed in s wins. A second
  // write performed in s-1, s or s+1 leaves the bit at 0, 1 and 1, and its
  // injection goes to the cluster's next result.
  task automatic run_inject_readback();
    localparam int SOURCE = 5;
    tag_t        value;
    tag_t        first_tag;
    tag_t        second_tag;
    int          present;
    int          departure;
    int          id;
    logic [31:0] data;
    value = bench.seed_value(0, cycle);
    bench.tag_reads_left[value] = PINNED;
    drain();
    for (int step = -1; step <= 1; step++) begin
      write_register(REG_PARITY_INJECT, 32'(1 << SOURCE));
      bench.inject_armed[SOURCE] = 1'b1;
      wait_cycles(4);
      @(negedge clk);
      present   = cycle + 16 + (cycle % 2 == 0 ? 1 : 0);
      departure = present + perform_delay - step;
      first_tag = bench.take_tag(cycle);
      id        = bench.make_op(SOURCE, OP_XOR, 1'b1, bench.random_immediate(), value, '0, first_tag);
      bench.ops[id].not_before = departure - 4;
      write_in_cycle(present, REG_PARITY_INJECT, 32'(1 << SOURCE));
      drain();
      if (bench.ops[id].result_cycle != departure)
        bench.fail($sformatf("bench: injected result in the spine register in cycle %0d, planned for %0d",
                             bench.ops[id].result_cycle, departure));
      read_register(REG_PARITY_INJECT, data);
      if (data !== (step >= 0 ? 32'(1 << SOURCE) : '0))
        bench.fail($sformatf("PARITY_INJECT reads %08h after a write performed %0d cycles after the injected result left",
                             data, step));

      second_tag = bench.take_tag(cycle);
      bench.inject_armed[SOURCE] = 1'b1;
      void'(bench.make_op(SOURCE, OP_AND, 1'b1, bench.random_immediate(), value, '0, second_tag));
      drain();
      expect_register(REG_PARITY_INJECT, '0);
      expect_debug(0, first_tag, bench.program_value[first_tag], 1'b1);
      expect_debug(1, second_tag, bench.program_value[second_tag], 1'b1);
      bench.tag_reads_left[first_tag]  = 0;
      bench.tag_released[first_tag]    = 1'b1;
      bench.tag_reads_left[second_tag] = 0;
      bench.tag_released[second_tag]   = 1'b1;
    end
    bench.tag_reads_left[value] = 0;
    bench.tag_released[value]   = 1'b1;
  endtask

  // Results A, B and C of cluster 4 are accepted at consecutive edges, with
  // A injected, and a second request is swept across them. While the flag
  // is armed the request merges with A's, in the cycle A uses the flag it
  // arms it again (B inverted), and later it inverts the next result after
  // its arrival (C, or the result D issued afterwards). Over the sweep the
  // inverted result therefore goes: none, B, C, D.
  task automatic run_inject_rearm();
    localparam int SOURCE = 4;
    localparam int SWEEP  = 7;
    tag_t  value;
    tag_t  tags [4];
    int    ids  [4];
    int    hit  [SWEEP];
    int    present;
    int    start;
    int    first;
    word_t data;
    bit    parity_error;
    string pattern;
    value = bench.seed_value(1, cycle);
    bench.tag_reads_left[value] = PINNED;
    drain();
    for (int step = 0; step < SWEEP; step++) begin
      write_register(REG_PARITY_INJECT, 32'(1 << SOURCE));
      bench.inject_armed[SOURCE] = 1'b1;
      wait_cycles(4);
      @(negedge clk);
      present = cycle + 16 + (cycle % 2 == 0 ? 1 : 0);
      start   = present + perform_delay + 1 - step;
      for (int i = 0; i < 3; i++) begin
        tags[i] = bench.take_tag(cycle);
        ids[i]  = bench.make_op(SOURCE, OP_ADD, 1'b1, bench.random_immediate(), value, '0, tags[i]);
        bench.ops[ids[i]].not_before = start + i;
      end
      write_in_cycle(present, REG_PARITY_INJECT, 32'(1 << SOURCE));
      drain();
      tags[3] = bench.take_tag(cycle);
      ids[3]  = bench.make_op(SOURCE, OP_OR, 1'b1, bench.random_immediate(), value, '0, tags[3]);
      drain();
      for (int i = 0; i < 3; i++)
        if (bench.ops[ids[i]].accept_edge != start + i)
          bench.fail($sformatf("bench: result %0d of the injection sweep accepted at edge %0d, planned for %0d", i,
                               bench.ops[ids[i]].accept_edge, start + i));
      hit[step] = 0;
      for (int i = 0; i < 4; i++) begin
        debug_read(0, tags[i], data, parity_error);
        if (data !== bench.program_value[tags[i]])
          bench.fail($sformatf("debug read of tag %0d: %016h, expected %016h", tags[i], data,
                               bench.program_value[tags[i]]));
        if (i == 0 && !parity_error)
          bench.fail("the injected result A of the sweep has good parity");
        if (i > 0 && parity_error) begin
          if (hit[step] != 0)
            bench.fail($sformatf("injection sweep step %0d: results %0d and %0d inverted", step, hit[step], i));
          hit[step] = i;
        end
      end
      expect_register(REG_PARITY_INJECT, '0);
      for (int i = 0; i < 4; i++) begin
        bench.tag_reads_left[tags[i]] = 0;
        bench.tag_released[tags[i]]   = 1'b1;
      end
    end

    // none, then B, C and D for the rest, with at least one step of each
    pattern = "";
    first   = -1;
    for (int step = 0; step < SWEEP; step++) begin
      pattern = {pattern, hit[step] == 0 ? "-" : string'(8'("A" + hit[step]))};
      if (first < 0 && hit[step] != 0)
        first = step;
    end
    $display("injection sweep, A accepted from 1 cycle after to %0d before the request is performed: %s", SWEEP - 2,
             pattern);
    if (first < 1 || first + 2 >= SWEEP)
      bench.fail($sformatf("injection sweep %s: no merged step or no late step", pattern));
    else
      for (int step = first; step < SWEEP; step++)
        if (hit[step] != (step - first + 1 < 3 ? step - first + 1 : 3))
          bench.fail($sformatf("injection sweep %s: step %0d inverts the wrong result", pattern, step));
    bench.tag_reads_left[value] = 0;
    bench.tag_released[value]   = 1'b1;
  endtask

  // ---------------------------------------------------------------- debug meets
  // The R cycle of a debug read started in cycle x is x+4. A bus writes the
  // tag one cycle before, in, or one cycle after it: the own W bus, a spine
  // bus or a load bus. The old word has inverted parity in every copy, so
  // only a read of the stored old word reports an error.
  task automatic run_debug_meets();
    localparam int TARGET = 2;
    tag_t  value;
    tag_t  tag;
    word_t old_value;
    word_t data;
    bit    parity_error;
    int    present;
    int    planned;
    int    id;
    value = bench.seed_value(0, cycle);
    bench.tag_reads_left[value] = PINNED;
    drain();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -1; offset <= 1; offset++) begin
        write_register(REG_PARITY_INJECT, 32'h10);
        bench.inject_armed[4] = 1'b1;
        tag = bench.take_tag(cycle);
        bench.tag_reads_left[tag] = PINNED;
        void'(bench.make_op(4, OP_XOR, 1'b1, bench.random_immediate(), value, '0, tag));
        drain();
        old_value = bench.program_value[tag];

        bench.renew_tag(tag, cycle);
        @(negedge clk);
        present = cycle + 16 + (cycle % 2 == 0 ? 1 : 0);
        planned = present + perform_delay + 4 + offset;
        case (kind)
          0: begin
            id = bench.make_op(TARGET, OP_ADD, 1'b1, bench.random_immediate(), value, '0, tag);
            bench.ops[id].not_before = planned - 3;
          end
          1: begin
            id = bench.make_op(TARGET + 1, OP_SUB, 1'b1, bench.random_immediate(), value, '0, tag);
            bench.ops[id].not_before = planned - 4;
          end
          default:
            id = bench.add_load(offset == 0 ? 1 : 0, tag, bench.random_word(), 3'd0, 2'd3, 1'b0, planned - 1);
        endcase
        bench.debug_owed[TARGET]++;
        write_in_cycle(present, REG_DEBUG_CTRL, debug_command(TARGET, tag));
        debug_wait(TARGET, tag, data, parity_error);
        drain();
        check_debug_slot(TARGET, present + perform_delay, 1'b0);
        if (kind < 2 && bench.ops[id].accept_edge != bench.ops[id].not_before)
          bench.fail($sformatf("bench: writer of tag %0d accepted at edge %0d, planned for %0d", tag,
                               bench.ops[id].accept_edge, bench.ops[id].not_before));
        if (offset <= 0 && (data !== bench.program_value[tag] || parity_error))
          bench.fail($sformatf("debug read of tag %0d written %0d cycles after its R cycle by bus kind %0d: %016h error %b, expected %016h 0",
                               tag, offset, kind, data, parity_error, bench.program_value[tag]));
        if (offset > 0 && (data !== old_value || !parity_error))
          bench.fail($sformatf("debug read of tag %0d written the cycle after its R cycle by bus kind %0d: %016h error %b, expected %016h 1",
                               tag, kind, data, parity_error, old_value));
        bench.tag_reads_left[tag] = 0;
        bench.tag_released[tag]   = 1'b1;
      end
    bench.tag_reads_left[value] = 0;
    bench.tag_released[value]   = 1'b1;
  endtask

  // A DEBUG_CTRL write performed in the cycle a debug read completes is
  // ignored, and one performed in the next cycle starts a read. For a start
  // performed in cycle x the read completes in cycle x+5, or in x+6 when the
  // cluster holds as the request arrives; the second write is performed in
  // cycle x+6 in both cases.
  task automatic run_debug_restart();
    localparam int FIRST  = 1;
    localparam int SECOND = 3;
    tag_t  first_tag;
    tag_t  second_tag;
    tag_t  dest;
    int    present;
    int    start;
    int    producer;
    int    consumer;
    word_t data;
    bit    parity_error;
    first_tag  = bench.seed_value(0, cycle);
    second_tag = bench.seed_value(5, cycle);
    bench.tag_reads_left[first_tag]  = PINNED;
    bench.tag_reads_left[second_tag] = PINNED;
    drain();
    for (int held = 0; held < 2; held++) begin
      @(negedge clk);
      present  = cycle + 16 + (cycle % 2 == 0 ? 1 : 0);
      start    = present + perform_delay;
      consumer = -1;
      if (held) begin
        dest     = bench.take_tag(cycle);
        producer = bench.make_op(0, OP_ADD, 1'b1, '0, first_tag, '0, dest);
        consumer = bench.make_op(FIRST, OP_SUB, 1'b0, '0, dest, first_tag, '0, 1'b1);
        bench.tag_released[dest]       = 1'b1;
        bench.ops[producer].not_before = start;
        bench.ops[consumer].not_before = start + 1;
      end
      bench.debug_owed[FIRST]++;
      if (!held)
        bench.debug_owed[SECOND]++;
      axi_eager = 1'b1;
      write_in_cycle(present, REG_DEBUG_CTRL, debug_command(FIRST, first_tag));
      wait_for_drive_point(present + 6);
      axi_access(AXI_WRITE, REG_DEBUG_CTRL, debug_command(SECOND, second_tag));
      axi_eager = 1'b0;
      if (write_present_cycle != present + 6 || !write_completed || write_response !== RESP_OKAY)
        bench.fail($sformatf("bench: second DEBUG_CTRL write presented in cycle %0d, planned for %0d, response %b",
                             write_present_cycle, present + 6, write_response));
      if (held) begin
        debug_wait(FIRST, first_tag, data, parity_error);
        if (data !== bench.program_value[first_tag])
          bench.fail($sformatf("debug read of tag %0d: %016h, expected %016h", first_tag, data,
                               bench.program_value[first_tag]));
      end else begin
        debug_wait(SECOND, second_tag, data, parity_error);
        if (data !== bench.program_value[second_tag])
          bench.fail($sformatf("debug read of tag %0d started in the cycle after the last one completed: %016h, expected %016h",
                               second_tag, data, bench.program_value[second_tag]));
        if (bench.debug_owed[FIRST] != 0)
          bench.fail($sformatf("debug read of cluster %0d: no issue bubble", FIRST));
      end
      drain();
      check_debug_slot(FIRST, start, held);
      if (!held)
        check_debug_slot(SECOND, start + 6, 1'b0);
      if (held && (bench.ops[consumer].first_r_cycle != start + 2 || bench.ops[consumer].holds != 1))
        bench.fail($sformatf("bench: %s held %0d times from cycle %0d, planned once in cycle %0d",
                             bench.describe(consumer), bench.ops[consumer].holds, bench.ops[consumer].first_r_cycle,
                             start + 2));
    end
    bench.tag_reads_left[first_tag]  = 0;
    bench.tag_released[first_tag]    = 1'b1;
    bench.tag_reads_left[second_tag] = 0;
    bench.tag_released[second_tag]   = 1'b1;
  endtask

  logic [CLUSTERS-1:0] expected_parity_status;

  // Injects a bad parity in one cluster's next result and reads it back from
  // the file in two other clusters, one on each read port.
  task automatic run_parity_checks();
    tag_t  value;
    tag_t  bad;
    word_t bad_value;
    int    source;
    int    port0;
    int    port1;
    expected_parity_status = '0;
    value = bench.seed_value(0, cycle);
    bench.tag_reads_left[value] = PINNED;
    drain();
    for (int n = 0; n < 3; n++) begin
      source = (2 * n + 1) % CLUSTERS;
      port0  = (source + 1) % CLUSTERS;
      port1  = (source + 2) % CLUSTERS;
      write_register(REG_PARITY_INJECT, '1, RESP_OKAY, 4'($urandom_range(14, 0)));
      expect_register(REG_PARITY_INJECT, '0);
      write_register(REG_PARITY_INJECT, 32'(1 << source));
      bench.inject_armed[source] = 1'b1;
      expect_register(REG_PARITY_INJECT, 32'(1 << source));
      bad = bench.take_tag(cycle);
      bench.tag_reads_left[bad] = PINNED;
      void'(bench.make_op(source, OP_XOR, 1'b1, bench.random_immediate(), value, '0, bad));
      drain();
      expect_register(REG_PARITY_INJECT, '0);
      bad_value = bench.program_value[bad];
      if (!bench.copy_bad_parity[port0][bad])
        bench.fail($sformatf("bench: injected result of cluster %0d not marked", source));
      expect_debug(port1, bad, bad_value, 1'b1);
      void'(bench.make_op(port0, OP_ADD, 1'b0, '0, bad, value, '0));
      drain();
      void'(bench.make_op(port1, OP_ADD, 1'b0, '0, value, bad, '0));
      drain();
      expected_parity_status[port0] = 1'b1;
      expected_parity_status[port1] = 1'b1;
      expect_register(REG_PARITY_STATUS, 32'(expected_parity_status));
      expect_register(REG_PARITY_LOG + 8'(4 * port0), {1'b1, 1'b0, 21'd0, 1'b0, 1'b0, bad});
      expect_register(REG_PARITY_LOG + 8'(4 * port1), {1'b1, 1'b0, 21'd0, 1'b1, 1'b0, bad});
      // a second error sets overflow and keeps the first
      void'(bench.make_op(port0, OP_AND, 1'b1, '1, bad, '0, '0));
      drain();
      expect_register(REG_PARITY_LOG + 8'(4 * port0), {1'b1, 1'b1, 21'd0, 1'b0, 1'b0, bad});
      // the log clears on any write, the status bit on a write of one, both
      // with all four strobes only
      write_register(REG_PARITY_LOG + 8'(4 * port0), '0, RESP_OKAY, 4'($urandom_range(14, 0)));
      write_register(REG_PARITY_STATUS, '1, RESP_OKAY, 4'($urandom_range(14, 0)));
      expect_register(REG_PARITY_LOG + 8'(4 * port0), {1'b1, 1'b1, 21'd0, 1'b0, 1'b0, bad});
      expect_register(REG_PARITY_STATUS, 32'(expected_parity_status));
      write_register(REG_PARITY_LOG + 8'(4 * port0), '0);
      expect_register(REG_PARITY_LOG + 8'(4 * port0), '0);
      write_register(REG_PARITY_STATUS, 32'(1 << port1));
      expected_parity_status[port1] = 1'b0;
      expect_register(REG_PARITY_STATUS, 32'(expected_parity_status));
      write_register(REG_PARITY_LOG + 8'(4 * port1), '1);
      expect_register(REG_PARITY_LOG + 8'(4 * port1), '0);
      // both ports in one cycle: port 0 is logged with overflow, into an
      // empty log and into one that already holds an error
      void'(bench.make_op(port0, OP_OR, 1'b0, '0, bad, bad, '0));
      drain();
      expect_register(REG_PARITY_LOG + 8'(4 * port0), {1'b1, 1'b1, 21'd0, 1'b0, 1'b0, bad});
      void'(bench.make_op(port1, OP_ADD, 1'b0, '0, value, bad, '0));
      void'(bench.make_op(port1, OP_XOR, 1'b0, '0, bad, bad, '0));
      drain();
      expect_register(REG_PARITY_LOG + 8'(4 * port1), {1'b1, 1'b1, 21'd0, 1'b1, 1'b0, bad});
      expected_parity_status[port1] = 1'b1;
      bench.tag_reads_left[bad] = 0;
      bench.tag_released[bad]   = 1'b1;
    end
    write_register(REG_PARITY_STATUS, '1);
    expected_parity_status = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      write_register(REG_PARITY_LOG + 8'(4 * c), $urandom());
      expect_register(REG_PARITY_LOG + 8'(4 * c), '0);
    end
    expect_register(REG_PARITY_STATUS, '0);

    // errors in two clusters in one cycle, each in its own log and status bit
    bad = bench.take_tag(cycle);
    bench.tag_reads_left[bad] = PINNED;
    write_register(REG_PARITY_INJECT, 32'h4);
    bench.inject_armed[2] = 1'b1;
    void'(bench.make_op(2, OP_XOR, 1'b1, bench.random_immediate(), value, '0, bad));
    drain();
    port0 = bench.make_op(0, OP_ADD, 1'b0, '0, bad, value, '0);
    port1 = bench.make_op(4, OP_SUB, 1'b0, '0, value, bad, '0);
    bench.ops[port0].not_before = cycle + 8;
    bench.ops[port1].not_before = cycle + 8;
    drain();
    if (bench.ops[port0].accept_edge != bench.ops[port1].accept_edge)
      bench.fail($sformatf("bench: readers of tag %0d accepted at edges %0d and %0d", bad, bench.ops[port0].accept_edge,
                           bench.ops[port1].accept_edge));
    expect_register(REG_PARITY_STATUS, 32'h11);
    expect_register(REG_PARITY_LOG, {1'b1, 1'b0, 21'd0, 1'b0, 1'b0, bad});
    expect_register(REG_PARITY_LOG + 8'd16, {1'b1, 1'b0, 21'd0, 1'b1, 1'b0, bad});
    write_register(REG_PARITY_STATUS, 32'h11);
    write_register(REG_PARITY_LOG, '0);
    write_register(REG_PARITY_LOG + 8'd16, '0);
    expect_register(REG_PARITY_STATUS, '0);
    bench.tag_reads_left[bad] = 0;
    bench.tag_released[bad]   = 1'b1;
  endtask

  task automatic run_write_read_meets();
    int write_edge;
    int read_edge;
    for (int n = 0; n < 4; n++) begin
      logic [7:0] read_address;
      read_address = n < 2 ? REG_CLUSTER_ENABLE : REG_ID;
      bench.enable_known = '{default: 1'b0};
      axi_access(AXI_WRITE_AND_READ, REG_CLUSTER_ENABLE, 32'h3F, 4'hF, 0, read_address);
      write_edge = write_taken_edge;
      read_edge  = read_taken_edge;
      bench.enable_known = '{default: 1'b1};
      if (!write_completed || !read_completed || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
        bench.fail("AXI write and read in one cycle did not both complete with OKAY");
      if (read_edge <= write_edge)
        bench.fail($sformatf("AXI read taken at edge %0d, not after the write at edge %0d", read_edge, write_edge));
      if (read_data !== (n < 2 ? 32'h3F : ID_VALUE))
        bench.fail($sformatf("AXI read after a same-cycle write returned %08h", read_data));
    end

    // a read presented with the first half of a write waits until the write
    // is done, and the write keeps its own address
    for (int order = 1; order <= 2; order++) begin
      bench.enable_known = '{default: 1'b0};
      axi_access(AXI_WRITE_AND_READ, REG_CLUSTER_ENABLE, 32'h1F << (order - 1), 4'hF, order, REG_ID, 1'b0, RESP_OKAY,
                 1'b0, '0, '1, 3);
      if (!write_completed || !read_completed || write_response !== RESP_OKAY || read_response !== RESP_OKAY ||
          read_data !== ID_VALUE)
        bench.fail($sformatf("AXI read presented with half a write: write %b %b, read %b %b %08h", write_completed,
                             write_response, read_completed, read_response, read_data));
      if (read_taken_edge <= write_taken_edge)
        bench.fail($sformatf("AXI read taken at edge %0d, not after the write at edge %0d", read_taken_edge,
                             write_taken_edge));
      expect_register(REG_CLUSTER_ENABLE, 32'h1F << (order - 1) & 32'h3F);
      write_register(REG_CLUSTER_ENABLE, 32'h3F);
      wait_cycles(4);
      bench.enable_known = '{default: 1'b1};
    end
  endtask

  // ---------------------------------------------------------------- reset_core
  // Core resets in traffic, four with something in flight on the AXI side:
  // a write after a debug read start, a DEBUG_CTRL write, a read, and a write
  // with only its address taken, and one with the bus idle. Around each, the last dispatch the clusters
  // take is parked and issued at the first accepted edge, dispatch and loads
  // are presented in the first cycles taken, and an AXI access is presented
  // when the ready outputs may first rise.
  task automatic run_reset_core();
    int         length;
    int         target;
    int         taken_mark;
    int         first_axi_edge;
    int         release_at;
    int         present;
    logic [7:0] address;
    tag_t       bad;
    word_t      data;
    bit         parity_error;
    for (int n = 0; n < 5; n++) begin
      length = n == 2 ? 9 : CLUSTER_RESET_DEPTH + 2;
      target = (n + 2) % CLUSTERS;
      bench.traffic_clusters = n == 4 ? 6'b111110 : 6'b111111;
      bench.traffic_on       = 1'b1;
      wait_cycles(60);
      if (n == 4) begin
        // a logged parity error and an injection still armed in cluster 0,
        // which the reset must clear; the tag is taken in traffic, so its
        // producer is added at once
        write_register(REG_PARITY_INJECT, 32'h1);
        bench.inject_armed[0] = 1'b1;
        bad = bench.take_tag(cycle);
        bench.tag_reads_left[bad] = PINNED;
        void'(bench.make_op(0, OP_XOR, 1'b1, bench.random_immediate(), '0, '0, bad));
        wait_written(bad);
        wait_done(bench.make_op(1, OP_ADD, 1'b0, '0, bad, '0, '0));
        expect_register(REG_PARITY_STATUS, 32'h2, 32'h2);
        expect_register(REG_PARITY_LOG + 8'd4, {1'b1, 31'd0}, {1'b1, 31'd0});
        write_register(REG_PARITY_INJECT, 32'h1);
        bench.inject_armed[0] = 1'b1;
        expect_register(REG_PARITY_INJECT, 32'h1);
      end
      if (n == 0) begin
        bench.debug_owed[target]++;
        write_register(REG_DEBUG_CTRL, debug_command(target, 5));
      end
      bench.enable_known       = '{default: 1'b0};
      bench.enable_after_reset = n == 3 ? 6'b101111 : 6'b111111;
      bench.release_edge       = -1;
      axi_eager                = 1'b1;
      address = n == 1 ? REG_DEBUG_CTRL : n == 2 ? REG_DEBUG_DATA_LO : REG_CLUSTER_ENABLE;
      if (n == 1)
        bench.debug_owed[target]++;
      taken_mark = n == 2 ? read_taken_edge : write_taken_edge;
      if (n == 4) begin
        bench.reset_probes_on = 1'b1;
        bench.core_reset_left = length;
      end else fork
        axi_access(n == 2 ? AXI_READ : AXI_WRITE, address, n == 0 ? 32'h1E : n == 1 ? debug_command(target, 9) : 32'h2F,
                   4'hF, n == 3 ? 1 : 0, '0, 1'b0, RESP_OKAY, 1'b0, '0, '1, n == 3 ? 12 : 0);
        begin
          if (n == 3) begin
            while (s_axi_awvalid !== 1'b1 || s_axi_awready !== 1'b1)
              @(negedge clk);
          end else begin
            while ((n == 2 ? read_taken_edge : write_taken_edge) == taken_mark)
              @(negedge clk);
          end
          wait_cycles(n % 3);
          bench.reset_probes_on = 1'b1;
          bench.core_reset_left = length;
        end
      join
      axi_eager = 1'b0;
      if (n == 2) begin
        if (!read_completed)
          bench.fail("AXI read in flight at the core reset got no response");
        else if (read_response === RESP_SLVERR && read_data !== '0)
          bench.fail($sformatf("AXI read ended by the core reset returned %08h with SLVERR", read_data));
        else if (read_response !== RESP_SLVERR && read_response !== RESP_OKAY)
          bench.fail($sformatf("AXI read in flight at the core reset answered %b", read_response));
      end else if (n == 3) begin
        if (!write_completed || write_response !== RESP_OKAY)
          bench.fail($sformatf("AXI write with its address taken before the core reset: done %b response %b",
                               write_completed, write_response));
      end else if (n != 4) begin
        if (!write_completed)
          bench.fail("AXI write in flight at the core reset got no response");
        else if (write_response !== RESP_SLVERR && write_response !== RESP_OKAY)
          bench.fail($sformatf("AXI write in flight at the core reset answered %b", write_response));
      end

      // First AXI access: the ready outputs rise at the first axi_clk edge q
      // at or after r+2, so a write presented in the axi_clk cycle from q is
      // taken at q+2 and a read at q+4. A master still busy with the
      // transfer ended by the reset presents at its next drive point instead.
      while (bench.release_edge < 0)
        @(negedge clk);
      release_at     = bench.release_edge;
      first_axi_edge = release_at + 2 + (release_at % 2 == 0 ? 1 : 0);
      if (n != 3) begin
        if (n == 2 || n == 4) begin
          present = first_axi_edge;
        end else begin
          present = cycle > first_axi_edge ? cycle + (cycle % 2 == 0 ? 1 : 0) : first_axi_edge;
          if (present != first_axi_edge)
            $display("reset %0d: AXI master busy until cycle %0d, first access presented in cycle %0d, not %0d", n, cycle,
                     present, first_axi_edge);
        end
        wait_for_drive_point(present);
        if (n % 2 == 0) begin
          axi_access(AXI_WRITE, REG_CLUSTER_ENABLE, 32'h3F);
          if (!write_completed || write_response !== RESP_OKAY)
            bench.fail($sformatf("first AXI write after the core reset: done %b response %b", write_completed,
                                 write_response));
          if (write_present_cycle != present || write_taken_edge != present + 2)
            bench.fail($sformatf("first AXI write after core reset %0d presented in cycle %0d, taken at edge %0d, expected %0d and %0d",
                                 n, write_present_cycle, write_taken_edge, present, present + 2));
        end else begin
          axi_access(AXI_READ, REG_ID);
          if (!read_completed || read_response !== RESP_OKAY || read_data !== ID_VALUE)
            bench.fail($sformatf("first AXI read after the core reset: done %b response %b data %08h", read_completed,
                                 read_response, read_data));
          if (read_present_cycle != present || read_taken_edge != present + 4)
            bench.fail($sformatf("first AXI read after core reset %0d presented in cycle %0d, taken at edge %0d, expected %0d and %0d",
                                 n, read_present_cycle, read_taken_edge, present, present + 4));
        end
      end
      expect_register(REG_CLUSTER_ENABLE, n == 3 ? 32'h2F : 32'h3F);
      if (n == 3) begin
        write_register(REG_CLUSTER_ENABLE, 32'h3F);
        wait_cycles(4);
      end
      bench.enable_known       = '{default: 1'b1};
      bench.enable_expect      = '{default: 1'b1};
      bench.enable_after_reset = '1;
      expect_register(REG_DEBUG_CTRL, '0);
      expect_register(REG_DEBUG_DATA_LO, '0);
      expect_register(REG_DEBUG_DATA_HI, '0);
      expect_register(REG_PARITY_STATUS, '0);
      expect_register(REG_PARITY_INJECT, '0);
      for (int c = 0; c < CLUSTERS; c++)
        expect_register(REG_PARITY_LOG + 8'(4 * c), '0);
      if (n == 4) begin
        bad = bench.take_tag(cycle);
        bench.tag_reads_left[bad] = PINNED;
        void'(bench.make_op(0, OP_SUB, 1'b1, bench.random_immediate(), '0, '0, bad));
        wait_written(bad);
        expect_debug(3, bad, bench.program_value[bad]);
        bench.tag_reads_left[bad] = 0;
        bench.tag_released[bad]   = 1'b1;
        bench.traffic_clusters    = '1;
      end
      wait_cycles(40);
      bench.traffic_on = 1'b0;
      drain();
      for (int c = 0; c < CLUSTERS; c++)
        expect_register(REG_HOLD_COUNT + 8'(4 * c), 32'(bench.holds_seen[c]));

      // the parked entries issue at edge r+3, the first dispatch is written at r+3
      for (int c = 0; c < CLUSTERS; c++) begin
        if (bench.park_op[c] < 0)
          bench.fail($sformatf("reset %0d: no entry parked in cluster %0d", n, c));
        else if (bench.ops[bench.park_op[c]].accept_edge != release_at + 3)
          bench.fail($sformatf("reset %0d: parked %s, expected at edge %0d", n, bench.describe(bench.park_op[c]),
                               release_at + 3));
        if (bench.ops[bench.first_dispatch_op[c]].dispatch_edge != release_at + 3)
          bench.fail($sformatf("reset %0d: first dispatch of cluster %0d written at edge %0d, expected %0d", n, c,
                               bench.ops[bench.first_dispatch_op[c]].dispatch_edge, release_at + 3));
      end
    end
    run_reset_sweep();
    final_checks();
  endtask

  // Core resets swept across the edge t at which an AXI transfer is taken.
  // The AXI side sees the reset at the first axi_clk edge q at or after e+2,
  // so a transfer taken at t with e from t-3 to t is answered SLVERR (read
  // data 0) from edge q, one with e = t+1 is answered before the reset is
  // seen, and with e = t-4 the ready outputs are already low and it is taken
  // after the reset. The master takes every response at once.
  task automatic run_reset_sweep();
    int  present;
    int  taken;
    int  taken_edge;
    int  response_edge;
    int  seen_edge;
    bit  error_expected;
    for (int kind = 0; kind < 2; kind++)
      for (int lead = -1; lead <= 4; lead++) begin
        // an OKAY transfer first, so that an error response stands out
        wait_cycles(12);
        expect_register(REG_ID, ID_VALUE);
        @(negedge clk);
        present                  = cycle + 10 + (cycle % 2 == 0 ? 1 : 0);
        taken                    = present + (kind == 0 ? 2 : 4);
        error_expected           = lead >= 0 && lead <= 3;
        bench.reset_start_cycle  = taken - lead - 1;
        bench.reset_start_length = CLUSTER_RESET_DEPTH + 2;
        axi_eager                = 1'b1;
        wait_for_drive_point(present);
        if (kind == 0) begin
          axi_access(AXI_WRITE, REG_CLUSTER_ENABLE, 32'h3F);
          taken_edge    = write_taken_edge;
          response_edge = write_response_edge;
          if (write_present_cycle != present || !write_completed)
            bench.fail($sformatf("bench: sweep write presented in cycle %0d, planned for %0d, done %b",
                                 write_present_cycle, present, write_completed));
          else if (write_response !== (error_expected ? RESP_SLVERR : RESP_OKAY))
            bench.fail($sformatf("AXI write taken at edge %0d, core reset sampled from edge %0d: response %b",
                                 taken_edge, taken - lead, write_response));
        end else begin
          axi_access(AXI_READ, REG_ID);
          taken_edge    = read_taken_edge;
          response_edge = read_response_edge;
          if (read_present_cycle != present || !read_completed)
            bench.fail($sformatf("bench: sweep read presented in cycle %0d, planned for %0d, done %b",
                                 read_present_cycle, present, read_completed));
          else if (read_response !== (error_expected ? RESP_SLVERR : RESP_OKAY) ||
                   read_data !== (error_expected ? '0 : ID_VALUE))
            bench.fail($sformatf("AXI read taken at edge %0d, core reset sampled from edge %0d: response %b data %08h",
                                 taken_edge, taken - lead, read_response, read_data));
        end
        axi_eager = 1'b0;
        seen_edge = taken - lead + 2 + ((taken - lead) % 2 == 0 ? 1 : 0);
        if (error_expected && response_edge != seen_edge + 2)
          bench.fail($sformatf("AXI transfer taken at edge %0d, core reset seen from edge %0d: response taken at edge %0d, expected %0d",
                               taken_edge, seen_edge, response_edge, seen_edge + 2));
        if ((lead <= 3) != (taken_edge == taken))
          bench.fail($sformatf("AXI transfer taken at edge %0d, core reset sampled from edge %0d: expected edge %0d%s",
                               taken_edge, taken - lead, taken, lead <= 3 ? "" : " to pass"));
        while (bench.core_reset_left != 0 || bench.cluster_in_reset(cycle))
          @(posedge clk);
      end
    bench.reset_start_cycle = -1;
  endtask

  // ---------------------------------------------------------------- reset_axi
  // AXI resets in traffic: a write with only its address taken, one with both
  // halves taken, one with only its data taken, and one behind a debug read
  // start. The core keeps executing throughout, and the first write or read
  // after each reset is taken at its first legal edge.
  task automatic run_reset_axi();
    logic [31:0] data;
    int          taken_mark;
    int          target;
    int          released;
    bench.traffic_on = 1'b1;
    for (int n = 0; n < 4; n++) begin
      wait_cycles(40);
      target = n + 1;
      if (n == 3) begin
        bench.debug_owed[target]++;
        write_register(REG_DEBUG_CTRL, debug_command(target, 3));
      end
      bench.enable_known[0] = 1'b0;
      taken_mark = write_taken_edge;
      fork
        axi_access(AXI_WRITE, REG_CLUSTER_ENABLE, 32'h3E, 4'hF, n == 0 ? 1 : n == 2 ? 2 : 0, '0, 1'b0, RESP_OKAY,
                   1'b0, '0, '1, n == 0 || n == 2 ? 40 : 0);
        begin
          if (n == 1 || n == 3) begin
            while (write_taken_edge == taken_mark)
              @(negedge clk);
          end else begin
            while ((s_axi_awvalid !== 1'b1 || s_axi_awready !== 1'b1) && (s_axi_wvalid !== 1'b1 || s_axi_wready !== 1'b1))
              @(negedge clk);
          end
          axi_drive_point();
          axi_abort = 1'b1;
          axi_rst_n = 1'b0;
        end
      join
      repeat (n == 2 ? 1 : 3) axi_drive_point();
      axi_rst_n = 1'b1;
      axi_abort = 1'b0;
      released  = cycle;

      // a write presented in the first axi_clk cycle after the release is taken
      // at the next edge, a read one edge later
      if (n % 2 == 0) begin
        axi_access(AXI_READ, REG_CLUSTER_ENABLE);
        if (!read_completed || read_response !== RESP_OKAY || read_data !== 32'h3F)
          bench.fail($sformatf("first AXI read after the AXI reset: done %b response %b data %08h", read_completed,
                               read_response, read_data));
        if (read_taken_edge != released + 6)
          bench.fail($sformatf("first AXI read after the AXI reset taken at edge %0d, expected %0d", read_taken_edge,
                               released + 6));
      end else begin
        axi_access(AXI_WRITE, REG_CLUSTER_ENABLE, 32'h3F);
        if (!write_completed || write_response !== RESP_OKAY)
          bench.fail($sformatf("first AXI write after the AXI reset: done %b response %b", write_completed,
                               write_response));
        if (write_taken_edge != released + 4)
          bench.fail($sformatf("first AXI write after the AXI reset taken at edge %0d, expected %0d", write_taken_edge,
                               released + 4));
      end
      write_register(REG_CLUSTER_ENABLE, 32'h3F);
      wait_cycles(4);
      bench.enable_known[0] = 1'b1;
      if (n == 3) begin
        read_register(REG_DEBUG_CTRL, data);
        if (data[31:30] !== 2'b01 || data[14:8] !== 7'd3 || data[2:0] !== 3'(target))
          bench.fail($sformatf("debug read across the AXI reset: DEBUG_CTRL %08h", data));
        bench.debug_owed[target] = 0;
      end
    end
    bench.traffic_on = 1'b0;
    drain();
    final_checks();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    string test;
    init_bench();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s, clk period %0.3f ns", test, period_ns);
    power_on_reset();
    case (test)
      "workload":       run_workload();
      "idle":           run_idle();
      "chains":         run_chains();
      "contract_break": run_contract_break();
      "reset_core":     run_reset_core();
      "reset_axi":      run_reset_axi();
      "registers":      run_registers();
      "redispatch":     run_redispatch();
      "single_ops":     run_single_ops();
      "power_up":       run_power_up();
      "fresh_tags":     run_fresh_tags();
      "dead_tags":      run_dead_tags();
      "hold_cross":     run_hold_cross();
      "hold_chain":     run_hold_chain();
      "hold_chain_speculative": run_hold_chain_speculative();
      "hold_same_tag":  run_hold_same_tag();
      "hold_unused_source": run_hold_unused_source();
      "hold_cross_from_reset": run_hold_cross_from_reset();
      "hold_late_producer": run_hold_late_producer();
      "hold_younger_producer": run_hold_younger_producer();
      "hold_waiting_reader": run_hold_waiting_reader();
      default:          bench.fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d operations accepted, %0d results checked, %0d flushed by reset, longest issue to result %0d cycles",
             bench.accepted_total, bench.results_seen, bench.flushed_ops, bench.max_latency);
    $display("%0d predicted holds seen, %0d destination reuses, closest %0d cycles after the last write, %0d before a reader's limit",
             bench.holds_confirmed, bench.reuses, bench.closest_write, bench.closest_read);
    if (bench.error_count > 0) begin
      $error("%0d failures", bench.error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  task automatic init_bench();
    bench = new();
    axi_abort              = 1'b0;
    axi_monitor_on         = 1'b0;
    axi_started            = 0;
    axi_finished           = 0;
    write_taken_edge       = 0;
    write_present_cycle    = 0;
    read_taken_edge        = 0;
    read_present_cycle     = 0;
    write_response_edge    = 0;
    read_response_edge     = 0;
    last_drive_point       = -1.0;
    axi_eager              = 1'b0;
    monitor_aw             = 0;
    monitor_w              = 0;
    monitor_ar             = 0;
    monitor_b              = 0;
    monitor_r              = 0;
    monitor_axi_reset_seen = 1'b1;
    monitor_bvalid         = 1'b0;
    monitor_rvalid         = 1'b0;
    monitor_bresp          = '0;
    monitor_rdata          = '0;
    monitor_rresp          = '0;
    rst_n                  = 1'b0;
    axi_rst_n              = 1'b0;
    issue_valid            = '0;
    issue_index            = '0;
    dispatch_valid         = '0;
    dispatch_index         = '0;
    dispatch_payload       = '0;
    load_valid             = '0;
    load_tag               = '0;
    load_data              = '0;
    load_offset            = '0;
    load_size              = '0;
    load_signed            = '0;
    s_axi_awvalid          = 1'b0;
    s_axi_awaddr           = '0;
    s_axi_awprot           = '0;
    s_axi_wvalid           = 1'b0;
    s_axi_wdata            = '0;
    s_axi_wstrb            = '0;
    s_axi_bready           = 1'b0;
    s_axi_arvalid          = 1'b0;
    s_axi_araddr           = '0;
    s_axi_arprot           = '0;
    s_axi_rready           = 1'b0;
    scan_en                = 1'b0;
    scan_in                = '0;
    alone_rst_n            = 1'b1;
    alone_debug_valid      = 1'b0;
    alone_debug_tag        = '0;
    alone_issue_index      = '0;
    alone_dispatch_index   = '0;
    alone_dispatch_payload = '0;
    alone_quiet();
  endtask

endmodule
