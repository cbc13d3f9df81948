// ----------------------------------------------------------------------------
// sched_tb.sv
// Self-checking testbench of the scheduler top level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sched_tb;

  import drrm_model_pkg::*;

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
  logic [2:0]   s_axi_awprot;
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
  logic [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         scan_en;
  logic         test_mode;
  logic [179:0] scan_in;
  wire  [179:0] scan_out;

  sched_top dut (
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
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_CYCLES  = 8;
  localparam int READY_CYCLES      = 7;
  localparam int LAST_WINDOW       = 8;
  localparam int NO_DEADLINE       = 1 << 30;
  localparam int URGENT            = -1;
  localparam int AXI_TIMEOUT       = 400;

  // March C- makes 640 accesses of one port, so the test lasts 64 slots
  localparam int BIST_MIN_SLOTS    = 64;

  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_PARAMS       = 12'h004;
  localparam bit [11:0] ADDR_CONTROL      = 12'h008;
  localparam bit [11:0] ADDR_AGE_LIMIT    = 12'h00C;
  localparam bit [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam bit [11:0] ADDR_BIST_STATUS  = 12'h014;
  localparam bit [11:0] ADDR_GRANT_COUNT  = 12'h100;
  localparam bit [31:0] ID_VALUE          = 32'h4452524D;

  localparam int CORE_BEFORE   = 0;
  localparam int CORE_IN_RESET = 1;
  localparam int CORE_RELEASED = 2;
  localparam int CORE_RUNNING  = 3;

  // ==========================================================================
  // Run state
  // ==========================================================================

  // Loop bounds kept in variables, so that simulators do not unroll them
  int        port_count;
  int        class_slots;

  string     test_name;
  int        seed;
  bit [63:0] rng_state;
  int        classes;
  int        age_limit_register;
  int        cycle_count;
  int        cycle_limit;
  bit        axi_rise;
  int        errors;

  drrm_model models [$];

  // Core reset tracking
  int core_state;
  int core_fall_cycle;
  int core_rise_cycle;
  int core_low_count;
  int ready_updates;
  int resets_seen;

  // Grant fields shown while grant_valid is low. Nothing is specified for
  // them before the first core reset has cleared them.
  bit [5:0] shown_input [PORTS];
  bit [1:0] shown_class [PORTS];
  bit       fields_known;

  // AXI reset tracking
  int axi_low_count;
  bit axi_started;

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================

  function automatic void fail(string reason);
    int slot_now;
    int phase_now;
    slot_now  = models.size() > 0 ? models[0].slot : -1;
    phase_now = models.size() > 0 ? models[0].phase : -1;
    $display("BENCH FAIL %s (test %s, cycle %0d, slot %0d, phase %0d)",
             reason, test_name, cycle_count, slot_now, phase_now);
    errors = errors + 1;
    $error("%s", reason);
    $finish;
  endfunction

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return random_range(0, 999) < permille;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real half_ns;

  // axi_clk toggles at every rising edge of clk, so its rising edges line up
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    half_ns = period_ns / 2.0;
    clk     = 0;
    axi_clk = 0;
    forever begin
      #(half_ns);
      clk     = 1;
      axi_clk = ~axi_clk;
      #(half_ns);
      clk     = 0;
    end
  end

  // ==========================================================================
  // Link layer state
  // ==========================================================================

  typedef struct {
    int input_port;
    int class_id;
    int output_port;
    bit set;
    bit last;
    int at_cycle;
    bit adopt;
  } injection_t;

  typedef struct {
    int input_port;
    int class_id;
    int output_port;
    int min_length;
    int max_length;
  } flow_t;

  typedef struct {
    int input_port;
    int class_id;
    int output_port;
    int length;
    int at_slot;
  } arrival_t;

  localparam int BACKLOG_DEPTH = 8;

  // Cells of the head packet, and whole packets queued behind it
  int         head_left       [PORTS][MAX_CLASSES][PORTS];
  int         backlog_count   [PORTS][MAX_CLASSES][PORTS];
  int         backlog_first   [PORTS][MAX_CLASSES][PORTS];
  int         backlog_length  [PORTS][MAX_CLASSES][PORTS][BACKLOG_DEPTH];

  // Update owed for a VOQ: earliest cycle at the ports, and latest
  int         update_ready    [PORTS][MAX_CLASSES][PORTS];
  int         update_deadline [PORTS][MAX_CLASSES][PORTS];
  int         update_count    [PORTS];
  bit         in_flight       [PORTS];
  int         flight_class    [PORTS];
  int         flight_output   [PORTS];
  int         flight_deadline [PORTS];

  // Flushes and checks per VOQ
  bit         flushing        [PORTS][MAX_CLASSES][PORTS];
  int         flush_cycle     [PORTS][MAX_CLASSES][PORTS];
  int         last_grant_slot [PORTS][MAX_CLASSES][PORTS];
  int         longest_wait    [PORTS][MAX_CLASSES][PORTS];
  bit         every_slot      [PORTS][MAX_CLASSES][PORTS];
  bit         expect_next     [PORTS][MAX_CLASSES][PORTS];
  bit         echo_before     [PORTS][MAX_CLASSES][PORTS];

  // Injected updates, each at a given cycle
  bit         injected         [PORTS];
  injection_t injection_flight [PORTS];
  injection_t injections       [$];

  // Packet in progress at each output
  int         run_input [PORTS];
  int         run_class [PORTS];
  bit         run_cut   [PORTS];

  // Link layer answers, in cycles after the grant
  bit         link_early;
  int         answer_min;
  int         answer_max;
  int         last_min;
  int         last_max;

  // Offered traffic
  flow_t      flows    [$];
  int         flow_backlog;
  arrival_t   arrivals [$];
  arrival_t   flush_plan [$];
  int         random_load;
  int         random_in_low;
  int         random_in_high;
  int         random_out_low;
  int         random_out_high;
  int         random_long_permille;
  int         random_long_max;
  int         random_flush_permille;
  int         random_bogus_permille;

  // Statistics
  int         cells_sent;
  int         grants_seen;

  // Throughput figures
  int         figure_from_slot;
  int         figure_grants;
  int         figure_slots;
  int         last_grant_cycle;
  int         longest_grant_gap;

  // Directed checks: grants at the ports and inputs with a target, by slot
  // since the last core reset, and pairs that must not be granted
  int         port_grant   [int];
  bit [63:0]  input_target [int];
  bit [63:0]  forbidden    [PORTS];
  int         regrants_of_tile [8];
  bit         link_drops_cells;

  // ==========================================================================
  // AXI master state
  // ==========================================================================

  typedef struct {
    int        id;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        order;
    int        gap;
    int        ready_delay;
  } axi_command_t;

  axi_command_t write_queue [$];
  axi_command_t read_queue  [$];
  int           next_id;

  // Results by id: 0 pending, 1 done, 2 dropped
  int           write_result [int];
  int           read_result  [int];
  bit [31:0]    read_value   [int];
  int           read_low     [int];
  int           read_high    [int];
  int           read_ar_cycle [int];

  int           write_state;
  axi_command_t write_command;
  bit           aw_done;
  bit           w_done;
  int           aw_wait;
  int           w_wait;
  int           b_wait;
  int           write_start_cycle;

  int           read_state;
  axi_command_t read_command;
  int           r_wait;
  int           read_start_cycle;
  int           read_count_low;

  // Slave outputs and ready inputs at the previous AXI edge
  bit           last_bvalid;
  bit           last_bready;
  bit           last_rvalid;
  bit           last_rready;
  bit [31:0]    last_rdata;

  // SRAM test tracking
  int           bist_done_slot;
  bit           bist_forking;
  bit           bist_active;
  int           expected_limit;

  // ==========================================================================
  // Models
  // ==========================================================================

  // The model runs as a set of copies where the ports cannot tell which of
  // several outcomes happened (when an SRAM test ended). A copy that differs
  // from the design is dropped, and the run fails when none is left.
  function automatic void new_model();
    drrm_model model;
    model = new(classes, age_limit_register);
    models.delete();
    models.push_back(model);
    port_grant.delete();
    input_target.delete();
  endfunction

  function automatic int current_slot();
    return models.size() > 0 ? models[0].slot : -1;
  endfunction

  // Keep the models whose grant outputs match the design in this cycle
  function automatic void compare_grants(bit allow_zero);
    drrm_model survivors [$];
    string     reason;
    reason = "";
    foreach (models[k]) begin
      bit [63:0] expected;
      string     mismatch;
      expected = models[k].port_valid();
      mismatch = "";
      for (int o = 0; o < port_count; o++) begin
        if (grant_valid[o] === 1'b0 && allow_zero)
          continue;
        if (grant_valid[o] !== expected[o]) begin
          mismatch = $sformatf("grant_valid[%0d] is %b, expected %b", o, grant_valid[o], expected[o]);
          if (expected[o])
            mismatch = {mismatch, $sformatf(" (input %0d class %0d)",
                                            models[k].grant_input[o], models[k].grant_class[o])};
          break;
        end
        if (expected[o]) begin
          if (grant_input[6*o +: 6] !== models[k].grant_input[o] ||
              grant_class[2*o +: 2] !== models[k].grant_class[o]) begin
            mismatch = $sformatf("output %0d grants input %0d class %0d, expected input %0d class %0d",
                                 o, grant_input[6*o +: 6], grant_class[2*o +: 2],
                                 models[k].grant_input[o], models[k].grant_class[o]);
            break;
          end
        end
      end
      if (mismatch == "")
        survivors.push_back(models[k]);
      else if (reason == "")
        reason = mismatch;
    end
    if (survivors.size() == 0)
      fail({"grant mismatch: ", reason});
    models = survivors;
  endfunction

  function automatic void step_models();
    bit [63:0] valid;
    valid = (status_ready === 1'b1) ? status_valid : '0;
    foreach (models[k])
      models[k].cycle(valid, status_class, status_voq, status_set, status_last);
  endfunction

  // At each slot boundary an SRAM test that is still open may have ended
  // in the slot just finished, so a copy that ends there is kept as well.
  function automatic void fork_sram_test();
    drrm_model added [$];
    drrm_model kept  [$];
    if (!bist_forking)
      return;
    foreach (models[k]) begin
      if (models[k].bist_running && models[k].bist_end_slot < 0 &&
          models[k].slot - models[k].bist_begin_slot >= BIST_MIN_SLOTS) begin
        drrm_model ended;
        ended = models[k].copy();
        ended.bist_end_slot = models[k].slot - 1;
        added.push_back(ended);
        if (bist_done_slot >= 0 && models[k].slot - 1 >= bist_done_slot)
          continue;
      end
      kept.push_back(models[k]);
    end
    models = kept;
    foreach (added[k])
      models.push_back(added[k]);
    merge_models();
  endfunction

  // Copies that reached the same state are kept once
  function automatic void merge_models();
    drrm_model kept [$];
    foreach (models[k]) begin
      bit seen;
      seen = 0;
      foreach (kept[j])
        if (!seen && kept[j].same_state(models[k]))
          seen = 1;
      if (!seen)
        kept.push_back(models[k]);
    end
    models = kept;
  endfunction

  // ==========================================================================
  // Link layer
  // ==========================================================================

  function automatic void enqueue(int i, int c, int o, int ready, int deadline);
    if (update_ready[i][c][o] >= 0)
      return;
    update_ready[i][c][o]    = ready;
    update_deadline[i][c][o] = deadline;
    update_count[i]          = update_count[i] + 1;
  endfunction

  function automatic void backlog_push(int i, int c, int o, int length);
    if (backlog_count[i][c][o] == BACKLOG_DEPTH)
      fail("bench backlog overflow");
    backlog_length[i][c][o][(backlog_first[i][c][o] + backlog_count[i][c][o]) % BACKLOG_DEPTH] = length;
    backlog_count[i][c][o] = backlog_count[i][c][o] + 1;
  endfunction

  function automatic int backlog_pop(int i, int c, int o);
    int length;
    length = backlog_length[i][c][o][backlog_first[i][c][o]];
    backlog_first[i][c][o] = (backlog_first[i][c][o] + 1) % BACKLOG_DEPTH;
    backlog_count[i][c][o] = backlog_count[i][c][o] - 1;
    return length;
  endfunction

  function automatic int answer_delay();
    return random_range(answer_min, answer_max);
  endfunction

  function automatic int last_delay();
    return random_range(last_min, last_max);
  endfunction

  function automatic int voq_packets(int i, int c, int o);
    return (head_left[i][c][o] > 0 ? 1 : 0) + backlog_count[i][c][o];
  endfunction

  function automatic bit add_packet(int i, int c, int o, int length);
    if (flushing[i][c][o])
      return 0;
    if (head_left[i][c][o] == 0) begin
      head_left[i][c][o] = length;
      enqueue(i, c, o, cycle_count + 1, NO_DEADLINE);
    end else begin
      backlog_push(i, c, o, length);
    end
    return 1;
  endfunction

  function automatic void flush_voq(int i, int c, int o);
    head_left[i][c][o] = 0;
    backlog_count[i][c][o] = 0;
    flushing[i][c][o]  = 1;
    if (run_input[o] == i && run_class[o] == c)
      run_cut[o] = 1;
    if (update_ready[i][c][o] < 0)
      enqueue(i, c, o, cycle_count + 1, URGENT);
    update_ready[i][c][o]    = cycle_count + 1;
    update_deadline[i][c][o] = URGENT;
  endfunction

  // Forget the scheduler's side after a core reset; cells stay queued
  function automatic void link_cut();
    if (link_drops_cells)
      for (int i = 0; i < port_count; i++)
        for (int c = 0; c < class_slots; c++)
          for (int o = 0; o < port_count; o++) begin
            head_left[i][c][o]     = 0;
            backlog_count[i][c][o] = 0;
          end
    for (int p = 0; p < port_count; p++) begin
      update_count[p] = 0;
      in_flight[p]    = 0;
      injected[p]     = 0;
      run_input[p]    = -1;
      run_cut[p]      = 0;
    end
    injections.delete();
    for (int i = 0; i < port_count; i++)
      for (int c = 0; c < class_slots; c++)
        for (int o = 0; o < port_count; o++) begin
          update_ready[i][c][o] = -1;
          flushing[i][c][o]     = 0;
          expect_next[i][c][o]  = 0;
          echo_before[i][c][o]  = 0;
        end
  endfunction

  function automatic void report_all();
    for (int i = 0; i < port_count; i++)
      for (int c = 0; c < class_slots; c++)
        for (int o = 0; o < port_count; o++)
          if (head_left[i][c][o] > 0)
            enqueue(i, c, o, cycle_count + 1, NO_DEADLINE);
  endfunction

  // A cell leaves for each grant of a non-empty VOQ
  function automatic void link_grant(int o, int i, int c, int grant_cycle, int grant_slot);
    grants_seen = grants_seen + 1;
    if (head_left[i][c][o] == 0) begin
      // R1: no grant of a VOQ that holds nothing, unless the link layer
      // flushed it after the slot's decision
      if (!flushing[i][c][o] && flush_cycle[i][c][o] < grant_cycle - 11)
        fail($sformatf("grant of empty VOQ: input %0d class %0d output %0d", i, c, o));
      return;
    end

    if (last_grant_slot[i][c][o] >= 0 &&
        grant_slot - last_grant_slot[i][c][o] > longest_wait[i][c][o])
      longest_wait[i][c][o] = grant_slot - last_grant_slot[i][c][o];
    last_grant_slot[i][c][o] = grant_slot;
    head_left[i][c][o] = head_left[i][c][o] - 1;
    cells_sent = cells_sent + 1;

    if (head_left[i][c][o] == 0) begin
      if (backlog_count[i][c][o] > 0) begin
        head_left[i][c][o] = backlog_pop(i, c, o);
        enqueue(i, c, o, grant_cycle + answer_delay(), NO_DEADLINE);
      end
    end else begin
      run_input[o] = i;
      run_class[o] = c;
      if (head_left[i][c][o] == 1)
        enqueue(i, c, o, grant_cycle + last_delay(), grant_cycle + LAST_WINDOW);
    end

    if (every_slot[i][c][o])
      expect_next[i][c][o] = head_left[i][c][o] > 0;
  endfunction

  function automatic void link_grants(bit [63:0] valid, bit [127:0] class_bus,
                                      bit [383:0] input_bus, int grant_cycle, int grant_slot);
    for (int o = 0; o < port_count; o++) begin
      int i;
      int c;
      i = input_bus[6*o +: 6];
      c = class_bus[2*o +: 2];

      // Whole packets at each output
      if (run_input[o] >= 0 && !run_cut[o])
        if (!valid[o] || i != run_input[o] || c != run_class[o])
          fail($sformatf("output %0d left the packet of input %0d class %0d before its last cell",
                         o, run_input[o], run_class[o]));
      run_input[o] = -1;
      run_cut[o]   = 0;
    end

    // One-cell flow answered in time is matched in every slot
    for (int i = 0; i < port_count; i++)
      for (int c = 0; c < class_slots; c++)
        for (int o = 0; o < port_count; o++)
          if (expect_next[i][c][o]) begin
            if (!valid[o] || input_bus[6*o +: 6] != i || class_bus[2*o +: 2] != c)
              fail($sformatf("one-cell flow input %0d class %0d output %0d missed a slot", i, c, o));
            expect_next[i][c][o] = 0;
          end

    for (int o = 0; o < port_count; o++)
      if (valid[o])
        link_grant(o, input_bus[6*o +: 6], class_bus[2*o +: 2], grant_cycle, grant_slot);
  endfunction

  // Updates and injections at the ports in the next cycle
  task automatic drive_status();
    logic [63:0]  valid;
    logic [127:0] class_bus;
    logic [383:0] voq_bus;
    logic [63:0]  set_bus;
    logic [63:0]  last_bus;
    int           next_cycle;

    valid      = '0;
    class_bus  = '0;
    voq_bus    = '0;
    set_bus    = '0;
    last_bus   = '0;
    next_cycle = cycle_count + 1;

    for (int p = 0; p < port_count; p++) begin
      injected[p]  = 0;
      in_flight[p] = 0;
    end

    for (int k = injections.size() - 1; k >= 0; k--) begin
      if (injections[k].at_cycle == next_cycle) begin
        int p;
        p = injections[k].input_port;
        if (!injected[p]) begin
          injected[p]              = 1;
          injection_flight[p]      = injections[k];
          valid[p]                 = 1;
          class_bus[2*p +: 2]      = injections[k].class_id;
          voq_bus[6*p +: 6]        = injections[k].output_port;
          set_bus[p]               = injections[k].set;
          last_bus[p]              = injections[k].last;
        end
        injections.delete(k);
      end else if (injections[k].at_cycle < next_cycle) begin
        injections.delete(k);
      end
    end

    begin
      for (int p = 0; p < port_count; p++) begin
        int best_class;
        int best_output;
        int best_deadline;
        if (injected[p] || update_count[p] == 0)
          continue;
        best_class    = -1;
        best_output   = -1;
        best_deadline = 0;
        for (int c = 0; c < class_slots; c++)
          for (int o = 0; o < port_count; o++)
            if (update_ready[p][c][o] >= 0 && update_ready[p][c][o] <= next_cycle)
              if (best_class < 0 || update_deadline[p][c][o] < best_deadline) begin
                best_class    = c;
                best_output   = o;
                best_deadline = update_deadline[p][c][o];
              end
        if (best_class < 0)
          continue;
        if (best_deadline != URGENT && best_deadline < next_cycle)
          fail($sformatf("link layer missed the window of input %0d output %0d", p, best_output));
        in_flight[p]       = 1;
        flight_class[p]    = best_class;
        flight_output[p]   = best_output;
        flight_deadline[p] = best_deadline;
        update_ready[p][best_class][best_output] = -1;
        update_count[p]     = update_count[p] - 1;
        valid[p]            = 1;
        class_bus[2*p +: 2] = best_class;
        voq_bus[6*p +: 6]   = best_output;
        set_bus[p]          = head_left[p][best_class][best_output] > 0;
        last_bus[p]         = head_left[p][best_class][best_output] == 1;
      end
    end

    status_valid <= valid;
    status_class <= class_bus;
    status_voq   <= voq_bus;
    status_set   <= set_bus;
    status_last  <= last_bus;
  endtask

  // Updates that were at the ports in this cycle are taken only while
  // status_ready is high; the others are sent again
  function automatic void settle_status();
    for (int p = 0; p < port_count; p++) begin
      if (in_flight[p]) begin
        int c;
        int o;
        c = flight_class[p];
        o = flight_output[p];
        if (status_ready === 1'b1) begin
          if (flushing[p][c][o]) begin
            flushing[p][c][o]    = 0;
            flush_cycle[p][c][o] = cycle_count;
          end
        end else begin
          enqueue(p, c, o, cycle_count + 1, flight_deadline[p]);
        end
      end
      if (injected[p] && injection_flight[p].adopt && status_ready === 1'b1) begin
        int c;
        int o;
        c = injection_flight[p].class_id;
        o = injection_flight[p].output_port;
        if (c < classes && injection_flight[p].set && head_left[p][c][o] == 0 && !flushing[p][c][o])
          head_left[p][c][o] = 1;
      end
    end
  endfunction

  // Packets offered once a slot
  function automatic void generate_traffic();
    int slot_now;
    slot_now = current_slot();

    foreach (flows[k]) begin
      int i;
      int c;
      int o;
      i = flows[k].input_port;
      c = flows[k].class_id;
      o = flows[k].output_port;
      while (voq_packets(i, c, o) < flow_backlog)
        if (!add_packet(i, c, o, random_range(flows[k].min_length, flows[k].max_length)))
          break;
    end

    for (int k = arrivals.size() - 1; k >= 0; k--)
      if (arrivals[k].at_slot <= slot_now) begin
        void'(add_packet(arrivals[k].input_port, arrivals[k].class_id,
                         arrivals[k].output_port, arrivals[k].length));
        arrivals.delete(k);
      end

    for (int k = flush_plan.size() - 1; k >= 0; k--)
      if (flush_plan[k].at_slot <= slot_now) begin
        if (head_left[flush_plan[k].input_port][flush_plan[k].class_id][flush_plan[k].output_port] > 0)
          flush_voq(flush_plan[k].input_port, flush_plan[k].class_id, flush_plan[k].output_port);
        flush_plan.delete(k);
      end

    if (random_load > 0)
      for (int i = random_in_low; i <= random_in_high; i++)
        if (chance(random_load)) begin
          int c;
          int o;
          int length;
          c = random_range(0, classes - 1);
          o = random_range(random_out_low, random_out_high);
          length = chance(random_long_permille) ? random_range(2, random_long_max) : 1;
          if (voq_packets(i, c, o) < 3)
            void'(add_packet(i, c, o, length));
        end

    if (random_flush_permille > 0 && chance(random_flush_permille)) begin
      int i;
      int c;
      int o;
      i = random_range(random_in_low, random_in_high);
      c = random_range(0, classes - 1);
      o = random_range(random_out_low, random_out_high);
      if (head_left[i][c][o] > 0)
        flush_voq(i, c, o);
    end

    if (random_bogus_permille > 0 && classes < 4 && chance(random_bogus_permille)) begin
      injection_t bogus;
      bogus.input_port  = random_range(0, PORTS - 1);
      bogus.class_id    = random_range(classes, 3);
      bogus.output_port = random_range(0, PORTS - 1);
      bogus.set         = 1;
      bogus.last        = 1;
      bogus.at_cycle    = cycle_count + random_range(1, 9);
      bogus.adopt       = 0;
      injections.push_back(bogus);
    end
  endfunction

  // An update at G-1 that the tile's own clear overrides
  function automatic void echo_updates();
    drrm_model model;
    model = models[0];
    for (int o = 0; o < port_count; o++)
      if (model.grant_valid[o]) begin
        int i;
        int c;
        i = model.grant_input[o];
        c = model.grant_class[o];
        if (echo_before[i][c][o]) begin
          injection_t echo;
          echo.input_port  = i;
          echo.class_id    = c;
          echo.output_port = o;
          echo.set         = 1;
          echo.last        = 1;
          echo.at_cycle    = cycle_count + 1;
          echo.adopt       = 0;
          injections.push_back(echo);
          echo_before[i][c][o] = 0;
        end
      end
  endfunction

  // Link layer that answers in the grant cycle itself, from the grants that
  // the model has already formed at t6
  function automatic void link_predicted();
    bit [63:0]  valid;
    bit [127:0] class_bus;
    bit [383:0] input_bus;
    valid     = '0;
    class_bus = '0;
    input_bus = '0;
    for (int o = 0; o < port_count; o++) begin
      valid[o]            = models[0].grant_valid[o];
      class_bus[2*o +: 2] = models[0].grant_class[o];
      input_bus[6*o +: 6] = models[0].grant_input[o];
    end
    link_grants(valid, class_bus, input_bus, cycle_count + 1, models[0].slot);
  endfunction

  // The fields of an output without a grant keep the values of its last
  // grant. In a cycle in which other outputs show grants the design loads
  // every lane of the grant beat, so zero is accepted there as well, and
  // during a core reset. Until the first core reset has cleared them, any
  // value is taken as the one shown.
  function automatic void check_grant_fields(bit resetting);
    bit any_shown;
    any_shown = (grant_valid !== '0);
    for (int o = 0; o < port_count; o++) begin
      logic [5:0] input_now;
      logic [1:0] class_now;
      input_now = grant_input[6*o +: 6];
      class_now = grant_class[2*o +: 2];
      if (!fields_known || grant_valid[o] === 1'b1) begin
        shown_input[o] = input_now;
        shown_class[o] = class_now;
      end else if (input_now === shown_input[o] && class_now === shown_class[o]) begin
        continue;
      end else if ((any_shown || resetting) && input_now === '0 && class_now === '0) begin
        shown_input[o] = '0;
        shown_class[o] = '0;
      end else begin
        fail($sformatf("output %0d shows input %0d class %0d without a grant, last grant input %0d class %0d",
                       o, input_now, class_now, shown_input[o], shown_class[o]));
      end
    end
  endfunction

  // Grants shown in this slot, for the directed checks
  function automatic void record_grants();
    int slot_now;
    slot_now = models[0].slot;
    for (int o = 0; o < port_count; o++)
      if (grant_valid[o] === 1'b1) begin
        int i;
        i = grant_input[6*o +: 6];
        port_grant[slot_now * PORTS + o] = i;
        if (forbidden[o][i])
          fail($sformatf("output %0d granted input %0d, a pair held before the core reset", o, i));
        if (models[0].busy[o])
          regrants_of_tile[o / 8] = regrants_of_tile[o / 8] + 1;
      end
  endfunction

  // Inputs that sent a request in t0 of this slot or hold their match in it
  function automatic void record_targets();
    bit [63:0] targets;
    for (int i = 0; i < port_count; i++)
      targets[i] = models[0].request_valid[i] || models[0].hold[i];
    input_target[models[0].slot] = targets;
  endfunction

  // ==========================================================================
  // Per-cycle checks of the core side
  // ==========================================================================

  function automatic void check_core();
    bit grants_zero;
    grants_zero = (grant_valid === '0);

    if (rst_n === 1'b0) begin
      if (core_state != CORE_IN_RESET) begin
        core_state      = CORE_IN_RESET;
        core_fall_cycle = cycle_count;
        link_cut();
      end
      core_low_count = core_low_count + 1;
    end else begin
      core_low_count = 0;
      if (core_state == CORE_IN_RESET) begin
        core_state      = CORE_RELEASED;
        core_rise_cycle = cycle_count;
        resets_seen     = resets_seen + 1;
        report_all();
      end
    end

    if (core_state == CORE_BEFORE)
      return;

    // Reset in progress: the pipeline may still finish its slot
    if (core_state == CORE_IN_RESET || core_state == CORE_RELEASED) begin
      if (cycle_count - core_fall_cycle < CORE_RESET_CYCLES) begin
        if (models.size() > 0) begin
          compare_grants(1);
          step_models();
        end
      end else begin
        models.delete();
        if (!grants_zero || grant_class !== '0 || grant_input !== '0)
          fail("grant outputs not cleared by the core reset");
        fields_known = 1;
        if (core_state == CORE_IN_RESET && status_ready !== 1'b0)
          fail("status_ready high during the core reset");
      end
      check_grant_fields(1);

      // Seven cycles after the first edge that sees rst_n high, counted
      // from that edge, is the first cycle in which status_ready is high.
      // The bench samples each cycle at its closing edge.
      if (core_state == CORE_RELEASED) begin
        if (cycle_count - core_rise_cycle < READY_CYCLES) begin
          if (status_ready !== 1'b0)
            fail($sformatf("status_ready high in cycle %0d after the first edge with rst_n high",
                           cycle_count - core_rise_cycle));
        end else begin
          if (status_ready !== 1'b1)
            fail($sformatf("status_ready not high in cycle %0d after the first edge with rst_n high",
                           READY_CYCLES));
          core_state    = CORE_RUNNING;
          ready_updates = $countones(status_valid);
          new_model();
        end
      end
      if (core_state != CORE_RUNNING)
        return;
    end

    // Running
    if (status_ready !== 1'b1)
      fail("status_ready fell without a core reset");

    if (models[0].phase == 7 && figure_from_slot >= 0 && models[0].slot >= figure_from_slot) begin
      figure_slots = figure_slots + 1;
      figure_grants = figure_grants + $countones(grant_valid);
    end
    if (!grants_zero) begin
      if (last_grant_cycle >= 0 && cycle_count - last_grant_cycle > longest_grant_gap &&
          figure_from_slot >= 0)
        longest_grant_gap = cycle_count - last_grant_cycle;
      last_grant_cycle = cycle_count;
    end

    compare_grants(0);
    check_grant_fields(0);
    if (models[0].phase == 7)
      record_grants();
    if (models[0].phase == 7 && !link_early)
      link_grants(grant_valid, grant_class, grant_input, cycle_count, models[0].slot);
    if (models[0].phase == 6 && link_early)
      link_predicted();
    if (models[0].phase == 5)
      echo_updates();

    step_models();
    if (models[0].phase == 1)
      record_targets();

    if (models[0].phase == 0) begin
      fork_sram_test();
      generate_traffic();
    end
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  function automatic bit core_quiet_for_axi();
    return core_low_count >= 8;
  endfunction

  // Effects of a completed write handshake on the models
  function automatic void write_effect(axi_command_t command);
    if (!command.strb[0])
      return;
    case (command.addr)
      ADDR_CONTROL:
        if (command.data[0])
          foreach (models[k])
            models[k].clear_counters();
      ADDR_AGE_LIMIT: begin
        age_limit_register = command.data[3:0];
        foreach (models[k])
          models[k].age_limit = command.data[3:0];
      end
      ADDR_BIST_CONTROL:
        if (command.data[0] && models.size() > 0)
          start_sram_test();
      default: ;
    endcase
  endfunction

  // The test starts at the next slot boundary after the core takes the
  // command, which may fall one slot later than the handshake suggests
  function automatic void start_sram_test();
    drrm_model added [$];
    if (bist_active)
      return;
    bist_active = 1;
    foreach (models[k]) begin
      if (models[k].bist_running || models[k].bist_begin_slot >= models[k].slot)
        continue;
      begin
        drrm_model later;
        later = models[k].copy();
        later.bist_begin_slot = models[k].slot + 2;
        later.bist_end_slot   = -1;
        added.push_back(later);
      end
      models[k].bist_begin_slot = models[k].slot + 1;
      models[k].bist_end_slot   = -1;
    end
    foreach (added[k])
      models.push_back(added[k]);
    bist_forking   = 1;
    bist_done_slot = -1;
  endfunction

  // BIST_STATUS reads narrow down when the test ended
  function automatic void sram_status_seen(bit [31:0] value, int ar_cycle);
    drrm_model kept [$];
    int        busy_slot;
    if (!bist_forking || models.size() == 0)
      return;
    if (value[0]) begin
      busy_slot = models[0].slot - (cycle_count - (ar_cycle - 4)) / SLOT_CYCLES - 1;
      foreach (models[k])
        if (!(models[k].bist_end_slot >= 0 && models[k].bist_end_slot < busy_slot))
          kept.push_back(models[k]);
      if (kept.size() > 0)
        models = kept;
    end else if (value[1] && bist_done_slot < 0) begin
      bist_done_slot = models[0].slot + 1;
    end
  endfunction

  task automatic axi_master();
    if (axi_rst_n === 1'b0) begin
      axi_low_count      = axi_low_count + 1;
      if (axi_low_count >= 4 && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1))
        fail("AXI address ready during the AXI reset");
      if (axi_low_count >= 4 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
        fail("AXI response valid during the AXI reset");
      last_bvalid        = 0;
      last_rvalid        = 0;
      axi_started        = 1;
      age_limit_register = 4;
      foreach (models[k])
        models[k].age_limit = 4;
      if (write_state != 0) begin
        write_result[write_command.id] = 2;
        write_state = 0;
      end
      if (read_state != 0) begin
        read_result[read_command.id] = 2;
        read_state = 0;
      end
      s_axi_awvalid <= 0;
      s_axi_wvalid  <= 0;
      s_axi_bready  <= 0;
      s_axi_arvalid <= 0;
      s_axi_rready  <= 0;
      return;
    end
    axi_low_count = 0;
    if (!axi_started)
      return;

    // Slave outputs
    if (core_quiet_for_axi() && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1))
      fail("AXI address ready during the core reset");
    if (s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
      fail("awready without both address and data valid");
    if (s_axi_bvalid === 1'b1 && !(write_state == 2))
      fail("bvalid without a write outstanding");
    if (s_axi_rvalid === 1'b1 && !(read_state == 2))
      fail("rvalid without a read outstanding");
    if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
      fail($sformatf("response other than OKAY: bresp %b rresp %b", s_axi_bresp, s_axi_rresp));
    if (write_state == 2 && s_axi_awready === 1'b1)
      fail("awready with a write response outstanding");
    if (read_state == 2 && s_axi_arready === 1'b1)
      fail("arready with a read outstanding");

    // A response stays, unchanged, until it is taken
    if (last_bvalid && !last_bready && s_axi_bvalid !== 1'b1)
      fail("bvalid fell before bready");
    if (last_rvalid && !last_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_rdata))
      fail("read response changed before rready");
    last_bvalid = s_axi_bvalid === 1'b1;
    last_bready = s_axi_bready;
    last_rvalid = s_axi_rvalid === 1'b1;
    last_rready = s_axi_rready;
    last_rdata  = s_axi_rdata;

    // Write channel
    if (write_state == 1) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1;
        w_done  = 1;
        write_effect(write_command);
      end
      if (cycle_count - write_start_cycle > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h not taken", write_command.addr));
      if (aw_wait > 0)
        aw_wait = aw_wait - 1;
      if (w_wait > 0)
        w_wait = w_wait - 1;
      if (aw_done && w_done) begin
        write_state = 2;
        b_wait      = write_command.ready_delay;
      end
    end else if (write_state == 2) begin
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("bresp %b", s_axi_bresp));
        write_result[write_command.id] = 1;
        write_state = 0;
      end else begin
        if (b_wait > 0)
          b_wait = b_wait - 1;
        if (cycle_count - write_start_cycle > AXI_TIMEOUT)
          fail($sformatf("AXI write to 0x%03h got no response", write_command.addr));
      end
    end
    if (write_state == 0 && write_queue.size() > 0) begin
      write_command     = write_queue.pop_front();
      write_state       = 1;
      aw_done           = 0;
      w_done            = 0;
      aw_wait           = write_command.order == 2 ? write_command.gap : 0;
      w_wait            = write_command.order == 1 ? write_command.gap : 0;
      write_start_cycle = cycle_count;
    end
    s_axi_awvalid <= write_state == 1 && !aw_done && aw_wait == 0;
    s_axi_wvalid  <= write_state == 1 && !w_done && w_wait == 0;
    s_axi_awaddr  <= write_command.addr;
    s_axi_wdata   <= write_command.data;
    s_axi_wstrb   <= write_command.strb;
    s_axi_bready  <= write_state == 2 && b_wait == 0;

    // Read channel
    if (read_state == 1) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_state = 2;
        r_wait     = read_command.ready_delay;
        read_ar_cycle[read_command.id] = cycle_count;
        if (read_command.addr >= ADDR_GRANT_COUNT && read_command.addr < 12'h200 && models.size() > 0)
          read_count_low = models[0].count[(read_command.addr - ADDR_GRANT_COUNT) >> 2];
      end else if (cycle_count - read_start_cycle > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h not taken", read_command.addr));
      end
    end else if (read_state == 2) begin
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("rresp %b", s_axi_rresp));
        if ($isunknown(s_axi_rdata))
          fail($sformatf("read of 0x%03h returned unknown bits", read_command.addr));
        read_result[read_command.id] = 1;
        read_value[read_command.id]  = s_axi_rdata;
        if (read_command.addr >= ADDR_GRANT_COUNT && read_command.addr < 12'h200 && models.size() > 0) begin
          read_low[read_command.id]  = read_count_low;
          read_high[read_command.id] = models[0].count[(read_command.addr - ADDR_GRANT_COUNT) >> 2];
        end
        if (read_command.addr == ADDR_BIST_STATUS)
          sram_status_seen(s_axi_rdata, read_ar_cycle[read_command.id]);
        read_state = 0;
      end else begin
        if (r_wait > 0)
          r_wait = r_wait - 1;
        if (cycle_count - read_start_cycle > AXI_TIMEOUT)
          fail($sformatf("AXI read of 0x%03h got no data", read_command.addr));
      end
    end
    if (read_state == 0 && read_queue.size() > 0) begin
      read_command     = read_queue.pop_front();
      read_state       = 1;
      read_start_cycle = cycle_count;
    end
    s_axi_arvalid <= read_state == 1;
    s_axi_araddr  <= read_command.addr;
    s_axi_rready  <= read_state == 2 && r_wait == 0;
  endtask

  // ==========================================================================
  // Clocked bench
  // ==========================================================================

  always @(posedge clk) begin
    cycle_count = cycle_count + 1;
    axi_rise    = ~axi_rise;
    if (cycle_count > cycle_limit)
      fail("watchdog: the run did not finish");

    check_core();
    if (core_state != CORE_BEFORE)
      settle_status();
    drive_status();
    if (axi_rise)
      axi_master();
  end

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // The sequences live in a class, so that simulators call them rather than
  // copying them into every caller
  class bench_tests;

    // ==========================================================================
    // Test helpers
    // ==========================================================================

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_slots(int count);
      repeat (count * SLOT_CYCLES) @(negedge clk);
    endtask

    task wait_phase(int phase);
      while (core_state != CORE_RUNNING || models[0].phase != phase)
        @(negedge clk);
    endtask

    task axi_write(input bit [11:0] addr, input bit [31:0] data,
                             input bit [3:0] strb = 4'hF, input int order = 0,
                             input int gap = 0, input int ready_delay = 0);
      int id;
      id = start_write(addr, data, strb, order, gap, ready_delay);
      wait_write(id);
    endtask

    function int start_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb,
                                       int order, int gap, int ready_delay);
      axi_command_t command;
      command.id          = next_id;
      command.addr        = addr;
      command.data        = data;
      command.strb        = strb;
      command.order       = order;
      command.gap         = gap;
      command.ready_delay = ready_delay;
      write_result[next_id] = 0;
      write_queue.push_back(command);
      next_id = next_id + 1;
      return command.id;
    endfunction

    function int start_read(bit [11:0] addr, int ready_delay);
      axi_command_t command;
      command.id          = next_id;
      command.addr        = addr;
      command.data        = '0;
      command.strb        = '0;
      command.order       = 0;
      command.gap         = 0;
      command.ready_delay = ready_delay;
      read_result[next_id] = 0;
      read_low[next_id]    = -1;
      read_high[next_id]   = -1;
      read_queue.push_back(command);
      next_id = next_id + 1;
      return command.id;
    endfunction

    task wait_write(int id);
      while (write_result[id] == 0)
        @(negedge clk);
    endtask

    task wait_read(int id);
      while (read_result[id] == 0)
        @(negedge clk);
    endtask

    task axi_read(input bit [11:0] addr, output bit [31:0] data, input int ready_delay = 0);
      int id;
      id = start_read(addr, ready_delay);
      wait_read(id);
      if (read_result[id] != 1)
        fail($sformatf("read of 0x%03h was dropped", addr));
      data = read_value[id];
    endtask

    task expect_read(bit [11:0] addr, bit [31:0] expected);
      bit [31:0] value;
      axi_read(addr, value);
      if (value !== expected)
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, value, expected));
    endtask

    // Counters against the model, after the traffic has drained
    task check_counters();
      bit [31:0] value;
      for (int p = 0; p < port_count; p++) begin
        axi_read(ADDR_GRANT_COUNT + 12'(4 * p), value);
        if (value !== models[0].count[p])
          fail($sformatf("GRANT_COUNT[%0d] reads %0d, expected %0d", p, value, models[0].count[p]));
      end
    endtask

    function void clear_traffic();
      flows.delete();
      arrivals.delete();
      flush_plan.delete();
      random_load           = 0;
      random_flush_permille = 0;
      random_bogus_permille = 0;
    endfunction

    function void add_flow(int i, int c, int o, int min_length, int max_length);
      flow_t flow;
      flow.input_port  = i;
      flow.class_id    = c;
      flow.output_port = o;
      flow.min_length  = min_length;
      flow.max_length  = max_length;
      flows.push_back(flow);
    endfunction

    function void drop_flows_of(int i, int c, int o);
      for (int k = flows.size() - 1; k >= 0; k--)
        if (flows[k].input_port == i && flows[k].class_id == c && flows[k].output_port == o)
          flows.delete(k);
    endfunction

    function void arrive(int i, int c, int o, int length, int at_slot);
      arrival_t arrival;
      arrival.input_port  = i;
      arrival.class_id    = c;
      arrival.output_port = o;
      arrival.length      = length;
      arrival.at_slot     = at_slot;
      arrivals.push_back(arrival);
    endfunction

    function void show_backlog();
      int shown;
      shown = 0;
      $display("  model hold %h busy %h, aged grants %0d", models[0].hold, models[0].busy, models[0].aged_grants);
      for (int i = 0; i < port_count; i++)
        for (int c = 0; c < class_slots; c++)
          for (int o = 0; o < port_count; o++)
            if ((head_left[i][c][o] != 0 || backlog_count[i][c][o] != 0 || flushing[i][c][o] ||
                 update_ready[i][c][o] >= 0 || models[0].ne[i][c][o]) && shown < 8) begin
              $display("  VOQ %0d/%0d/%0d: cells %0d, packets behind %0d, flushing %0d, update %0d, model ne %0d last %0d hold %0d",
                       i, c, o, head_left[i][c][o], backlog_count[i][c][o], flushing[i][c][o],
                       update_ready[i][c][o], models[0].ne[i][c][o], models[0].last[i][c][o], models[0].hold[i]);
              shown = shown + 1;
            end
    endfunction

    function bit link_empty();
      for (int p = 0; p < port_count; p++)
        if (update_count[p] != 0 || in_flight[p])
          return 0;
      for (int i = 0; i < port_count; i++)
        for (int c = 0; c < class_slots; c++)
          for (int o = 0; o < port_count; o++)
            if (head_left[i][c][o] != 0 || backlog_count[i][c][o] != 0 || flushing[i][c][o])
              return 0;
      return arrivals.size() == 0 && flush_plan.size() == 0 && injections.size() == 0;
    endfunction

    // Stop offering packets and wait until every VOQ and hold is empty
    task drain(int limit_slots = 400, bit flush_all = 0);
      int waited;
      clear_traffic();
      if (flush_all) begin
        wait_slots(1);
        for (int i = 0; i < port_count; i++)
          for (int c = 0; c < class_slots; c++)
            for (int o = 0; o < port_count; o++)
              if (head_left[i][c][o] > 0)
                flush_voq(i, c, o);
      end
      waited = 0;
      while (!(link_empty() && models.size() > 0 && models[0].idle())) begin
        wait_slots(1);
        waited = waited + 1;
        if (waited > limit_slots) begin
          show_backlog();
          fail("traffic did not drain");
        end
      end
      wait_slots(2);
      for (int i = 0; i < port_count; i++)
        for (int c = 0; c < class_slots; c++)
          for (int o = 0; o < port_count; o++)
            last_grant_slot[i][c][o] = -1;
    endtask

    function void set_link(int answer_low, int answer_high, int last_low, int last_high);
      answer_min = answer_low;
      answer_max = answer_high;
      last_min   = last_low;
      last_max   = last_high;
    endfunction

    // Resets of exactly the given length, starting offset_ns after a clk edge
    task pulse_core_reset(int cycles, real offset_ns);
      @(posedge clk);
      #(offset_ns);
      rst_n = 0;
      #(cycles * period_ns);
      rst_n = 1;
    endtask

    task pulse_axi_reset(int cycles, real offset_ns);
      @(posedge axi_clk);
      #(offset_ns);
      axi_rst_n = 0;
      #(cycles * 2.0 * period_ns);
      axi_rst_n = 1;
    endtask

    task pulse_both_resets(real offset_ns);
      @(posedge axi_clk);
      #(offset_ns);
      rst_n     = 0;
      axi_rst_n = 0;
      #(CORE_RESET_CYCLES * period_ns);
      rst_n = 1;
      #((2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES) * period_ns);
      axi_rst_n = 1;
    endtask

    // Drain, then a core reset, so that the next directed case starts from
    // reset pointers like a run of its own
    task restart_core();
      drain();
      pulse_core_reset(CORE_RESET_CYCLES, 0.3);
      wait_running();
      wait_slots(4);
    endtask

    task wait_running(int limit = 200);
      int waited;
      waited = 0;
      while (core_state != CORE_RUNNING) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > limit)
          fail("core did not come out of reset");
      end
    endtask

    function void make_bogus(int i, int c, int o, int at_cycle, bit adopt);
      injection_t bogus;
      bogus.input_port  = i;
      bogus.class_id    = c;
      bogus.output_port = o;
      bogus.set         = 1;
      bogus.last        = 1;
      bogus.at_cycle    = at_cycle;
      bogus.adopt       = adopt;
      injections.push_back(bogus);
    endfunction

    // ==========================================================================
    // Start of every run
    // ==========================================================================

    task power_up();
      bit [31:0] value;
      rst_n     = 1;
      axi_rst_n = 1;
      #(0.2);
      rst_n     = 0;
      axi_rst_n = 0;
      #(20 * period_ns);
      rst_n     = 1;
      axi_rst_n = 1;
      wait_running();

      axi_read(ADDR_PARAMS, value);
      if (value[7:0] !== 8'd64 || value[9:8] == 2'd0 || value[31:10] !== '0)
        fail($sformatf("PARAMS reads 0x%08h", value));
      classes = value[9:8];
      foreach (models[k])
        models[k].classes = classes;
    endtask

    task finish_run();
      if (models.size() == 0)
        fail("no model left at the end of the run");
      if (errors != 0)
        fail("errors were reported");
      $display("Run %s: %0d cycles, %0d grants, %0d cells, %0d to aged inputs, %0d core resets, %0d classes",
               test_name, cycle_count, grants_seen, cells_sent, models[0].aged_grants, resets_seen, classes);
      $display("BENCH PASS");
      $finish;
    endtask

    // ==========================================================================
    // Run: workload
    // ==========================================================================

    // Every input saturated with one-cell class 0 packets to every output
    task run_workload();
      cycle_limit = 12000;
      set_link(1, 1, 1, 1);
      flow_backlog = 2;
      for (int i = 0; i < port_count; i++)
        for (int o = 0; o < port_count; o++)
          add_flow(i, 0, o, 1, 1);
      figure_from_slot = 200;
      wait_slots(600);
      figure_from_slot = 1 << 30;

      $display("FIGURE matched_pct %0.2f", 100.0 * figure_grants / (64.0 * figure_slots));
      $display("FIGURE slot_cycles %0d", longest_grant_gap);
      if (100.0 * figure_grants / (64.0 * figure_slots) < 99.0)
        fail("full load matched fewer than 99% of ports");
      if (longest_grant_gap != SLOT_CYCLES)
        fail($sformatf("slots %0d cycles apart under full load", longest_grant_gap));
    endtask

    // ==========================================================================
    // Run: idle
    // ==========================================================================

    task run_idle();
      cycle_limit = 6000;
      wait_slots(300);
      if (grants_seen != 0)
        fail("grants without traffic");
      expect_read(ADDR_ID, ID_VALUE);
    endtask

    // ==========================================================================
    // Run: partial
    // ==========================================================================

    // Ports 0 to 15 exchange one-cell packets, the rest stay idle
    task run_partial();
      cycle_limit = 9000;
      set_link(1, 1, 1, 1);
      flow_backlog = 2;
      for (int i = 0; i < 16; i++)
        for (int o = 0; o < 16; o++)
          add_flow(i, 0, o, 1, 1);
      wait_slots(400);
      for (int o = 16; o < port_count; o++)
        if (models[0].count[o] != 0)
          fail($sformatf("output %0d granted in the partial load", o));
    endtask

    // ==========================================================================
    // Run: packets
    // ==========================================================================

    // Every input steps down (step -1) or up (step 1) through the outputs,
    // one a slot, and every output meets the inputs in the same order. Each
    // arbiter then sees a single request at every position, just below its
    // pointer, so that the search wraps, or exactly at it.
    task sweep_single_requests(int step);
      int start_slot;
      start_slot = current_slot();
      for (int s = 0; s < PORTS; s++)
        for (int i = 0; i < port_count; i++)
          arrive(i, 0, (3 * PORTS + 17 - i + step * s) % PORTS, 1, start_slot + 1 + s);
      wait_slots(PORTS + 4);
      for (int i = 0; i < port_count; i++)
        if (last_grant_slot[i][0][(3 * PORTS + 17 - i + step * (PORTS - 1)) % PORTS] != start_slot + PORTS + 1)
          fail($sformatf("input %0d was not matched in every slot of the sweep", i));
      drain();
    endtask

    // Every input holds every output once, with two-cell packets
    task hold_every_pair();
      int start_slot;
      start_slot = current_slot();
      for (int r = 0; r < PORTS; r++)
        for (int i = 0; i < port_count; i++)
          arrive(i, 0, (i + r) % PORTS, 2, start_slot + 1 + 2 * r);
      wait_slots(2 * PORTS + 4);
      drain();
    endtask

    task run_packets();
      int start_slot;
      cycle_limit = 30000;

      // Busy map in tiles that no grant addresses
      set_link(1, 1, 1, 1);
      flow_backlog = 1;
      void'(add_packet(0, 0, 0, 40));
      wait_slots(5);
      begin
        int report_slot;
        wait_phase(1);
        report_slot = models[0].slot;
        void'(add_packet(8, 0, 0, 1));
        void'(add_packet(8, 0, 1, 1));
        wait_slots(3);
        if (last_grant_slot[8][0][1] != report_slot + 1)
          fail("input 8 was not matched to output 1 while output 0 was held");
      end
      drain();

      // One-cell flows answered at G+1, matched in every slot
      set_link(1, 1, 1, 1);
      flow_backlog = 3;
      for (int i = 0; i < port_count; i++) begin
        add_flow(i, 0, (i + 5) % PORTS, 1, 1);
        every_slot[i][0][(i + 5) % PORTS] = 1;
      end
      wait_slots(40);
      drain();
      for (int i = 0; i < port_count; i++)
        every_slot[i][0][(i + 5) % PORTS] = 0;

      // Answers at G stand after the tile's own clear
      link_early = 1;
      set_link(0, 0, 0, 0);
      flow_backlog = 3;
      for (int i = 0; i < port_count; i++) begin
        add_flow(i, 0, (i + 9) % PORTS, 1, 1);
        every_slot[i][0][(i + 9) % PORTS] = 1;
      end
      wait_slots(30);
      drain();
      link_early = 0;
      for (int i = 0; i < port_count; i++)
        every_slot[i][0][(i + 9) % PORTS] = 0;

      // An update at G-1 is lost to the tile's own clear
      set_link(1, 1, 1, 1);
      for (int i = 0; i < 8; i++) begin
        void'(add_packet(i, 0, 20 + i, 1));
        echo_before[i][0][20 + i] = 1;
      end
      wait_slots(6);
      drain();

      // Multi-cell packets held back to back at every output
      set_link(1, 3, 1, LAST_WINDOW);
      flow_backlog = 2;
      for (int i = 0; i < port_count; i++)
        add_flow(i, 0, (i * 7 + 3) % PORTS, 2, 8);
      wait_slots(80);
      drain();

      // Slow link layer inside the windows
      set_link(6, 30, LAST_WINDOW, LAST_WINDOW);
      flow_backlog = 2;
      for (int i = 0; i < 32; i++) begin
        add_flow(i, 0, (i + 1) % 32, 2, 6);
        add_flow(i, 0, (i + 2) % 32, 1, 1);
      end
      wait_slots(80);
      drain();

      // R6: clears of held VOQs and clears after the request
      set_link(1, 4, 1, LAST_WINDOW);
      flow_backlog = 1;
      for (int i = 0; i < 16; i++)
        add_flow(i, 0, 16 + i, 10, 20);
      wait_slots(4);
      for (int round = 0; round < 30; round++) begin
        int i;
        int phase_wanted;
        i = random_range(0, 15);
        phase_wanted = random_range(0, 9);
        wait_phase(phase_wanted);
        if (head_left[i][0][16 + i] > 0)
          flush_voq(i, 0, 16 + i);
        wait_slots(random_range(1, 3));
      end
      drain();

      // R1: sparse one-cell and multi-cell traffic, every grant on a full VOQ
      set_link(1, 12, 1, LAST_WINDOW);
      random_in_low        = 0;
      random_in_high       = PORTS - 1;
      random_out_low       = 0;
      random_out_high      = PORTS - 1;
      random_long_permille = 400;
      random_long_max      = 6;
      random_load          = 60;
      wait_slots(120);
      drain();

      // A packet is reported only once it is stored completely
      set_link(1, 1, 1, 1);
      start_slot = current_slot();
      void'(add_packet(40, 0, 41, 3));
      arrive(40, 0, 41, 4, start_slot + 20);
      arrive(40, 0, 41, 1, start_slot + 40);
      wait_slots(60);
      if (last_grant_slot[40][0][41] < start_slot + 40)
        fail("packets arriving later on one VOQ were not all served");
      drain();

      // Single requests at every position of every arbiter
      set_link(1, 1, 1, 1);
      sweep_single_requests(-1);
      sweep_single_requests(1);

      // Held pairs of every input and output
      hold_every_pair();

      check_counters();
    endtask

    // ==========================================================================
    // Run: classes
    // ==========================================================================

    task run_classes();
      int served;
      cycle_limit = 16000;
      set_link(1, 1, 1, 1);
      flow_backlog = 2;

      // R2: a lower class that loses to a higher one moves on to output 5
      add_flow(2, 0, 0, 1, 1);
      add_flow(3, 0, 0, 1, 1);
      if (classes > 1) begin
        add_flow(1, 1, 0, 1, 1);
        add_flow(1, 1, 5, 1, 1);
      end
      wait_slots(40);
      if (classes > 1) begin
        served = models[0].count[5];
        if (served < 15)
          fail($sformatf("output 5 served input 1 only %0d times in 40 slots", served));
      end
      drain();

      // Class select at requests and at outputs, and a held lower class
      if (classes > 1) begin
        add_flow(10, 1, 20, 1, 1);
        add_flow(10, 0, 21, 1, 1);
        add_flow(30, 1, 40, 1, 1);
        add_flow(31, 0, 40, 1, 1);
        add_flow(50, 0, 60, 1, 1);
        add_flow(51, 0, 60, 1, 1);
        add_flow(50, 0, 61, 1, 1);
        void'(add_packet(12, 1, 13, 20));
        wait_slots(3);
        add_flow(12, 0, 14, 1, 1);
        add_flow(15, 0, 13, 1, 1);
        if (classes > 2) begin
          add_flow(33, 2, 40, 1, 1);
          add_flow(34, 2, 41, 2, 4);
          add_flow(35, 1, 41, 1, 1);
        end
        wait_slots(60);
        drain();
      end

      // Updates of classes at or above CLASSES are ignored
      random_bogus_permille = 800;
      wait_slots(40);
      drain();

      // Mixed classes and lengths
      set_link(1, 5, 1, LAST_WINDOW);
      random_in_low        = 0;
      random_in_high       = PORTS - 1;
      random_out_low       = 0;
      random_out_high      = 15;
      random_long_permille = 300;
      random_long_max      = 5;
      random_load          = 200;
      wait_slots(150);
      drain();
      check_counters();
    endtask

    // ==========================================================================
    // Run: ageing
    // ==========================================================================

    // A contest for output o one slot after a visit of o (offset 1), or in
    // the slot of the visit (offset 0), is won by the waiting input only if
    // that visit has already made it aged, so visit slots are checked exactly.
    // The waiting input is refused once, then waits while the holder keeps o.
    // After a later visit (sweeps 1) it has not been refused again, so that
    // visit must return it to age zero.
    task probe_visit(int o, int holder, int rival, int waiter, int offset, bit waiter_wins,
                     int sweeps = 0);
      int visit_slot;
      int contest_slot;
      int waited;
      while (models[0].clear_rows_left == 0 && models[0].next_visit_slot(o) < current_slot() + 10)
        wait_slots(1);
      void'(add_packet(holder, 0, o, 400));
      void'(add_packet(waiter, 0, o, 1));
      waited = 0;
      while (!(models[0].busy[o] && models[0].copy_input[o] == holder)) begin
        wait_slots(1);
        waited = waited + 1;
        if (waited > 20)
          fail($sformatf("input %0d did not take output %0d", holder, o));
      end
      void'(add_packet(rival, 0, o, 1));
      wait_slots(2);

      visit_slot = models[0].next_visit_slot(o);
      if (visit_slot < current_slot() + 4)
        visit_slot = visit_slot + SWEEP_SLOTS;
      visit_slot   = visit_slot + sweeps * SWEEP_SLOTS;
      contest_slot = visit_slot + offset;
      while (!(models[0].slot == contest_slot - 1 && models[0].phase == 1))
        @(negedge clk);
      flush_voq(holder, 0, o);
      wait_slots(3);
      if (last_grant_slot[waiter_wins ? waiter : rival][0][o] != contest_slot)
        fail($sformatf("contest for output %0d after the visit in slot %0d went the other way", o, visit_slot));
    endtask

    // The waiting input wins output o alone in the slot of a visit, which
    // leaves its age at zero, so the rival after it wins the next contest.
    // An age that missed that grant would make the waiting input aged.
    task probe_visit_grant(int o, int holder, int waiter, int rival);
      int visit_slot;
      int waited;
      while (models[0].clear_rows_left == 0 && models[0].next_visit_slot(o) < current_slot() + 10)
        wait_slots(1);
      void'(add_packet(holder, 0, o, 400));
      void'(add_packet(waiter, 0, o, 1));
      void'(add_packet(waiter, 0, o, 1));
      waited = 0;
      while (!(models[0].busy[o] && models[0].copy_input[o] == holder)) begin
        wait_slots(1);
        waited = waited + 1;
        if (waited > 20)
          fail($sformatf("input %0d did not take output %0d", holder, o));
      end
      wait_slots(2);

      visit_slot = models[0].next_visit_slot(o);
      if (visit_slot < current_slot() + 4)
        visit_slot = visit_slot + SWEEP_SLOTS;
      while (!(models[0].slot == visit_slot - 1 && models[0].phase == 1))
        @(negedge clk);
      flush_voq(holder, 0, o);
      void'(add_packet(rival, 0, o, 1));
      wait_slots(4);
      if (last_grant_slot[rival][0][o] != visit_slot + 1)
        fail($sformatf("input %0d did not win output %0d after the visit in slot %0d", rival, o, visit_slot));
    endtask

    task run_ageing();
      int wait_bound;
      cycle_limit = 120000;
      set_link(1, 1, 1, 1);
      flow_backlog = 2;

      // A refusal before the clearing pass visits its row is still counted
      // at the first visit after the pass
      axi_write(ADDR_AGE_LIMIT, 1);
      add_flow(60, 0, 60, 1, 1);
      probe_visit(36, 36, 37, 38, 1, 1);
      drain();
      wait_slots(SWEEP_SLOTS + 4);

      // 20 inputs on one output wait their turn and never age to 15
      axi_write(ADDR_AGE_LIMIT, 15);
      for (int i = 30; i < 50; i++)
        add_flow(i, 0, 0, 1, 1);
      for (int round = 0; round < 20; round++)
        arrive(random_range(50, 63), 0, 0, 1, current_slot() + 64 + 7 * round);
      wait_slots(240);
      if (models[0].highest_age() >= 15)
        fail("an input on a shared output aged to 15");
      drain();

      // Ages fall back to zero before the limit changes
      wait_slots(2 * SWEEP_SLOTS + 4);
      if (models[0].highest_age() != 0)
        fail("ages did not return to zero while idle");
      axi_write(ADDR_AGE_LIMIT, 1);

      // R3: two inputs on one output, with an occasional third
      add_flow(1, 0, 0, 1, 1);
      add_flow(2, 0, 0, 1, 1);
      for (int o = 0; o < 8; o++)
        add_flow(3, 0, o, 1, 1);
      wait_slots(160);
      drain();

      // R3: eight inputs on one output, with occasional others
      for (int i = 8; i < 16; i++)
        add_flow(i, 0, 8, 1, 1);
      for (int o = 8; o < 24; o++) begin
        add_flow(20, 0, o, 1, 1);
        add_flow(21, 0, o, 1, 2);
      end
      wait_slots(200);
      drain();

      // Back-to-back five-cell packets on output 0 and an input waiting for it
      set_link(1, 1, 1, LAST_WINDOW);
      add_flow(20, 0, 0, 5, 5);
      add_flow(21, 0, 0, 1, 1);
      add_flow(22, 0, 0, 5, 5);
      for (int o = 1; o < 6; o++)
        add_flow(23, 0, o, 1, 1);
      add_flow(23, 0, 0, 1, 1);
      wait_slots(200);

      // Visit slots, after a restart of the sweep from idle
      drain();
      wait_slots(SWEEP_SLOTS + 10);
      add_flow(60, 0, 60, 1, 1);
      add_flow(61, 0, 61, 1, 1);
      wait_slots(random_range(3, 30));
      probe_visit(40, 24, 25, 26, 1, 1);
      probe_visit(50, 27, 28, 29, 0, 0);
      probe_visit(45, 33, 34, 35, 1, 1);
      probe_visit(44, 14, 15, 16, 1, 0, 1);
      probe_visit(3, 17, 18, 19, 1, 0, 1);
      probe_visit_grant(9, 2, 5, 7);
      probe_visit_grant(27, 10, 12, 13);
      probe_visit_grant(58, 40, 49, 52);

      // Longest wait between grants of a flow that stayed queued
      wait_bound = 2 * SWEEP_SLOTS;
      for (int i = 0; i < port_count; i++)
        for (int o = 0; o < port_count; o++)
          if (longest_wait[i][0][o] > wait_bound)
            fail($sformatf("input %0d waited %0d slots for output %0d", i, longest_wait[i][0][o], o));
      drain();
      if (models[0].aged_grants == 0)
        fail("no grant went to an aged input");
      check_counters();

      run_planned_contests();
      check_counters();
    endtask

    // ==========================================================================
    // Planned contests around visits
    // ==========================================================================

    // Each planned contest reserves its output and inputs from its first
    // arrival to its last grant, so that no other traffic meets it. The
    // slots rely on a sweep that runs without a pause, which the planned
    // traffic itself ensures.
    int plan_input_from  [PORTS][$];
    int plan_input_to    [PORTS][$];
    int plan_output_from [PORTS][$];
    int plan_output_to   [PORTS][$];
    int plan_grant_slots [PORTS][PORTS][$];
    int plan_begin;
    int plan_end;
    int plan_count;

    typedef struct {
      int input_port;
      int output_port;
      int slot;
    } planned_grant_t;

    planned_grant_t planned_grants [$];

    function void plan_start();
      for (int p = 0; p < port_count; p++) begin
        plan_input_from[p].delete();
        plan_input_to[p].delete();
        plan_output_from[p].delete();
        plan_output_to[p].delete();
        for (int o = 0; o < port_count; o++)
          plan_grant_slots[p][o].delete();
      end
      plan_begin = current_slot() + 4;
      plan_end   = current_slot();
      plan_count = 0;
      planned_grants.delete();
    endfunction

    function bit input_free(int p, int first_slot, int last_slot);
      foreach (plan_input_from[p][k])
        if (!(last_slot < plan_input_from[p][k] || first_slot > plan_input_to[p][k]))
          return 0;
      return 1;
    endfunction

    function bit output_free(int o, int first_slot, int last_slot);
      foreach (plan_output_from[o][k])
        if (!(last_slot < plan_output_from[o][k] || first_slot > plan_output_to[o][k]))
          return 0;
      return 1;
    endfunction

    // A waiter that must be aged at a visit may not be granted at its
    // output in the sweep before it
    function bit not_granted(int i, int o, int first_slot, int last_slot);
      foreach (plan_grant_slots[i][o][k])
        if (plan_grant_slots[i][o][k] >= first_slot && plan_grant_slots[i][o][k] <= last_slot)
          return 0;
      return 1;
    endfunction

    function void plan_flush(int i, int o, int at_slot);
      arrival_t flush;
      flush.input_port  = i;
      flush.class_id    = 0;
      flush.output_port = o;
      flush.length      = 0;
      flush.at_slot     = at_slot;
      flush_plan.push_back(flush);
    endfunction

    function void plan_grant(int i, int o, int slot);
      planned_grant_t grant;
      grant.input_port  = i;
      grant.output_port = o;
      grant.slot        = slot;
      planned_grants.push_back(grant);
      plan_grant_slots[i][o].push_back(slot);
      if (slot > plan_end)
        plan_end = slot;
    endfunction

    function int visit_from(int o, int first_slot);
      int visit_slot;
      visit_slot = models[0].next_visit_slot(o);
      while (visit_slot < first_slot)
        visit_slot = visit_slot + SWEEP_SLOTS;
      return visit_slot;
    endfunction

    // Inputs free over the given slots, drawn at random, leaving out the
    // given ones. They come back in cyclic order from a random start.
    function bit draw_inputs(int count, int first_slot, int last_slot, int excluded [$],
                             output int chosen [$], input int aged_output = -1,
                             input int aged_from = 0);
      int candidates [$];
      int pivot;
      chosen.delete();
      for (int p = 0; p < port_count; p++) begin
        bit skip;
        skip = !input_free(p, first_slot, last_slot);
        if (aged_output >= 0 && !not_granted(p, aged_output, aged_from, last_slot))
          skip = 1;
        foreach (excluded[k])
          if (excluded[k] == p)
            skip = 1;
        if (!skip)
          candidates.push_back(p);
      end
      if (candidates.size() < count)
        return 0;
      while (chosen.size() < count) begin
        int k;
        k = random_range(0, candidates.size() - 1);
        chosen.push_back(candidates[k]);
        candidates.delete(k);
      end
      chosen.sort();
      pivot = random_range(0, count - 1);
      for (int k = 0; k < pivot; k++)
        chosen.push_back(chosen.pop_front());
      return 1;
    endfunction

    function bit all_free(int members [$], int first_slot, int last_slot);
      foreach (members[k])
        if (!input_free(members[k], first_slot, last_slot))
          return 0;
      return 1;
    endfunction

    function bit none_granted(int members [$], int o, int first_slot, int last_slot);
      foreach (members[k])
        if (!not_granted(members[k], o, first_slot, last_slot))
          return 0;
      return 1;
    endfunction

    function int distance_after(int first, int other);
      return (other - first - 1 + PORTS) % PORTS;
    endfunction

    // Inputs in cyclic order from just after the given one
    function void order_after(int first, ref int members [$]);
      members.sort() with ((item - first - 1 + PORTS) % PORTS);
    endfunction

    function void reserve(int members [$], int o, int first_slot, int last_slot);
      foreach (members[k]) begin
        plan_input_from[members[k]].push_back(first_slot);
        plan_input_to[members[k]].push_back(last_slot);
      end
      plan_output_from[o].push_back(first_slot);
      plan_output_to[o].push_back(last_slot);
      plan_count = plan_count + 1;
    endfunction

    // Wait for the planned grants, checking each in its slot
    task run_plan();
      int waited;
      waited = 0;
      while (current_slot() <= plan_end + 1) begin
        @(negedge clk);
        wait_phase(8);
        for (int k = planned_grants.size() - 1; k >= 0; k--)
          if (planned_grants[k].slot == current_slot()) begin
            int i;
            int o;
            i = planned_grants[k].input_port;
            o = planned_grants[k].output_port;
            if (last_grant_slot[i][0][o] != current_slot())
              fail($sformatf("planned grant of output %0d to input %0d in slot %0d did not happen",
                             o, i, current_slot()));
            planned_grants.delete(k);
          end
        waited = waited + 1;
        if (waited > 20000)
          fail("planned contests did not finish");
      end
      if (planned_grants.size() != 0)
        fail("planned grants left unchecked");
    endtask

    // --------------------------------------------------------------------------
    // Held subject and aged waiters, age limit 1
    // --------------------------------------------------------------------------

    // In cyclic order subject, holder, late, first waiter, second waiter,
    // late. The subject holds o across visit V1 and is refused at V1+1, so
    // only its re-grants mark it granted. The holder keeps o until visit V2.
    // After V2 only the waiters are aged, and each waiter's second packet is
    // no longer aged. An aged subject, a waiter left unaged or an aged bit
    // not cleared all change the order of the grants after V2.
    function void plan_held(int o, int subject);
      int excluded [$];
      int members  [$];
      int v1;
      int v2;
      excluded.push_back(subject);
      v1 = visit_from(o, plan_begin + 2);
      while (!(output_free(o, v1 - 2, v1 + SWEEP_SLOTS + 7) &&
               input_free(subject, v1 - 2, v1 + SWEEP_SLOTS + 7) &&
               draw_inputs(5, v1 - 2, v1 + SWEEP_SLOTS + 7, excluded, members)))
        v1 = v1 + SWEEP_SLOTS;
      order_after(subject, members);
      v2 = v1 + SWEEP_SLOTS;

      arrive(subject,    0, o, 2, v1 - 2);
      arrive(subject,    0, o, 1, v1 - 1);
      arrive(members[0], 0, o, SWEEP_SLOTS, v1);
      arrive(members[2], 0, o, 1, v1);
      arrive(members[3], 0, o, 1, v1);
      arrive(members[1], 0, o, 1, v1 + 2);
      arrive(members[4], 0, o, 1, v1 + 2);
      arrive(members[2], 0, o, 1, v2 + 1);
      arrive(members[3], 0, o, 1, v2 + 2);

      plan_grant(subject,    o, v1);
      plan_grant(members[0], o, v2);
      plan_grant(members[2], o, v2 + 1);
      plan_grant(members[3], o, v2 + 2);
      plan_grant(members[4], o, v2 + 3);
      plan_grant(subject,    o, v2 + 4);
      plan_grant(members[1], o, v2 + 5);
      plan_grant(members[2], o, v2 + 6);
      plan_grant(members[3], o, v2 + 7);

      members.push_back(subject);
      reserve(members, o, v1 - 2, v2 + 7);
    endfunction

    // --------------------------------------------------------------------------
    // Aged inputs one at a time, age limit 1
    // --------------------------------------------------------------------------

    // The eight inputs of one tile are refused at o just before visit V and
    // withdraw, then ask again one at a time after it. Each is then the only
    // aged requester, below the pointer when they come in descending order
    // and at or above it when ascending.
    function void plan_aged_singles(int o, int tile, bit ascending);
      int waiters  [$];
      int excluded [$];
      int members  [$];
      int v;
      int contest;
      for (int m = 0; m < 8; m++)
        waiters.push_back(8 * tile + m);
      excluded = waiters;
      v = visit_from(o, plan_begin + 4);
      while (!(output_free(o, v - 4, v + 9) && all_free(waiters, v - 4, v + 9) &&
               none_granted(waiters, o, v - SWEEP_SLOTS, v) &&
               draw_inputs(2, v - 4, v + 9, excluded, members)))
        v = v + SWEEP_SLOTS;
      contest = v - 2;

      // members[0] sets the pointer, so members[1] wins the contest. The
      // waiters lie together, so one of the two orders always serves.
      foreach (waiters[k])
        if (distance_after(members[0], waiters[k]) < distance_after(members[0], members[1])) begin
          members.reverse();
          break;
        end
      excluded = waiters;
      excluded.push_back(members[0]);
      excluded.push_back(members[1]);
      arrive(members[0], 0, o, 1, contest - 2);
      plan_grant(members[0], o, contest - 1);
      arrive(members[1], 0, o, v - contest + 2, contest - 1);
      plan_grant(members[1], o, v + 1);
      foreach (waiters[k]) begin
        arrive(waiters[k], 0, o, 1, contest - 1);
        plan_flush(waiters[k], o, contest + 1);
      end
      if (ascending)
        waiters.sort();
      else
        waiters.rsort();
      foreach (waiters[k]) begin
        arrive(waiters[k], 0, o, 1, v + 1 + k);
        plan_grant(waiters[k], o, v + 2 + k);
      end
      reserve(excluded, o, contest - 2, v + 9);
    endfunction

    // --------------------------------------------------------------------------
    // Requests of the previous slot in a visit of another output
    // --------------------------------------------------------------------------

    // In cyclic order pointer, winner, holder, late, loser. The loser is
    // refused at o in slot X and again in X+1, the visit slot Y of another
    // output of the same tile, while o is free in X+1 and the request
    // register still holds the requests of X. The holder keeps o past its
    // visit V, and the aged loser must then win over the late input. For the
    // first output of a tile, Y is the visit of the second one a sweep
    // before V.
    function void plan_stale(int o);
      int none    [$];
      int members [$];
      int local_port;
      int v;
      int y;
      local_port = o % 8;
      v = visit_from(o, plan_begin + 3 + ((local_port != 0) ? local_port : SWEEP_SLOTS - 1));
      forever begin
        y = (local_port != 0) ? v - local_port : v - (SWEEP_SLOTS - 1);
        if (output_free(o, y - 3, v + 3) &&
            draw_inputs(5, y - 3, v + 3, none, members, o, v - SWEEP_SLOTS))
          break;
        v = v + SWEEP_SLOTS;
      end

      arrive(members[0], 0, o, 1, y - 3);
      plan_grant(members[0], o, y - 2);
      arrive(members[1], 0, o, 1, y - 2);
      arrive(members[4], 0, o, 1, y - 2);
      plan_grant(members[1], o, y - 1);
      arrive(members[2], 0, o, v - y + 2, y - 1);
      plan_grant(members[2], o, v + 1);
      arrive(members[3], 0, o, 1, y + 1);
      plan_grant(members[4], o, v + 2);
      plan_grant(members[3], o, v + 3);
      reserve(members, o, y - 3, v + 3);
    endfunction

    // --------------------------------------------------------------------------
    // Waiters refused in two sweeps, age limit 2
    // --------------------------------------------------------------------------

    // In cyclic order pointer, first holder, second holder, late, waiters.
    // The waiters are refused once before visit V1 and once between V1 and
    // V2, so they are aged only after V2, where they win over the late input.
    function void plan_two_sweeps(int o);
      int none    [$];
      int members [$];
      int v1;
      int v2;
      v1 = visit_from(o, plan_begin + 4);
      while (!(output_free(o, v1 - 4, v1 + SWEEP_SLOTS + 4) &&
               draw_inputs(6, v1 - 4, v1 + SWEEP_SLOTS + 4, none, members, o, v1 - SWEEP_SLOTS)))
        v1 = v1 + SWEEP_SLOTS;
      v2 = v1 + SWEEP_SLOTS;

      arrive(members[0], 0, o, 1, v1 - 4);
      plan_grant(members[0], o, v1 - 3);
      arrive(members[1], 0, o, 5, v1 - 3);
      arrive(members[4], 0, o, 1, v1 - 3);
      arrive(members[5], 0, o, 1, v1 - 3);
      plan_grant(members[1], o, v1 + 2);
      arrive(members[2], 0, o, SWEEP_SLOTS - 1, v1 + 1);
      plan_grant(members[2], o, v2 + 1);
      arrive(members[3], 0, o, 1, v1 + 5);
      plan_grant(members[4], o, v2 + 2);
      plan_grant(members[5], o, v2 + 3);
      plan_grant(members[3], o, v2 + 4);
      reserve(members, o, v1 - 4, v2 + 4);
    endfunction

    // Wait until the sweep has left its clearing pass and runs
    task sweep_running();
      void'(add_packet(63, 0, 63, 1));
      wait_slots(3);
      while (models[0].clear_rows_left != 0)
        wait_slots(1);
    endtask

    task run_planned_contests();
      // Held subjects and aged inputs, limit 1
      axi_write(ADDR_AGE_LIMIT, 1);
      set_link(1, 1, 1, 1);
      sweep_running();
      plan_start();
      for (int tile = 0; tile < 8; tile++)
        for (int local_port = 0; local_port < 8; local_port++) begin
          plan_aged_singles(8 * tile + local_port, (tile + local_port + 1) % 8, 0);
          plan_aged_singles(8 * ((tile + 4) % 8) + local_port, (tile + local_port + 1) % 8, 1);
        end
      for (int o = 0; o < port_count; o++)
        plan_stale(o);

      // Subjects of output o are o + 7 + 16k, so every input is the subject
      // of four outputs, one in every other tile
      for (int k = 0; k < 4; k++)
        for (int o = 0; o < port_count; o++)
          plan_held(o, (o + 7 + 16 * k) % PORTS);
      $display("  %0d planned contests up to slot %0d", plan_count, plan_end);
      run_plan();
      drain();

      // Waiters over two sweeps, limit 2, from ages of zero
      axi_write(ADDR_AGE_LIMIT, 2);
      wait_slots(2 * SWEEP_SLOTS + 4);
      sweep_running();
      plan_start();
      for (int o = 0; o < port_count; o++)
        plan_two_sweeps(o);
      $display("  %0d planned contests up to slot %0d", plan_count, plan_end);
      run_plan();
      drain();
    endtask

    // ==========================================================================
    // Run: axi
    // ==========================================================================

    task run_axi();
      bit [11:0] unmapped [8];
      int        ids [$];
      unmapped = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h200, 12'h204, 12'h800, 12'hFFC};
      cycle_limit = 30000;

      expect_read(ADDR_ID, ID_VALUE);
      expect_read(ADDR_AGE_LIMIT, 32'd4);
      expect_read(ADDR_BIST_STATUS, 32'd0);
      expect_read(ADDR_CONTROL, 32'd0);
      expect_read(ADDR_BIST_CONTROL, 32'd0);

      // Unmapped addresses
      foreach (unmapped[k]) begin
        axi_write(unmapped[k], 32'hFFFF_FFFF);
        expect_read(unmapped[k], 32'd0);
      end
      axi_write(ADDR_ID, 32'h0);
      axi_write(ADDR_PARAMS, 32'h0);
      axi_write(ADDR_GRANT_COUNT + 12'h010, 32'h1234);
      expect_read(ADDR_ID, ID_VALUE);
      expect_read(ADDR_AGE_LIMIT, 32'd4);
      expect_read(ADDR_BIST_STATUS, 32'd0);

      // Byte strobes and field width
      axi_write(ADDR_AGE_LIMIT, 32'hFFFF_FFF7, 4'b1110);
      expect_read(ADDR_AGE_LIMIT, 32'd4);
      axi_write(ADDR_AGE_LIMIT, 32'hFFFF_FFF6, 4'b0001);
      expect_read(ADDR_AGE_LIMIT, 32'd6);
      axi_write(ADDR_AGE_LIMIT, 32'h0000_0009, 4'b1111, 1, 2);
      expect_read(ADDR_AGE_LIMIT, 32'd9);
      axi_write(ADDR_AGE_LIMIT, 32'h0000_0004, 4'b1111, 2, 3, 2);
      expect_read(ADDR_AGE_LIMIT, 32'd4);
      axi_write(ADDR_BIST_CONTROL, 32'h0000_0001, 4'b0000);
      axi_write(ADDR_BIST_CONTROL, 32'hFFFF_FFFE, 4'b1111);
      wait_cycles(20);
      expect_read(ADDR_BIST_STATUS, 32'd0);

      // Counters of every port against the model
      set_link(1, 1, 1, 1);
      flow_backlog = 1;
      for (int o = 0; o < port_count; o++)
        for (int n = 0; n <= o % 5; n++)
          arrive((o * 3 + n) % PORTS, 0, o, 1, current_slot() + 2 + n);
      wait_slots(12);
      drain();
      check_counters();

      // A counter clear needs bit 0 in a strobed byte
      axi_write(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
      check_counters();
      axi_write(ADDR_CONTROL, 32'h0000_0001, 4'b0001);
      check_counters();

      // Counts during traffic may include the grant of the read's own cycle
      for (int i = 0; i < port_count; i++)
        add_flow(i, 0, (i + 17) % PORTS, 1, 1);
      flow_backlog = 2;
      wait_slots(10);
      for (int p = 0; p < port_count; p += 5) begin
        int id;
        id = start_read(ADDR_GRANT_COUNT + 12'(4 * p), p % 3);
        wait_read(id);
        if (int'(read_value[id]) < read_low[id] - 1 || int'(read_value[id]) > read_high[id] + 1)
          fail($sformatf("GRANT_COUNT[%0d] reads %0d during traffic, model %0d to %0d",
                         p, read_value[id], read_low[id], read_high[id]));
      end

      // Back-to-back and concurrent transfers
      for (int k = 0; k < 6; k++) begin
        ids.push_back(start_read(ADDR_ID, 0));
        ids.push_back(start_write(ADDR_AGE_LIMIT, 4, 4'hF, k % 3, k % 2, 0));
      end
      foreach (ids[k]) begin
        if (k % 2 == 0) begin
          wait_read(ids[k]);
          if (read_value[ids[k]] !== ID_VALUE)
            fail("back-to-back read of ID");
        end else begin
          wait_write(ids[k]);
        end
      end
      ids.delete();
      for (int k = 0; k < 8; k++)
        ids.push_back(start_read(ADDR_GRANT_COUNT + 12'(4 * k), 0));
      foreach (ids[k])
        wait_read(ids[k]);
      drain();
      check_counters();
      expect_read(ADDR_PARAMS, {22'd0, 2'(classes), 8'd64});
    endtask

    // ==========================================================================
    // Run: resets
    // ==========================================================================

    function bit any_hold();
      return models.size() > 0 && models[0].hold != 0;
    endfunction

    task mid_traffic();
      set_link(1, 4, 1, LAST_WINDOW);
      flow_backlog          = 2;
      random_in_low         = 0;
      random_in_high        = PORTS - 1;
      random_out_low        = 0;
      random_out_high       = PORTS - 1;
      random_long_permille  = 500;
      random_long_max       = 12;
      random_load           = 150;
    endtask

    // R4: every reset here lasts exactly its minimum length, and the model
    // starts from cleared state after it, so the grants that follow show
    // that gated flops were reset too
    task run_resets();
      int id;
      cycle_limit = 30000;
      mid_traffic();
      wait_slots(40);

      // R5: core reset alone at its minimum length while pairs are held
      while (!any_hold())
        wait_slots(1);
      wait_phase(3);
      pulse_core_reset(CORE_RESET_CYCLES, 0.3);
      if (status_ready !== 1'b0)
        fail("status_ready high right after the core reset");
      make_bogus(60, 0, 61, cycle_count + 2, 1);
      id = start_read(ADDR_AGE_LIMIT, 0);
      wait_running();
      if (ready_updates == 0)
        fail("no status update in the first cycle of status_ready");
      wait_read(id);
      if (read_value[id] !== 32'd4)
        fail("AGE_LIMIT changed by the core reset");
      wait_slots(30);
      if (grants_seen == 0 || models[0].grants_total == 0)
        fail("matching did not resume after the core reset");

      // Core reset with updates dropped while status_ready is low
      wait_phase(8);
      pulse_core_reset(CORE_RESET_CYCLES + 3, 0.6);
      for (int k = 1; k <= 4; k++)
        make_bogus(k, 0, 50 + k, cycle_count + 1 + k, 1);
      wait_running();
      wait_slots(20);

      // AXI reset alone in mid-traffic: matching goes on and the counters
      // keep their counts
      id = start_read(ADDR_ID, 3);
      wait_cycles(2);
      pulse_axi_reset(AXI_RESET_CYCLES, 0.2);
      if (models.size() == 0 || core_state != CORE_RUNNING)
        fail("core stopped during the AXI reset");
      id = start_write(ADDR_AGE_LIMIT, 4, 4'hF, 0, 0, 0);
      make_bogus(62, 0, 63, cycle_count + 2, 1);
      wait_write(id);
      if (write_result[id] != 1)
        fail("write after the AXI reset dropped");
      expect_read(ADDR_AGE_LIMIT, 32'd4);
      expect_read(ADDR_ID, ID_VALUE);
      wait_slots(10);
      drain();
      check_counters();
      mid_traffic();
      wait_slots(20);

      // Both resets together at their minimum lengths
      pulse_both_resets(0.4);
      id = start_read(ADDR_ID, 0);
      make_bogus(33, 0, 34, cycle_count + 2, 1);
      wait_running();
      wait_read(id);
      if (read_value[id] !== ID_VALUE)
        fail("ID after both resets");
      wait_slots(30);

      // Core reset with the first update in the first ready cycle
      wait_phase(5);
      pulse_core_reset(CORE_RESET_CYCLES, period_ns - 0.005);
      wait_running();
      if (ready_updates == 0)
        fail("no status update in the first cycle of status_ready");
      wait_slots(20);
      drain();
      check_counters();
    endtask

    // ==========================================================================
    // Run: reset_axi
    // ==========================================================================

    // Cycles from the start of one transfer to its response
    task transfer_length(bit write, output int cycles);
      int id;
      int start;
      start = cycle_count;
      if (write) begin
        id = start_write(ADDR_AGE_LIMIT, 4, 4'hF, 0, 0, 0);
        wait_write(id);
      end else begin
        id = start_read(ADDR_AGE_LIMIT, 0);
        wait_read(id);
      end
      cycles = cycle_count - start;
    endtask

    // R8: each reset in each cycle of a write and of a read. A core reset
    // only delays the transfer, an AXI reset drops it and restores the limit.
    // The transfer right after the reset is a read, taken in either order
    // with a delayed write.
    task reset_during_transfer(bit write, bit core, int offset, real edge_ns);
      int        id;
      int        next;
      bit [3:0]  limit;
      limit = 4'(random_range(5, 14));
      @(negedge clk);
      if (write)
        id = start_write(ADDR_AGE_LIMIT, 32'(limit), 4'hF, offset % 3, offset % 2, 0);
      else
        id = start_read(ADDR_AGE_LIMIT, offset % 2);
      wait_cycles(offset);
      if (core)
        pulse_core_reset(CORE_RESET_CYCLES, edge_ns);
      else
        pulse_axi_reset(AXI_RESET_CYCLES, edge_ns);
      next = start_read(write ? ADDR_AGE_LIMIT : ADDR_ID, 0);

      if (write) begin
        wait_write(id);
        wait_read(next);
        if (read_result[next] != 1)
          fail("read after the reset dropped");
        if (core) begin
          if (write_result[id] != 1)
            fail("write dropped by a core reset");
          if (read_value[next] !== 32'(expected_limit) && read_value[next] !== 32'(limit))
            fail($sformatf("AGE_LIMIT reads %0d after a core reset", read_value[next]));
          expected_limit = limit;
        end else begin
          expected_limit = 4;
          if (read_value[next] !== 32'(expected_limit))
            fail($sformatf("AGE_LIMIT reads %0d after the AXI reset", read_value[next]));
        end
      end else begin
        wait_read(id);
        wait_read(next);
        if (core && read_result[id] != 1)
          fail("read dropped by a core reset");
        if (read_result[id] == 1 && read_value[id] !== 32'(expected_limit))
          fail($sformatf("AGE_LIMIT read during the reset gave %0d, expected %0d",
                         read_value[id], expected_limit));
        if (read_result[next] != 1 || read_value[next] !== ID_VALUE)
          fail("ID read after the reset");
        if (!core)
          expected_limit = 4;
        axi_write(ADDR_AGE_LIMIT, 32'(limit));
        expected_limit = limit;
      end
      expect_read(ADDR_AGE_LIMIT, 32'(expected_limit));
      if (core)
        wait_running();
      wait_slots(2);
    endtask

    task run_reset_axi();
      int write_cycles;
      int read_cycles;
      cycle_limit = 40000;
      set_link(1, 1, 1, 1);
      flow_backlog = 2;
      for (int i = 0; i < port_count; i++)
        add_flow(i, 0, (i + 3) % PORTS, 1, 1);
      wait_slots(5);

      transfer_length(1, write_cycles);
      transfer_length(0, read_cycles);
      expected_limit = 4;

      for (int offset = 0; offset <= write_cycles + 2; offset++) begin
        reset_during_transfer(1, 0, offset, 0.1);
        reset_during_transfer(1, 1, offset, 0.1);
      end
      for (int offset = 0; offset <= read_cycles + 2; offset++) begin
        reset_during_transfer(0, 0, offset, 0.1);
        reset_during_transfer(0, 1, offset, 0.1);
      end

      // rst_n close to a clk edge during a write
      reset_during_transfer(1, 1, 1, period_ns - 0.003);
      reset_during_transfer(1, 1, 2, 0.003);
      reset_during_transfer(1, 1, 3, period_ns - 0.001);
      reset_during_transfer(1, 1, 4, 0.001);
      drain();
      check_counters();
    endtask

    // ==========================================================================
    // Run: bist
    // ==========================================================================

    task run_sram_test(bit second_start, output int cycles);
      bit [31:0] value;
      int        start;
      bit        busy_seen;
      start     = cycle_count;
      busy_seen = 0;
      axi_write(ADDR_BIST_CONTROL, 32'd1);
      if (second_start) begin
        wait_cycles(100);
        axi_write(ADDR_BIST_CONTROL, 32'd1);
      end
      value = '0;
      while (!(busy_seen && value[1] && !value[0])) begin
        axi_read(ADDR_BIST_STATUS, value);
        if (value[0] && value[1])
          fail("BIST_STATUS shows busy and done together");
        if (value[0])
          busy_seen = 1;
        if (cycle_count - start > 20000)
          fail("SRAM test did not finish");
      end
      cycles = cycle_count - start;
      if (value[31:2] !== '0)
        fail($sformatf("BIST_STATUS 0x%08h after the test", value));

      // Copies that still run the test once it is seen done are dropped
      wait_slots(3);
      @(negedge clk);
      bist_forking = 0;
      bist_active  = 0;
      begin
        drrm_model kept [$];
        foreach (models[k])
          if (!(models[k].bist_running && models[k].bist_end_slot < 0))
            kept.push_back(models[k]);
        if (kept.size() == 0)
          fail("no copy of the model ended the SRAM test");
        models = kept;
      end
    endtask

    function bit all_models_visited(int row, int after_slot);
      foreach (models[k])
        if (models[k].row_visit_slot[row] <= after_slot)
          return 0;
      return 1;
    endfunction

    task run_bist();
      int first_cycles;
      int second_cycles;
      int waited;
      int test_slot;
      int starved_since;
      int holder;
      int newcomer;
      cycle_limit = 40000;
      set_link(1, 1, 1, LAST_WINDOW);
      flow_backlog = 2;

      expect_read(ADDR_BIST_STATUS, 32'd0);
      axi_write(ADDR_AGE_LIMIT, 0);

      // Even inputs 10 to 40 take output 0 in turn with long packets, and
      // input 42 loses every contest there until all of them were served
      for (int i = 10; i <= 40; i += 2)
        add_flow(i, 0, 0, 40, 40);
      add_flow(42, 0, 0, 1, 1);
      for (int i = 44; i < port_count; i++)
        add_flow(i, 0, 44 + (i - 41) % 20, 1, 1);

      waited = 0;
      while (models[0].age[0][0][42] < 3) begin
        wait_slots(1);
        waited = waited + 1;
        if (waited > 400)
          fail("input 42 did not age at output 0");
      end
      starved_since = last_grant_slot[42][0][0];

      test_slot = current_slot();
      run_sram_test(0, first_cycles);

      // With the limit at 3 the waiting inputs are aged at the next visit of
      // output 0 only if the test left their ages of 3 in place
      foreach (models[k])
        if (models[k].next_visit_slot(0) < models[k].slot + 4)
          fail("visit of output 0 too close to the limit change");
      axi_write(ADDR_AGE_LIMIT, 3);
      waited = 0;
      while (!all_models_visited(0, test_slot)) begin
        wait_slots(1);
        waited = waited + 1;
        if (waited > 200)
          fail("output 0 was not visited after the SRAM test");
      end
      foreach (models[k])
        if (models[k].age[0][0][42] != 1)
          fail("a copy of the model did not restart ages after the SRAM test");
      if (last_grant_slot[42][0][0] != starved_since)
        fail("input 42 was served before the visit after the SRAM test");

      // A newcomer just after the holder wins the next contest by round
      // robin, and would lose it to an aged input
      holder   = models[0].copy_input[0];
      newcomer = holder + 1;
      if (!models[0].busy[0] || newcomer % 2 == 0 || newcomer > 41)
        fail("output 0 not held by a long packet after the SRAM test");
      add_flow(newcomer, 0, 0, 1, 1);
      waited = 0;
      while (last_grant_slot[newcomer][0][0] < 0) begin
        wait_slots(1);
        waited = waited + 1;
        if (waited > 60)
          fail("the newcomer at output 0 was not served at the next contest");
      end
      drop_flows_of(newcomer, 0, 0);
      wait_slots(20);

      // Done stays set, also through an AXI reset
      expect_read(ADDR_BIST_STATUS, 32'd2);
      pulse_axi_reset(AXI_RESET_CYCLES, 0.2);
      expect_read(ADDR_BIST_STATUS, 32'd2);
      axi_write(ADDR_AGE_LIMIT, 3);

      // A start while the test runs is ignored
      run_sram_test(1, second_cycles);
      if (second_cycles > first_cycles + 60 || second_cycles < first_cycles - 60)
        fail($sformatf("SRAM test took %0d cycles, then %0d with a second start",
                       first_cycles, second_cycles));
      wait_slots(20);

      // Long packets are flushed rather than sent out
      drain(400, 1);
      check_counters();

      // A core reset clears done
      expect_read(ADDR_BIST_STATUS, 32'd2);
      pulse_core_reset(CORE_RESET_CYCLES, 0.3);
      wait_running();
      expect_read(ADDR_BIST_STATUS, 32'd0);
    endtask

    // ========================================================================
    // Run: random
    // ========================================================================

    // Random draws go to variables first, because the order in which
    // arguments are evaluated differs between simulators
    task run_random();
      int answer_high;
      int last_high;
      int shape;
      cycle_limit = 30000;
      axi_write(ADDR_AGE_LIMIT, random_range(1, 3));
      for (int phase = 0; phase < 8; phase++) begin
        answer_high = random_range(1, 12);
        last_high   = random_range(1, LAST_WINDOW);
        set_link(1, answer_high, 1, last_high);
        shape = random_range(0, 2);
        flow_backlog          = 2;
        random_long_permille  = random_range(0, 700);
        random_long_max       = random_range(2, 16);
        random_flush_permille = random_range(0, 300);
        random_bogus_permille = random_range(0, 100);

        // Spread over all ports
        if (shape == 0) begin
          random_in_low   = 0;
          random_in_high  = PORTS - 1;
          random_out_low  = 0;
          random_out_high = PORTS - 1;
          random_load     = random_range(100, 500);
        end

        // Many inputs on a few outputs
        if (shape == 1) begin
          random_in_low   = random_range(0, 20);
          random_in_high  = random_range(40, PORTS - 1);
          random_out_low  = random_range(0, 56);
          random_out_high = random_out_low + random_range(2, 7);
          random_load     = random_range(30, 300);
        end

        // Held pairs on a shifted permutation, with light traffic beside them
        if (shape == 2) begin
          int shift;
          shift = random_range(1, PORTS - 1);
          for (int i = 0; i < port_count; i++) begin
            int c;
            int length;
            c      = random_range(0, classes - 1);
            length = random_range(2, 12);
            add_flow(i, c, (i + shift) % PORTS, 2, length);
          end
          random_in_low   = 0;
          random_in_high  = PORTS - 1;
          random_out_low  = 0;
          random_out_high = PORTS - 1;
          random_load     = random_range(20, 100);
        end

        wait_slots(random_range(50, 90));
        flows.delete();
      end
      drain(400, 1);
      check_counters();
    endtask

    // ==========================================================================
    // Directed checks
    // ==========================================================================

    task wait_slot_phase(int slot, int phase);
      wait_running();
      if (current_slot() > slot || (current_slot() == slot && models[0].phase > phase))
        fail($sformatf("bench: slot %0d phase %0d has already passed", slot, phase));
      while (!(core_state == CORE_RUNNING && models[0].slot == slot && models[0].phase == phase))
        @(negedge clk);
    endtask

    task wait_grants_of(int slot);
      while (!(core_state == CORE_RUNNING &&
               (models[0].slot > slot || (models[0].slot == slot && models[0].phase > 7))))
        @(negedge clk);
    endtask

    // Input shown at output o in the slot, or -1
    function int shown_grant(int o, int slot);
      if (!port_grant.exists(slot * PORTS + o))
        return -1;
      return port_grant[slot * PORTS + o];
    endfunction

    // Inputs shown at output o in the slots from first_slot on, -1 for none
    task expect_grants(int o, int first_slot, int inputs [$]);
      wait_grants_of(first_slot + inputs.size() - 1);
      foreach (inputs[k])
        if (shown_grant(o, first_slot + k) != inputs[k])
          fail($sformatf("output %0d showed input %0d in slot %0d, expected %0d (-1 is none)",
                         o, shown_grant(o, first_slot + k), first_slot + k, inputs[k]));
    endtask

    // A scenario that the traffic did not set up is a bench fault
    task require_no_target(bit [63:0] inputs, int first_slot, int last_slot, string what);
      wait_grants_of(last_slot);
      for (int s = first_slot; s <= last_slot; s++)
        if (!input_target.exists(s) || (input_target[s] & inputs) != 0)
          fail($sformatf("bench: %s had a target in slot %0d (inputs %h)", what, s,
                         input_target.exists(s) ? input_target[s] & inputs : '1));
    endtask

    function bit [63:0] tile_inputs(int tile);
      return 64'hFF << (8 * tile);
    endfunction

    // First slot whose request sees an update at the ports in this phase
    function int seen_from(int slot, int phase);
      return slot + (phase <= 8 ? 1 : 2);
    endfunction

    // New packets whose updates are at the ports in the given cycle
    task send_packets_at(int inputs [$], int outputs [$], int lengths [$], int slot, int phase);
      if (phase == 0)
        wait_slot_phase(slot - 1, SLOT_CYCLES - 1);
      else
        wait_slot_phase(slot, phase - 1);
      foreach (inputs[k])
        void'(add_packet(inputs[k], 0, outputs[k], lengths[k]));
      @(negedge clk);
      foreach (inputs[k]) begin
        int i;
        i = inputs[k];
        if (status_valid[i] !== 1'b1 || status_voq[6*i +: 6] !== 6'(outputs[k]) ||
            status_class[2*i +: 2] !== 2'd0 || status_set[i] !== 1'b1 ||
            status_last[i] !== (lengths[k] == 1) || models[0].slot != slot || models[0].phase != phase)
          fail($sformatf("bench: update of input %0d for output %0d not at the ports in slot %0d phase %0d",
                         i, outputs[k], slot, phase));
      end
    endtask

    function void forbid_pair(int i, int o, bit value);
      forbidden[o][i] = value;
    endfunction

    // ==========================================================================
    // Run: idle_wake_held
    // ==========================================================================

    // Inputs of idle tiles report their first VOQ, to output o, while an
    // input of another tile holds o. The updates reach the ports from_last
    // slots before the slot of the last cell, in the given phase. Output o is
    // busy until that cell, so the wakers send no request and their tiles
    // stay idle. After it the wakers win o one a slot, in round-robin order
    // from the holder. The first waker may also report an output above o in
    // the next cycle: it wins that output at once, and would lose it to a
    // request at the busy o.
    task wake_while_held(int holder, int o, int length, int wakers [$], int from_last, int phase,
                         int other = -1);
      int        first;
      int        last;
      int        wake_slot;
      int        first_served;
      int        other_slot;
      int        expected [$];
      int        outputs  [$];
      int        lengths  [$];
      int        order    [$];
      bit [63:0] waking;
      bit        owner_apart;

      wait_phase(1);
      void'(add_packet(holder, 0, o, length));
      first     = current_slot() + 1;
      last      = first + length - 1;
      wake_slot = last - from_last;
      if (wake_slot < first)
        fail("bench: wake-up before the hold");

      foreach (wakers[k]) begin
        outputs.push_back(o);
        lengths.push_back(1);
      end
      send_packets_at(wakers, outputs, lengths, wake_slot, phase);
      other_slot = -1;
      if (other >= 0) begin
        int rptr;
        rptr = models[0].rptr[wakers[0]][0];
        if ((o - rptr + PORTS) % PORTS > (other - rptr + PORTS) % PORTS)
          fail("bench: the other output comes before o at the waker's pointer");
        void'(add_packet(wakers[0], 0, other, 1));
        other_slot = phase < 8 ? wake_slot + 1 : wake_slot + 2;
        if (other_slot > last)
          fail("bench: the other output is reported after the hold");
      end

      first_served = seen_from(wake_slot, phase);
      if (first_served <= last)
        first_served = last + 1;
      for (int s = first; s <= last; s++)
        expected.push_back(holder);
      for (int s = last + 1; s < first_served; s++)
        expected.push_back(-1);
      order = wakers;
      order_after(holder, order);
      foreach (order[k])
        expected.push_back(order[k]);
      expected.push_back(-1);
      expect_grants(o, first, expected);
      if (other >= 0)
        expect_grants(other, other_slot, '{wakers[0], -1});

      // Scenario
      waking      = '0;
      owner_apart = o / 8 != holder / 8;
      foreach (wakers[k]) begin
        waking = waking | tile_inputs(wakers[k] / 8);
        if (o / 8 == wakers[k] / 8)
          owner_apart = 0;
      end
      require_no_target(waking, first, (other >= 0 ? other_slot : first_served) - 1, "a waking tile");
      if (owner_apart)
        require_no_target(tile_inputs(o / 8), first, last + wakers.size(), "the owner of the held output");
      drain();
    endtask

    task run_idle_wake_held();
      cycle_limit = cycle_count + 30000;
      set_link(1, 1, 1, 1);

      // Holder in tile 1, output in tile 4, wakers in tiles 6 and 7
      wake_while_held(12, 34, 8, '{50}, 6, 2);
      wake_while_held(12, 34, 8, '{51}, 4, 5, 63);
      wake_while_held(12, 34, 8, '{52}, 1, 8);
      wake_while_held(12, 34, 8, '{53}, 0, 7);
      wake_while_held(12, 34, 8, '{54}, 0, 8);
      wake_while_held(12, 34, 8, '{55}, 0, 9);
      wake_while_held(12, 34, 3, '{49}, 1, 7, 40);
      wake_while_held(12, 34, 8, '{48, 60, 57}, 2, 8);

      // Output in the waker's own tile, and holder and output in one tile
      wake_while_held(20, 49, 6, '{52}, 3, 8, 62);
      wake_while_held(36, 37, 5, '{2}, 2, 8);

      // Tiles and timing at random
      for (int round = 0; round < 12; round++) begin
        int tiles [$];
        int holder;
        int o;
        int waker;
        int length;
        int from_last;
        int phase;
        while (tiles.size() < 3) begin
          int tile;
          bit taken;
          tile  = random_range(0, 7);
          taken = 0;
          foreach (tiles[k])
            if (tiles[k] == tile)
              taken = 1;
          if (!taken)
            tiles.push_back(tile);
        end
        holder    = 8 * tiles[0] + random_range(0, 7);
        o         = 8 * tiles[1] + random_range(0, 7);
        waker     = 8 * tiles[2] + random_range(0, 7);
        length    = random_range(2, 10);
        from_last = random_range(0, length - 1);
        phase     = random_range(0, 9);
        wake_while_held(holder, o, length, '{waker}, from_last, phase);
      end
      check_counters();
    endtask

    // ==========================================================================
    // Run: wake_same_slot
    // ==========================================================================

    // Output o is granted in slot S-1 to the earlier input, of another tile,
    // for a one-cell packet. An input of an idle tile reports a VOQ to o at
    // the ports in the given phase of S-1, and a rival may report one in the
    // same cycle. Up to t8 the request of slot S sees the update. The waker
    // then wins o at its turn and holds it for its packet, or takes the
    // one-cell packet and leaves. With prime set the waker was granted o a
    // few slots before and its tile has been idle since, so the tile's copy
    // of the owner's group may still name it.
    task wake_after_grant(int earlier, int o, int waker, int length, int phase, int rival = -1,
                          bit prime = 1);
      int start;
      int request;
      int expected [$];
      int inputs   [$];
      int outputs  [$];
      int lengths  [$];

      if (prime) begin
        wait_phase(1);
        void'(add_packet(waker, 0, o, 1));
        expect_grants(o, current_slot() + 1, '{waker});
        wait_slots(3);
      end

      wait_phase(1);
      void'(add_packet(earlier, 0, o, 1));
      start = current_slot() + 2;
      inputs.push_back(waker);
      outputs.push_back(o);
      lengths.push_back(length);
      if (rival >= 0) begin
        inputs.push_back(rival);
        outputs.push_back(o);
        lengths.push_back(1);
      end
      send_packets_at(inputs, outputs, lengths, start - 1, phase);
      request = seen_from(start - 1, phase);

      expected.push_back(earlier);
      if (request > start)
        expected.push_back(-1);
      if (rival >= 0 && distance_after(earlier, rival) < distance_after(earlier, waker))
        expected.push_back(rival);
      for (int k = 0; k < length; k++)
        expected.push_back(waker);
      if (rival >= 0 && distance_after(earlier, rival) > distance_after(earlier, waker))
        expected.push_back(rival);
      expected.push_back(-1);
      expect_grants(o, start - 1, expected);
      require_no_target(tile_inputs(waker / 8), start - 3, request - 1, "the waking tile");
      drain();
    endtask

    task run_wake_same_slot();
      cycle_limit = cycle_count + 20000;
      set_link(1, 1, 1, 1);

      // Earlier input in tile 1, output in tile 3, wakers in tile 5
      wake_after_grant(10, 26, 47, 3, 8, -1, 0);
      wake_after_grant(10, 26, 41, 3, 8);
      wake_after_grant(10, 26, 42, 1, 8);
      wake_after_grant(10, 26, 43, 3, 7);
      wake_after_grant(10, 26, 44, 3, 9);
      wake_after_grant(10, 26, 40, 4, 0);

      // A rival of tile 2 or of the owner's tile wins first
      wake_after_grant(10, 26, 45, 3, 8, 20);
      wake_after_grant(10, 26, 46, 2, 8, 30);
      wake_after_grant(10, 26, 41, 1, 7, 20);

      // Output in the waker's own tile, and a rival that loses
      wake_after_grant(10, 45, 41, 3, 8);
      wake_after_grant(58, 3, 17, 4, 8, 60);
      wake_after_grant(10, 3, 17, 4, 8, 30);
      check_counters();
    endtask

    // ==========================================================================
    // Run: last_cell_idle_tile
    // ==========================================================================

    // The holder's seven neighbours are idle and o lies in another tile.
    // Waiters of other tiles report o while it is held, so they send no
    // request. The pair releases after the last cell, or after the slot in
    // which the link layer clears the held VOQ (cut_slot, counted from the
    // first grant, at least 1), and the waiters win o from the next slot on.
    // The holder may have a next packet for another output, which it wins in
    // that slot.
    task last_cell_release(int holder, int o, int length, int waiters [$], int last_delay,
                           int cut_slot = -1, int next_output = -1);
      int        first;
      int        last;
      int        expected [$];
      int        order    [$];
      bit [63:0] neighbours;

      set_link(1, 1, last_delay, last_delay);
      wait_phase(1);
      void'(add_packet(holder, 0, o, length));
      first = current_slot() + 1;
      last  = cut_slot >= 0 ? first + cut_slot : first + length - 1;

      wait_slot_phase(first + 1, 1);
      foreach (waiters[k])
        void'(add_packet(waiters[k], 0, o, 1));
      if (next_output >= 0)
        void'(add_packet(holder, 0, next_output, 1));
      if (cut_slot >= 0) begin
        wait_slot_phase(first + cut_slot, 1);
        flush_voq(holder, 0, o);
      end

      for (int s = first; s <= last; s++)
        expected.push_back(holder);
      order = waiters;
      order_after(holder, order);
      foreach (order[k])
        expected.push_back(order[k]);
      expected.push_back(-1);
      expect_grants(o, first, expected);
      if (next_output >= 0)
        expect_grants(next_output, last + 1, '{holder, -1});

      // Scenario
      neighbours = tile_inputs(holder / 8);
      neighbours[holder] = 0;
      require_no_target(neighbours, first, last + 1, "a neighbour of the holder");
      foreach (waiters[k])
        require_no_target(tile_inputs(waiters[k] / 8), first, last, "a waiting tile");
      drain();
      set_link(1, 1, 1, 1);
    endtask

    task run_last_cell_idle_tile();
      cycle_limit = cycle_count + 20000;

      // Holder in tile 2, output in tile 5, waiters in tiles 7 and 0
      last_cell_release(19, 44, 6, '{57}, 1);
      last_cell_release(19, 44, 6, '{58}, LAST_WINDOW);
      last_cell_release(19, 44, 2, '{59}, 1);
      last_cell_release(19, 44, 2, '{59}, LAST_WINDOW);
      last_cell_release(19, 44, 12, '{60}, 1, 4);
      last_cell_release(19, 44, 12, '{60}, 1, 1);
      last_cell_release(19, 44, 5, '{61, 3}, 1);
      last_cell_release(19, 44, 6, '{62}, 1, -1, 45);

      // Other tiles
      last_cell_release(9, 30, 4, '{52}, LAST_WINDOW);
      last_cell_release(40, 0, 3, '{27}, 1);
      last_cell_release(63, 7, 5, '{32, 24}, 1);
      check_counters();
    endtask

    // ==========================================================================
    // Run: reset_mid_packet
    // ==========================================================================

    // Inputs of tiles 0, 1 and 3 hold outputs of tiles 4, 5 and 6, whose
    // inputs only wait for them, and tiles 2 and 7 hold nothing. The core
    // reset starts in the cycle after the given phase. With drop set the link
    // layer discards its cells at the reset: no grant may appear until new
    // packets are reported, and no pre-reset pair is granted again. Without
    // it the link layer reports the rest of each packet again. Traffic then
    // resumes over the same inputs and outputs in other pairs.
    task reset_held(int reset_phase, bit drop, real edge_ns);
      int holders [$];
      int held    [$];
      int start;
      int waited;
      bit all_held;

      holders = '{2, 9, 27, 28};
      held    = '{33, 42, 52, 38};
      start   = current_slot();
      foreach (holders[k])
        void'(add_packet(holders[k], 0, held[k], 40));
      void'(add_packet(37, 0, 33, 1));
      void'(add_packet(46, 0, 42, 1));
      void'(add_packet(5, 0, 12, 3));
      waited = 0;
      do begin
        wait_slots(1);
        waited   = waited + 1;
        all_held = 1;
        foreach (holders[k])
          if (!(models[0].hold[holders[k]] && models[0].busy[held[k]] &&
                models[0].copy_input[held[k]] == holders[k]))
            all_held = 0;
        if (waited > 12)
          fail("bench: the pairs did not all hold");
      end while (!all_held);
      wait_slots(2);
      require_no_target(tile_inputs(2) | tile_inputs(7), start + 1, current_slot() - 1,
                        "tile 2 or 7");

      link_drops_cells = drop;
      wait_phase(reset_phase);
      pulse_core_reset(CORE_RESET_CYCLES, edge_ns);
      wait_running();
      link_drops_cells = 0;
      if (drop) begin
        foreach (holders[k])
          forbid_pair(holders[k], held[k], 1);
        wait_slots(3);
        if (port_grant.size() != 0)
          fail("grant after the core reset before any status update");
      end

      // Same inputs and outputs, other pairs
      foreach (holders[k])
        void'(add_packet(holders[k], 0, held[(k + 1) % holders.size()], 4));
      void'(add_packet(17, 0, 33, 3));
      void'(add_packet(58, 0, 42, 2));
      void'(add_packet(37, 0, 20, 3));
      void'(add_packet(46, 0, 60, 2));
      void'(add_packet(53, 0, 52, 1));
      void'(add_packet(61, 0, 38, 5));
      void'(add_packet(22, 0, 9, 2));
      wait_slots(12);
      drain();
      foreach (holders[k])
        forbid_pair(holders[k], held[k], 0);
    endtask

    task run_reset_mid_packet();
      cycle_limit = cycle_count + 30000;
      set_link(1, 1, 1, 1);
      for (int phase = 0; phase < SLOT_CYCLES; phase++)
        reset_held(phase, 1, 0.3);
      reset_held(6, 1, period_ns - 0.005);
      reset_held(2, 1, 0.005);
      reset_held(4, 0, 0.3);
      reset_held(8, 0, 0.3);
      check_counters();
    endtask

    // ==========================================================================
    // Run: visit_idle_output
    // ==========================================================================

    // Six inputs in cyclic order first, second, third, fourth, late and
    // waiter meet at output o, whose tile has idle inputs. The waiter is
    // refused in the two slots before the visit V of o and is not granted
    // before V, so it is aged from V on and wins V+1 over the late input,
    // which the pointer favours. Age limit 1.
    task visit_refused(int o, int members [$]);
      int v;
      v = visit_from(o, current_slot() + 8);
      arrive(members[0], 0, o, 1, v - 4);
      arrive(members[1], 0, o, 1, v - 3);
      arrive(members[5], 0, o, 1, v - 3);
      arrive(members[2], 0, o, 1, v - 2);
      arrive(members[3], 0, o, 1, v - 1);
      arrive(members[4], 0, o, 1, v);
      expect_grants(o, v - 3, '{members[0], members[1], members[2], members[3], members[5],
                                 members[4], -1});
      require_no_target(tile_inputs(o / 8), v - 4, v + 2, "the owner of the visited output");
    endtask

    // In cyclic order pointer, holder, rival and waiter. The holder wins o
    // over the waiter in V-5 and keeps it to its last cell in V+end_offset.
    // The rival comes while o is busy and sends no request, so only the
    // waiter is refused, and the visit of the busy output ages it. An aged
    // row reaches the tile after the grant of its own slot, so a contest in
    // V still goes to the rival. Age limit 1.
    task visit_held(int o, int members [$], int end_offset);
      int v;
      int first;
      int last;
      int expected [$];
      v     = visit_from(o, current_slot() + 10);
      first = v - 5;
      last  = v + end_offset;
      arrive(members[0], 0, o, 1, v - 7);
      arrive(members[1], 0, o, last - first + 1, v - 6);
      arrive(members[3], 0, o, 1, v - 6);
      arrive(members[2], 0, o, 1, v - 2);

      expected.push_back(members[0]);
      for (int s = first; s <= last; s++)
        expected.push_back(members[1]);
      if (last + 1 == v) begin
        expected.push_back(members[2]);
        expected.push_back(members[3]);
      end else begin
        expected.push_back(members[3]);
        expected.push_back(members[2]);
      end
      expected.push_back(-1);
      expect_grants(o, v - 6, expected);
      require_no_target(tile_inputs(o / 8), v - 7, last + 3, "the owner of the visited output");
    endtask

    // Inputs 53 and 57 are refused at o by holder 59 before V, withdraw and
    // come back aged after V, once the setter has left the pointer at 50 to
    // 53. Input 53 is then the first aged input at or after the pointer, and
    // 57 the next. Age limit 1.
    task visit_aged_pointer(int o, int setter);
      int v;
      v = visit_from(o, current_slot() + 8);
      arrive(58, 0, o, 1, v - 4);
      arrive(59, 0, o, 4, v - 3);
      arrive(53, 0, o, 1, v - 3);
      arrive(57, 0, o, 1, v - 3);
      plan_flush(53, o, v - 1);
      plan_flush(57, o, v - 1);
      arrive(setter, 0, o, 1, v + 1);
      arrive(53, 0, o, 1, v + 2);
      arrive(57, 0, o, 1, v + 2);
      expect_grants(o, v - 3, '{58, 59, 59, 59, 59, setter, 53, 57, -1});
    endtask

    task run_visit_idle_output();
      int aged_before;
      cycle_limit = cycle_count + 30000;
      set_link(1, 1, 1, 1);
      axi_write(ADDR_AGE_LIMIT, 1);

      // Requests of tile 7 keep the sweep running
      flow_backlog = 2;
      add_flow(60, 0, 61, 1, 1);
      while (models[0].clear_rows_left != 0)
        wait_slots(1);
      aged_before = models[0].aged_grants;

      visit_refused(20, '{1, 9, 25, 33, 41, 50});
      visit_refused(11, '{16, 24, 32, 40, 48, 0});
      visit_held(29, '{4, 12, 13, 44}, 2);
      visit_held(5, '{8, 16, 17, 45}, -1);
      visit_held(54, '{24, 30, 31, 3}, 0);
      probe_visit(14, 40, 41, 42, 1, 1);
      probe_visit(46, 10, 11, 12, 0, 0);
      for (int tile = 0; tile < 8; tile++)
        visit_aged_pointer(8 * tile + 7, 49 + tile % 4);
      if (models[0].aged_grants - aged_before < 7)
        fail($sformatf("%0d grants to aged inputs, expected 7", models[0].aged_grants - aged_before));
      drain();
      check_counters();
    endtask

    // ==========================================================================
    // Run: partial_spread
    // ==========================================================================

    // Ports 0 to 15 send packets to outputs of every tile, so outputs of
    // tiles 2 to 7 are held while those tiles' inputs are idle. Inputs of
    // these tiles then wake up with packets for held outputs.
    task run_partial_spread();
      cycle_limit = cycle_count + 12000;
      set_link(1, 2, 1, LAST_WINDOW);
      flow_backlog         = 2;
      random_in_low        = 0;
      random_in_high       = 15;
      random_out_low       = 0;
      random_out_high      = PORTS - 1;
      random_long_permille = 600;
      random_long_max      = 10;
      random_load          = 250;
      wait_slots(150);
      foreach (port_grant[key])
        if (port_grant[key] >= 16)
          fail($sformatf("input %0d granted in the partial load", port_grant[key]));
      for (int tile = 2; tile < 8; tile++)
        if (regrants_of_tile[tile] < 20)
          fail($sformatf("bench: outputs of tile %0d were held for %0d slots only", tile,
                         regrants_of_tile[tile]));

      for (int round = 0; round < 80; round++) begin
        int held [$];
        int phase;
        phase = random_range(0, 9);
        wait_phase(phase);
        for (int o = 16; o < port_count; o++)
          if (models[0].busy[o])
            held.push_back(o);
        if (held.size() > 0) begin
          int o;
          int i;
          int c;
          int length;
          o      = held[random_range(0, held.size() - 1)];
          i      = random_range(16, PORTS - 1);
          c      = random_range(0, classes - 1);
          length = random_range(1, 3);
          if (voq_packets(i, c, o) == 0 && update_count[i] == 0)
            void'(add_packet(i, c, o, length));
        end
        wait_slots(1);
      end
      drain();
      check_counters();
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  bench_tests tests;

  initial begin
    port_count           = PORTS;
    class_slots          = MAX_CLASSES;
    errors               = 0;
    cycle_count          = 0;
    cycle_limit          = 50000;
    axi_rise             = 0;
    classes              = MAX_CLASSES;
    age_limit_register   = 4;
    core_state           = CORE_BEFORE;
    core_low_count       = 0;
    axi_low_count        = 0;
    axi_started          = 0;
    resets_seen          = 0;
    next_id              = 0;
    write_state          = 0;
    read_state           = 0;
    last_bvalid          = 0;
    last_rvalid          = 0;
    bist_forking         = 0;
    bist_active          = 0;
    bist_done_slot       = -1;
    link_early           = 0;
    flow_backlog         = 2;
    cells_sent           = 0;
    grants_seen          = 0;
    figure_from_slot     = -1;
    figure_grants        = 0;
    figure_slots         = 0;
    last_grant_cycle     = -1;
    longest_grant_gap    = 0;
    link_drops_cells     = 0;
    for (int k = 0; k < 8; k++)
      regrants_of_tile[k] = 0;
    tests = new;
    tests.set_link(1, 1, 1, 1);
    tests.clear_traffic();
    random_in_low        = 0;
    random_in_high       = PORTS - 1;
    random_out_low       = 0;
    random_out_high      = PORTS - 1;
    random_long_permille = 0;
    random_long_max      = 2;
    for (int i = 0; i < port_count; i++) begin
      run_input[i]   = -1;
      run_cut[i]     = 0;
      shown_input[i] = '0;
      shown_class[i] = '0;
      in_flight[i]    = 0;
      injected[i]     = 0;
      update_count[i] = 0;
      forbidden[i]    = '0;
      for (int c = 0; c < class_slots; c++)
        for (int o = 0; o < port_count; o++) begin
          head_left[i][c][o]       = 0;
          update_ready[i][c][o]    = -1;
          update_deadline[i][c][o] = 0;
          backlog_count[i][c][o]   = 0;
          backlog_first[i][c][o]   = 0;
          flushing[i][c][o]        = 0;
          flush_cycle[i][c][o]     = -1000;
          last_grant_slot[i][c][o] = -1;
          longest_wait[i][c][o]    = 0;
          every_slot[i][c][o]      = 0;
          expect_next[i][c][o]     = 0;
          echo_before[i][c][o]     = 0;
        end
    end

    status_valid  = '0;
    status_class  = '0;
    status_voq    = '0;
    status_set    = '0;
    status_last   = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 0;
    s_axi_arvalid = 0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);

    tests.power_up();

    case (test_name)
      "workload":            tests.run_workload();
      "idle":                tests.run_idle();
      "partial":             tests.run_partial();
      "packets":             begin
                               tests.run_packets();
                               tests.restart_core();
                               tests.run_idle_wake_held();
                               tests.restart_core();
                               tests.run_wake_same_slot();
                               tests.restart_core();
                               tests.run_last_cell_idle_tile();
                               tests.restart_core();
                               tests.run_partial_spread();
                             end
      "classes":             begin
                               tests.run_classes();
                               tests.restart_core();
                               tests.run_visit_idle_output();
                             end
      "ageing":              tests.run_ageing();
      "axi":                 tests.run_axi();
      "resets":              begin
                               tests.run_resets();
                               tests.restart_core();
                               tests.run_reset_mid_packet();
                             end
      "reset_axi":           tests.run_reset_axi();
      "bist":                tests.run_bist();
      "random":              tests.run_random();
      "idle_wake_held":      tests.run_idle_wake_held();
      "wake_same_slot":      tests.run_wake_same_slot();
      "last_cell_idle_tile": tests.run_last_cell_idle_tile();
      "reset_mid_packet":    tests.run_reset_mid_packet();
      "visit_idle_output":   tests.run_visit_idle_output();
      "partial_spread":      tests.run_partial_spread();
      default:               fail({"unknown test ", test_name});
    endcase

    tests.finish_run();
  end

endmodule
