// ----------------------------------------------------------------------------
// sched_directed_tb.sv
// Directed reset and class tests of the top level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sched_directed_tb;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic [63:0]  status_valid;
  logic [127:0] status_class;
  logic [383:0] status_voq;
  logic [63:0]  status_set;
  logic [63:0]  status_last;
  wire          status_ready;

  wire  [63:0]  grant_valid;
  wire  [127:0] grant_class;
  wire  [383:0] grant_input;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  wire  [179:0] scan_out;

`ifdef SCHED_TB_CLASSES
  sched_top #(.CLASSES(`SCHED_TB_CLASSES)) dut (
`else
  sched_top dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .status_valid  (status_valid),
    .status_class  (status_class),
    .status_voq    (status_voq),
    .status_set    (status_set),
    .status_last   (status_last),
    .status_ready  (status_ready),
    .grant_valid   (grant_valid),
    .grant_class   (grant_class),
    .grant_input   (grant_input),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (180'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_CYCLES  = 8;
  localparam int AXI_TIMEOUT       = 100;
  localparam int TEST_EDGES        = 4000;

  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_PARAMS       = 12'h004;
  localparam bit [11:0] ADDR_CONTROL      = 12'h008;
  localparam bit [11:0] ADDR_AGE_LIMIT    = 12'h00C;
  localparam bit [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam bit [11:0] ADDR_BIST_STATUS  = 12'h014;
  localparam bit [11:0] ADDR_GRANT_COUNT  = 12'h100;
  localparam bit [31:0] ID_VALUE          = 32'h4452524D;

  // One-cell packets of class 0 to three counted outputs
  localparam int PACKETS = 6;
  localparam int COUNTED = 3;

  int packet_input  [PACKETS] = '{1, 2, 3, 9, 17, 50};
  int packet_output [PACKETS] = '{8, 8, 8, 40, 63, 63};
  int counted_port  [COUNTED] = '{8, 40, 63};
  int counted_add   [COUNTED] = '{3, 1, 2};

  // ==========================================================================
  // Run state
  // ==========================================================================

  real   period_ns;
  string test_name;
  int    classes;
  int    edge_count;
  int    edge_limit;

  // Core reset of the running case: rst_n falls 100 ps after clk edge
  // fall_edge, and high_edge is the first clk edge that sees it high again
  int    fall_edge;
  int    high_edge;

  // Back-to-back transfers of the handshake test
  bit    streams_on;
  int    reads_done;
  int    writes_done;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles at every rising clk edge, so its rising edges line up.
  // The edge count and axi_clk change before clk rises, so any process that
  // wakes on that edge sees both.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    edge_count = 0;
    clk        = 1'b0;
    axi_clk    = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      axi_clk    = ~axi_clk;
      clk        = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  // End of a failing run
  task automatic stop_run();
    $error("test %s failed at clk edge %0d", test_name, edge_count);
    $finish;
  endtask

  // Watchdog
  always @(posedge clk)
    if (edge_count > edge_limit) begin
      $display("BENCH FAIL watchdog: test %s still running at clk edge %0d", test_name, edge_count);
      stop_run();
    end

  // ==========================================================================
  // Cycle helpers
  // ==========================================================================

  // The bench reads outputs and drives inputs at falling clk edges. A value
  // driven there belongs to the cycle that the next rising edge closes.

  // Falling clk edge before an axi_clk edge
  task automatic before_axi_edge();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  // Every AXI task starts in the low half of clk within the high half of
  // axi_clk. What it drives there is first sampled at the next axi_clk edge.
  task automatic axi_align();
    while (!(clk === 1'b0 && axi_clk === 1'b1))
      @(negedge clk);
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  task automatic axi_read(input bit [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    // Address
    axi_align();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited        = 0;
    do begin
      before_axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        $display("BENCH FAIL read of 0x%03h not taken in %0d axi_clk cycles", address, AXI_TIMEOUT);
        stop_run();
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;

    // Data
    waited = 0;
    do begin
      before_axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        $display("BENCH FAIL read of 0x%03h got no data in %0d axi_clk cycles", address, AXI_TIMEOUT);
        stop_run();
      end
    end while (!(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1));
    data     = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output logic [1:0] response);
    int waited;
    // Address and data
    axi_align();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    waited        = 0;
    do begin
      before_axi_edge();
      waited = waited + 1;
      if (s_axi_awready !== s_axi_wready) begin
        $display("BENCH FAIL awready %b and wready %b differ", s_axi_awready, s_axi_wready);
        stop_run();
      end
      if (waited > AXI_TIMEOUT) begin
        $display("BENCH FAIL write to 0x%03h not taken in %0d axi_clk cycles", address, AXI_TIMEOUT);
        stop_run();
      end
    end while (s_axi_awready !== 1'b1);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    // Response
    waited = 0;
    do begin
      before_axi_edge();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        $display("BENCH FAIL write to 0x%03h got no response in %0d axi_clk cycles", address, AXI_TIMEOUT);
        stop_run();
      end
    end while (!(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1));
    response = s_axi_bresp;
    @(negedge clk);
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== expected || response !== 2'b00) begin
      $display("BENCH FAIL register 0x%03h reads 0x%08h with response %b, expected 0x%08h", address, data,
               response, expected);
      stop_run();
    end
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // rst_n low for the minimum length, from 100 ps after the next clk edge
  task automatic pulse_core_reset();
    @(posedge clk);
    fall_edge = edge_count;
    high_edge = 0;
    #0.1;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n     = 1'b1;
    high_edge = edge_count + 1;
  endtask

  // status_ready is low in cycles 1 to 6 after high_edge and first high in
  // cycle 7, which is t0 of slot 0. With check_fall it is also low from
  // cycle fall_edge+2, the cycle after the domain's reset rises.
  task automatic watch_ready(input bit check_fall, output int ready_cycle);
    @(negedge rst_n);
    ready_cycle = -1;
    while (ready_cycle < 0) begin
      @(negedge clk);
      if (high_edge != 0 && edge_count >= high_edge) begin
        if (status_ready === 1'b1) begin
          ready_cycle = edge_count;
          if (ready_cycle != high_edge + 6) begin
            $display("BENCH FAIL status_ready first high in cycle %0d after the release of rst_n, expected 7",
                     ready_cycle - high_edge + 1);
            stop_run();
          end
        end else if (status_ready !== 1'b0 || edge_count >= high_edge + 6) begin
          $display("BENCH FAIL status_ready %b in cycle %0d after the release of rst_n", status_ready,
                   edge_count - high_edge + 1);
          stop_run();
        end
      end else if (check_fall && edge_count >= fall_edge + 2 && status_ready !== 1'b0) begin
        $display("BENCH FAIL status_ready %b in cycle X+%0d of a core reset, rst_n falling in cycle X",
                 status_ready, edge_count - fall_edge);
        stop_run();
      end
    end
  endtask

  task automatic core_reset(input bit check_fall, output int ready_cycle);
    fork
      pulse_core_reset();
      watch_ready(check_fall, ready_cycle);
    join
  endtask

  // ==========================================================================
  // Status updates
  // ==========================================================================

  task automatic set_update(input int port, input int class_id, input int voq, input bit set, input bit last);
    status_valid[port]         = 1'b1;
    status_class[2*port +: 2]  = 2'(class_id);
    status_voq[6*port +: 6]    = 6'(voq);
    status_set[port]           = set;
    status_last[port]          = last;
  endtask

  task automatic clear_updates();
    status_valid = '0;
    status_class = '0;
    status_voq   = '0;
    status_set   = '0;
    status_last  = '0;
  endtask

  // ==========================================================================
  // Test 1: a class 1 or 2 update after a core reset
  // ==========================================================================

  // Port 18 reports a one-cell packet of class c to output 32 in t8 of slot
  // 0, and no other update follows. Slot 1's request sees it, so output 32
  // alone shows the grant in t7 of slot 1, and nothing else is granted up
  // to the end of slot 3. A class at or above CLASSES gives no grant.
  task automatic class_case(input int class_id);
    int           ready_cycle;
    int           cycle;
    bit [63:0]    expected_valid;
    bit [383:0]   expected_input;
    bit [127:0]   expected_class;
    core_reset(1'b0, ready_cycle);

    // Expected grant
    expected_valid = '0;
    expected_input = '0;
    expected_class = '0;
    if (class_id < classes) begin
      expected_valid[32]          = 1'b1;
      expected_input[6*32 +: 6]   = 6'd18;
      expected_class[2*32 +: 2]   = 2'(class_id);
    end

    // Slots 0 to 3
    for (cycle = ready_cycle; cycle < ready_cycle + 40; cycle++) begin
      if (edge_count != cycle) begin
        $display("BENCH FAIL bench lost its cycle count at clk edge %0d", edge_count);
        stop_run();
      end
      clear_updates();
      if (cycle == ready_cycle + 8)
        set_update(18, class_id, 32, 1'b1, 1'b1);
      if (status_ready !== 1'b1) begin
        $display("BENCH FAIL status_ready %b in cycle %0d of slot %0d", status_ready,
                 (cycle - ready_cycle) % 10, (cycle - ready_cycle) / 10);
        stop_run();
      end
      if (cycle == ready_cycle + 17) begin
        if (grant_valid !== expected_valid || grant_input !== expected_input || grant_class !== expected_class) begin
          $display("BENCH FAIL t7 of slot 1 shows grant_valid %h, output 32 input %0d class %0d, after one update of class %0d at %0d classes",
                   grant_valid, grant_input[6*32 +: 6], grant_class[2*32 +: 2], class_id, classes);
          stop_run();
        end
      end else if (grant_valid !== '0) begin
        $display("BENCH FAIL grant_valid %h in t%0d of slot %0d, after one update of class %0d at %0d classes",
                 grant_valid, (cycle - ready_cycle) % 10, (cycle - ready_cycle) / 10, class_id, classes);
        stop_run();
      end
      @(negedge clk);
    end
    clear_updates();
  endtask

  task automatic run_class_after_reset();
    class_case(0);
    class_case(1);
    class_case(2);
  endtask

  // ==========================================================================
  // Test 2: address handshakes into a core reset
  // ==========================================================================

  // Reads of ID back to back
  task automatic read_stream();
    logic [31:0] data;
    logic [1:0]  response;
    while (streams_on) begin
      axi_read(ADDR_ID, data, response);
      if (data !== ID_VALUE || response !== 2'b00) begin
        $display("BENCH FAIL read of ID returned 0x%08h with response %b", data, response);
        stop_run();
      end
      reads_done = reads_done + 1;
    end
  endtask

  // Writes of AGE_LIMIT back to back
  task automatic write_stream();
    logic [1:0] response;
    while (streams_on) begin
      axi_write(ADDR_AGE_LIMIT, 32'd4, response);
      if (response !== 2'b00) begin
        $display("BENCH FAIL write of AGE_LIMIT answered with response %b", response);
        stop_run();
      end
      writes_done = writes_done + 1;
    end
  endtask

  // No address handshake at an axi_clk edge after edge X+2, and the ready
  // outputs low from the first axi_clk edge at or after edge X+1, until the
  // domain's reset ends at edge high_edge+2
  task automatic watch_handshakes(input bit next_on_axi_edge);
    int    low_edge;
    string edge_kind;
    edge_kind = next_on_axi_edge ? "edge X+1 an axi_clk edge" : "edge X an axi_clk edge";
    @(negedge rst_n);
    low_edge = fall_edge + (next_on_axi_edge ? 1 : 2);
    forever begin
      @(negedge clk);
      if (high_edge != 0 && edge_count >= high_edge + 2)
        break;
      if (edge_count == fall_edge && axi_clk !== !next_on_axi_edge) begin
        $display("BENCH FAIL bench: rst_n fell in the wrong axi_clk phase");
        stop_run();
      end
      if (axi_clk === 1'b0 && edge_count + 1 > fall_edge + 2 &&
          ((s_axi_arvalid && s_axi_arready !== 1'b0) ||
           (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== 1'b0 && s_axi_wready !== 1'b0))) begin
        $display("BENCH FAIL address handshake at clk edge X+%0d of a core reset, rst_n falling in cycle X, %s",
                 edge_count + 1 - fall_edge, edge_kind);
        stop_run();
      end
      if (edge_count >= low_edge && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        $display("BENCH FAIL awready %b wready %b arready %b in cycle X+%0d of a core reset, rst_n falling in cycle X, %s",
                 s_axi_awready, s_axi_wready, s_axi_arready, edge_count - fall_edge, edge_kind);
        stop_run();
      end
    end
  endtask

  // The read starts one axi_clk cycle after the write, which waits a cycle
  // longer for its ready, so both are taken at the same edges. Read data is
  // shown from an axi_clk edge and taken at the next one, where arready and
  // awready rise with the next transfers already valid. rst_n falls just
  // before that edge when it is edge X+1, or just after it when it is edge X.
  task automatic handshake_case(input bit next_on_axi_edge);
    int ready_cycle;
    int reads_after;
    int writes_after;
    streams_on  = 1'b1;
    reads_done  = 0;
    writes_done = 0;
    fork
      write_stream();
      begin
        axi_align();
        before_axi_edge();
        @(negedge clk);
        read_stream();
      end
      begin
        // Edge X
        do
          @(negedge clk);
        while (!(s_axi_rvalid === 1'b1 && axi_clk === 1'b1));
        if (!next_on_axi_edge)
          @(negedge clk);
        fork
          core_reset(1'b0, ready_cycle);
          watch_handshakes(next_on_axi_edge);
        join

        // Transfers held through the reset complete, then the streams stop
        reads_after  = reads_done;
        writes_after = writes_done;
        while (reads_done < reads_after + 2 || writes_done < writes_after + 2)
          @(negedge clk);
        streams_on = 1'b0;
      end
    join
  endtask

  task automatic run_handshake_at_reset();
    handshake_case(1'b1);
    handshake_case(1'b0);
    expect_read(ADDR_AGE_LIMIT, 32'd4);
  endtask

  // ==========================================================================
  // Test 3: status_ready into a core reset
  // ==========================================================================

  // Every port sends a clear of its own empty VOQ in every cycle
  task automatic ready_case(input bit fall_on_axi_edge);
    int ready_cycle;
    clear_updates();
    for (int port = 0; port < 64; port++)
      set_update(port, 0, port, 1'b0, 1'b0);
    repeat (20) @(negedge clk);

    // rst_n falls after the next clk edge, which is an axi_clk edge when
    // axi_clk is low now
    while (axi_clk !== !fall_on_axi_edge)
      @(negedge clk);
    core_reset(1'b1, ready_cycle);
    repeat (10) @(negedge clk);
    clear_updates();
  endtask

  task automatic run_ready_at_reset();
    ready_case(1'b1);
    ready_case(1'b0);
  endtask

  // ==========================================================================
  // Test 4: a write dropped by an AXI reset
  // ==========================================================================

  // A read of ID is held with rready low, so arready is low. The write is
  // offered and awready rises at axi_clk edge E. axi_rst_n falls 100 ps
  // after edge E+1, and the master drops its valid signals with it but
  // keeps address, data and strobes. Neither transfer is answered after it.
  task automatic write_into_axi_reset(input bit [11:0] address);
    int waited;

    // Stalled read
    axi_align();
    s_axi_rready  = 1'b0;
    s_axi_araddr  = ADDR_ID;
    s_axi_arvalid = 1'b1;
    waited        = 0;
    do begin
      before_axi_edge();
      waited = waited + 1;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    do begin
      before_axi_edge();
      waited = waited + 1;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge clk);

    // Write up to its ready
    s_axi_awaddr  = address;
    s_axi_wdata   = 32'd1;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (s_axi_awready !== 1'b1 && waited < 4 * AXI_TIMEOUT);
    if (axi_clk !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b1) begin
      $display("BENCH FAIL bench: the write to 0x%03h is not offered against a stalled read", address);
      stop_run();
    end

    // AXI reset from edge E+1
    @(posedge clk);
    #0.1;
    axi_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (2 * AXI_RESET_CYCLES) @(posedge clk);
    #0.1;
    axi_rst_n = 1'b1;

    // No response after it
    @(negedge clk);
    s_axi_rready = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        $display("BENCH FAIL bvalid %b rvalid %b after an AXI reset that dropped both transfers",
                 s_axi_bvalid, s_axi_rvalid);
        stop_run();
      end
    end
  endtask

  task automatic read_counts(output logic [31:0] counts [COUNTED]);
    logic [1:0] response;
    for (int k = 0; k < COUNTED; k++)
      axi_read(ADDR_GRANT_COUNT + 12'(4 * counted_port[k]), counts[k], response);
  endtask

  task automatic run_write_at_axi_reset();
    logic [31:0] earlier [COUNTED];
    logic [31:0] counted [COUNTED];
    logic [31:0] later [COUNTED];

    // Dropped write of BIST_CONTROL
    write_into_axi_reset(ADDR_BIST_CONTROL);
    expect_read(ADDR_BIST_STATUS, 32'd0);

    // Grants to count, one slot for each packet of an output
    read_counts(earlier);
    while (status_ready !== 1'b1)
      @(negedge clk);
    for (int k = 0; k < PACKETS; k++)
      set_update(packet_input[k], 0, packet_output[k], 1'b1, 1'b1);
    @(negedge clk);
    clear_updates();
    repeat (100) @(negedge clk);
    read_counts(counted);
    for (int k = 0; k < COUNTED; k++)
      if (counted[k] !== earlier[k] + counted_add[k]) begin
        $display("BENCH FAIL GRANT_COUNT of output %0d reads %0d after %0d one-cell packets, %0d before",
                 counted_port[k], counted[k], counted_add[k], earlier[k]);
        stop_run();
      end

    // Dropped write of CONTROL
    write_into_axi_reset(ADDR_CONTROL);
    read_counts(later);
    for (int k = 0; k < COUNTED; k++)
      if (later[k] !== counted[k]) begin
        $display("BENCH FAIL GRANT_COUNT of output %0d reads %0d after a write of CONTROL dropped by an AXI reset, %0d before",
                 counted_port[k], later[k], counted[k]);
        stop_run();
      end
    expect_read(ADDR_BIST_STATUS, 32'd0);
    expect_read(ADDR_AGE_LIMIT, 32'd4);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic power_up();
    logic [31:0] params;
    logic [1:0]  response;
    int          ready_cycle;
    // Both resets
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    fork
      watch_ready(1'b0, ready_cycle);
      begin
        @(posedge clk);
        fall_edge = edge_count;
        high_edge = 0;
        #0.1;
        rst_n     = 1'b0;
        axi_rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #0.1;
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        high_edge = edge_count + 1;
      end
    join

    // CLASSES from PARAMS
    axi_read(ADDR_PARAMS, params, response);
    classes = params[9:8];
    if (params[7:0] !== 8'd64 || params[31:10] !== '0 || classes < 1 || classes > 3 || response !== 2'b00) begin
      $display("BENCH FAIL PARAMS reads 0x%08h with response %b", params, response);
      stop_run();
    end
  endtask

  task automatic run_test(input string name);
    int start_edge;
    test_name  = name;
    start_edge = edge_count;
    edge_limit = edge_count + TEST_EDGES;
    case (name)
      "class_after_reset":  run_class_after_reset();
      "handshake_at_reset": run_handshake_at_reset();
      "ready_at_reset":     run_ready_at_reset();
      "write_at_axi_reset": run_write_at_axi_reset();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        stop_run();
      end
    endcase
    $display("Test %s: %0d clk cycles at CLASSES %0d", name, edge_count - start_edge, classes);
  endtask

  initial begin
    string selected;

    // Idle inputs
    edge_limit    = 2000;
    test_name     = "power_up";
    classes       = 0;
    fall_edge     = 0;
    high_edge     = 0;
    streams_on    = 1'b0;
    reads_done    = 0;
    writes_done   = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    clear_updates();

    power_up();

    // One test, or all four
    if ($value$plusargs("test=%s", selected)) begin
      run_test(selected);
    end else begin
      run_test("class_after_reset");
      run_test("handshake_at_reset");
      run_test("ready_at_reset");
      run_test("write_at_axi_reset");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
