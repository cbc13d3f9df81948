// ----------------------------------------------------------------------------
// drrm_model.sv
// Reference model of matching, ageing and counters
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package drrm_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PORTS       = 64;
  localparam int MAX_CLASSES = 3;
  localparam int SLOT_CYCLES = 10;
  localparam int ROWS        = 64;
  localparam int SWEEP_SLOTS = 67;
  localparam int AGE_MAX     = 15;
  localparam int NEVER       = -1000000;

  // First set bit of vector at or after start, wrapping; -1 when empty
  function automatic int first_at(bit [63:0] vector, int start);
    bit [127:0] doubled;
    bit [63:0]  rotated;
    if (vector == 0)
      return -1;
    doubled = {vector, vector} >> start;
    rotated = doubled[63:0];
    return (start + $clog2(rotated & -rotated)) % PORTS;
  endfunction

  class drrm_model;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    int classes;
    int age_limit;

    // Loop bounds kept in variables, so that simulators do not unroll them
    int ports;
    int rows;
    int class_slots;

    // ------------------------------------------------------------------------
    // Slot position
    // ------------------------------------------------------------------------

    int slot;
    int phase;

    // ------------------------------------------------------------------------
    // VOQ state, indexed [input][class], one bit an output
    // ------------------------------------------------------------------------

    bit [63:0] ne        [PORTS][MAX_CLASSES];
    bit [63:0] last      [PORTS][MAX_CLASSES];
    bit [63:0] own_clear [PORTS][MAX_CLASSES];

    // Updates seen at the ports in the previous cycle
    bit [63:0] pending_valid;
    bit [1:0]  pending_class [PORTS];
    bit [5:0]  pending_voq   [PORTS];
    bit [63:0] pending_set;
    bit [63:0] pending_last;

    // ------------------------------------------------------------------------
    // Matching state
    // ------------------------------------------------------------------------

    int        rptr [PORTS][MAX_CLASSES];
    int        gptr [PORTS][MAX_CLASSES];
    bit [63:0] hold;
    bit [63:0] busy;

    // Request beat
    bit        request_valid  [PORTS];
    bit [1:0]  request_class  [PORTS];
    bit [5:0]  request_output [PORTS];

    // Grant beat of this slot, and the copy kept since t6
    bit        grant_valid [PORTS];
    bit [1:0]  grant_class [PORTS];
    bit [5:0]  grant_input [PORTS];
    bit        copy_valid  [PORTS];
    bit [1:0]  copy_class  [PORTS];
    bit [5:0]  copy_input  [PORTS];

    // ------------------------------------------------------------------------
    // Ageing state, indexed [output][class], one bit an input
    // ------------------------------------------------------------------------

    bit [63:0] aged    [PORTS][MAX_CLASSES];
    bit [63:0] refused [PORTS][MAX_CLASSES];
    bit [63:0] granted [PORTS];
    bit [3:0]  age     [MAX_CLASSES][ROWS][PORTS];
    bit [63:0] row_nonzero [MAX_CLASSES];

    // Sweep
    int        clear_rows_left;
    int        sweep_position;
    int        last_request_slot;
    int        visit_row;
    bit        visit_clearing;
    int        row_visit_slot [ROWS];
    bit [63:0] visit_mask [MAX_CLASSES];

    // SRAM test: no visits in slots bist_begin_slot to bist_end_slot
    int bist_begin_slot;
    int bist_end_slot;
    bit bist_running;

    // ------------------------------------------------------------------------
    // Counters and statistics
    // ------------------------------------------------------------------------

    bit [31:0] count [PORTS];
    int        grants_total;
    int        aged_grants;

    function new(int classes_in, int age_limit_in);
      ports       = PORTS;
      rows        = ROWS;
      class_slots = MAX_CLASSES;
      classes     = classes_in;
      age_limit   = age_limit_in;
      reset();
    endfunction

    function drrm_model copy();
      drrm_model twin;
      twin = new this;
      return twin;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The age limit is an AXI register, so a core reset keeps it
    function void reset();
      slot  = 0;
      phase = 0;
      for (int i = 0; i < ports; i++) begin
        for (int c = 0; c < class_slots; c++) begin
          ne[i][c]        = '0;
          last[i][c]      = '0;
          own_clear[i][c] = '0;
          rptr[i][c]      = 0;
          gptr[i][c]      = 0;
          aged[i][c]      = '0;
          refused[i][c]   = '0;
        end
        granted[i]        = '0;
        pending_class[i]  = '0;
        pending_voq[i]    = '0;
        request_valid[i]  = 0;
        request_class[i]  = '0;
        request_output[i] = '0;
        grant_valid[i]    = 0;
        grant_class[i]    = '0;
        grant_input[i]    = '0;
        copy_valid[i]     = 0;
        copy_class[i]     = '0;
        copy_input[i]     = '0;
        count[i]          = '0;
      end
      for (int o = 0; o < rows; o++)
        row_visit_slot[o] = NEVER;
      for (int c = 0; c < class_slots; c++) begin
        row_nonzero[c] = '0;
        visit_mask[c]  = '0;
        for (int o = 0; o < rows; o++)
          for (int i = 0; i < ports; i++)
            age[c][o][i] = '0;
      end
      pending_valid     = '0;
      pending_set       = '0;
      pending_last      = '0;
      hold              = '0;
      busy              = '0;
      clear_rows_left   = ROWS;
      sweep_position    = 0;
      last_request_slot = NEVER;
      visit_row         = -1;
      visit_clearing    = 0;
      bist_begin_slot   = NEVER;
      bist_end_slot     = -1;
      bist_running      = 0;
      grants_total      = 0;
      aged_grants       = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs shown in the current cycle
    // ------------------------------------------------------------------------

    function bit shows_grants();
      return phase == 7;
    endfunction

    function bit [63:0] port_valid();
      bit [63:0] value;
      value = '0;
      if (phase == 7)
        for (int o = 0; o < ports; o++)
          value[o] = grant_valid[o];
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle, with the updates at the ports in that cycle
    // ------------------------------------------------------------------------

    function void cycle(bit [63:0] valid, bit [127:0] class_bus, bit [383:0] voq_bus,
                        bit [63:0] set_bus, bit [63:0] last_bus);
      case (phase)
        0: begin
          start_slot();
          request();
        end
        3: take_masks();
        4: grant();
        6: keep_copy();
        7: begin
          accept();
          count_grants();
          sweep_write();
        end
        9: form_busy();
        default: ;
      endcase

      write_status();

      pending_valid = valid;
      pending_set   = set_bus;
      pending_last  = last_bus;
      for (int p = 0; p < ports; p++) begin
        pending_class[p] = class_bus[2*p +: 2];
        pending_voq[p]   = voq_bus[6*p +: 6];
      end

      phase = phase + 1;
      if (phase == SLOT_CYCLES) begin
        phase = 0;
        slot  = slot + 1;
      end
    endfunction

    // An update at the ports in cycle X is written at the end of X+1. The
    // tile's own clear, written at the end of t7, wins over an update
    // written in that cycle.
    function void write_status();
      for (int p = 0; p < ports; p++) begin
        int c;
        int o;
        if (!pending_valid[p])
          continue;
        c = pending_class[p];
        o = pending_voq[p];
        if (c >= classes)
          continue;
        if (own_clear[p][c][o])
          continue;
        ne[p][c][o] = pending_set[p];
        if (pending_set[p])
          last[p][c][o] = pending_last[p];
      end
      for (int p = 0; p < ports; p++)
        for (int c = 0; c < class_slots; c++)
          own_clear[p][c] = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Sweep schedule
    // ------------------------------------------------------------------------

    function bit ages_nonzero();
      for (int c = 0; c < class_slots; c++)
        if (row_nonzero[c] != 0)
          return 1;
      return 0;
    endfunction

    function void zero_ages();
      for (int c = 0; c < class_slots; c++) begin
        row_nonzero[c] = '0;
        for (int o = 0; o < rows; o++)
          for (int i = 0; i < ports; i++)
            age[c][o][i] = '0;
      end
    endfunction

    // Clearing pass first, then a row a slot while the sweep runs
    function void start_slot();
      visit_row      = -1;
      visit_clearing = 0;

      if (slot == bist_begin_slot)
        bist_running = 1;
      if (bist_running && bist_end_slot >= 0 && slot > bist_end_slot) begin
        bist_running = 0;
        zero_ages();
      end
      if (bist_running)
        return;

      if (clear_rows_left > 0) begin
        visit_row       = ROWS - clear_rows_left;
        visit_clearing  = 1;
        clear_rows_left = clear_rows_left - 1;
        return;
      end

      if (ages_nonzero() || slot - last_request_slot <= SWEEP_SLOTS) begin
        if (sweep_position < ROWS)
          visit_row = sweep_position;
        sweep_position = (sweep_position + 1) % SWEEP_SLOTS;
      end
    endfunction

    // ------------------------------------------------------------------------
    // t0: request arbitration
    // ------------------------------------------------------------------------

    function void request();
      bit any;
      any = 0;
      for (int i = 0; i < ports; i++) begin
        request_valid[i] = 0;
        if (hold[i])
          continue;
        for (int c = 0; c < classes; c++) begin
          bit [63:0] eligible;
          eligible = ne[i][c] & ~busy;
          if (eligible != 0) begin
            request_valid[i]  = 1;
            request_class[i]  = c;
            request_output[i] = first_at(eligible, rptr[i][c]);
            any = 1;
            break;
          end
        end
      end
      if (any)
        last_request_slot = slot;
    endfunction

    // ------------------------------------------------------------------------
    // t3: refusal mask of the visited output
    // ------------------------------------------------------------------------

    function void take_masks();
      int o;
      if (visit_row < 0 || visit_clearing)
        return;
      o = visit_row;
      for (int c = 0; c < class_slots; c++) begin
        visit_mask[c] = refused[o][c] & ~granted[o];
        refused[o][c] = '0;
      end
      granted[o] = '0;
    endfunction

    // ------------------------------------------------------------------------
    // t4: decode and grant
    // ------------------------------------------------------------------------

    function void grant();
      bit [63:0] requests [PORTS][MAX_CLASSES];

      for (int o = 0; o < ports; o++)
        for (int c = 0; c < class_slots; c++)
          requests[o][c] = '0;
      for (int i = 0; i < ports; i++)
        if (request_valid[i])
          requests[request_output[i]][request_class[i]][i] = 1;

      for (int o = 0; o < ports; o++) begin
        int        chosen_class;
        int        chosen;
        bit [63:0] kept;
        bit [63:0] aged_kept;

        grant_valid[o] = 0;

        if (busy[o]) begin
          grant_valid[o] = 1;
          grant_class[o] = copy_class[o];
          grant_input[o] = copy_input[o];
        end else begin
          chosen_class = -1;
          for (int c = 0; c < classes; c++)
            if (requests[o][c] != 0) begin
              chosen_class = c;
              break;
            end
          if (chosen_class >= 0) begin
            kept      = requests[o][chosen_class];
            aged_kept = kept & aged[o][chosen_class];
            if (aged_kept != 0) begin
              chosen      = first_at(aged_kept, gptr[o][chosen_class]);
              aged_grants = aged_grants + 1;
            end else begin
              chosen = first_at(kept, gptr[o][chosen_class]);
            end
            grant_valid[o] = 1;
            grant_class[o] = chosen_class;
            grant_input[o] = chosen;
            gptr[o][chosen_class] = (chosen + 1) % PORTS;
            kept[chosen] = 0;
            refused[o][chosen_class] = refused[o][chosen_class] | kept;
          end
        end

        if (grant_valid[o]) begin
          aged[o][grant_class[o]][grant_input[o]] = 0;
          granted[o][grant_input[o]] = 1;
          grants_total = grants_total + 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // t6: grant copy
    // ------------------------------------------------------------------------

    function void keep_copy();
      for (int o = 0; o < ports; o++) begin
        copy_valid[o] = grant_valid[o];
        copy_class[o] = grant_class[o];
        copy_input[o] = grant_input[o];
      end
    endfunction

    // ------------------------------------------------------------------------
    // t7: accept, hold and own clear
    // ------------------------------------------------------------------------

    function void accept();
      int granted_output [PORTS];

      for (int i = 0; i < ports; i++)
        granted_output[i] = -1;
      for (int o = 0; o < ports; o++)
        if (grant_valid[o])
          granted_output[grant_input[o]] = o;

      for (int i = 0; i < ports; i++) begin
        int o;
        int c;
        o = granted_output[i];
        if (o >= 0) begin
          c = grant_class[o];
          rptr[i][c] = (o + 1) % PORTS;
          if (ne[i][c][o] && !last[i][c][o]) begin
            hold[i] = 1;
          end else begin
            hold[i] = 0;
            if (ne[i][c][o]) begin
              ne[i][c][o]        = 0;
              own_clear[i][c][o] = 1;
            end
          end
        end else begin
          hold[i] = 0;
          if (request_valid[i]) begin
            o = request_output[i];
            c = request_class[i];
            if (grant_valid[o] && grant_class[o] < c)
              rptr[i][c] = (o + 1) % PORTS;
          end
        end
      end
    endfunction

    function void count_grants();
      for (int o = 0; o < ports; o++)
        if (grant_valid[o])
          count[o] = count[o] + 1;
    endfunction

    // ------------------------------------------------------------------------
    // t6 to t7: new ages of the visited row, and the aged rows after them
    // ------------------------------------------------------------------------

    function void sweep_write();
      int o;
      if (visit_row < 0)
        return;
      o = visit_row;
      if (!visit_clearing)
        row_visit_slot[o] = slot;
      for (int c = 0; c < classes; c++) begin
        bit [63:0] aged_row;
        aged_row = '0;
        row_nonzero[c][o] = 0;
        for (int i = 0; i < ports; i++) begin
          int new_age;
          if (visit_clearing)
            new_age = 0;
          else if (!visit_mask[c][i])
            new_age = 0;
          else if (grant_valid[o] && grant_class[o] == c && grant_input[o] == i)
            new_age = 0;
          else if (age[c][o][i] == AGE_MAX)
            new_age = AGE_MAX;
          else
            new_age = age[c][o][i] + 1;
          age[c][o][i] = new_age;
          if (new_age != 0)
            row_nonzero[c][o] = 1;
          if (!visit_clearing && age_limit != 0 && new_age >= age_limit)
            aged_row[i] = 1;
        end
        aged[o][c] = aged_row;
      end
    endfunction

    // ------------------------------------------------------------------------
    // t9: busy outputs for the next slot
    // ------------------------------------------------------------------------

    function void form_busy();
      for (int o = 0; o < ports; o++)
        busy[o] = copy_valid[o] && hold[copy_input[o]];
    endfunction

    // ------------------------------------------------------------------------
    // Equal state, statistics aside
    // ------------------------------------------------------------------------

    function bit same_state(drrm_model other);
      if (slot != other.slot || phase != other.phase || hold != other.hold || busy != other.busy ||
          age_limit != other.age_limit || clear_rows_left != other.clear_rows_left ||
          sweep_position != other.sweep_position || last_request_slot != other.last_request_slot ||
          visit_row != other.visit_row || bist_running != other.bist_running ||
          bist_begin_slot != other.bist_begin_slot || bist_end_slot != other.bist_end_slot)
        return 0;
      for (int p = 0; p < ports; p++) begin
        if (copy_valid[p] != other.copy_valid[p] || copy_class[p] != other.copy_class[p] ||
            copy_input[p] != other.copy_input[p] || granted[p] != other.granted[p] ||
            count[p] != other.count[p])
          return 0;
        for (int c = 0; c < class_slots; c++)
          if (ne[p][c] != other.ne[p][c] || last[p][c] != other.last[p][c] ||
              rptr[p][c] != other.rptr[p][c] || gptr[p][c] != other.gptr[p][c] ||
              aged[p][c] != other.aged[p][c] || refused[p][c] != other.refused[p][c])
            return 0;
      end
      for (int c = 0; c < class_slots; c++)
        for (int o = 0; o < rows; o++)
          for (int i = 0; i < ports; i++)
            if (age[c][o][i] != other.age[c][o][i])
              return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Register effects
    // ------------------------------------------------------------------------

    function void clear_counters();
      for (int o = 0; o < ports; o++)
        count[o] = '0;
    endfunction

    // Slot of the next visit of row that takes a mask, if the sweep keeps running
    function int next_visit_slot(int row);
      int start;
      start = (phase == 0) ? slot : slot + 1;
      if (clear_rows_left > 0)
        return start + clear_rows_left + row;
      return start + (row - sweep_position + SWEEP_SLOTS) % SWEEP_SLOTS;
    endfunction

    function int highest_age();
      int value;
      value = 0;
      for (int c = 0; c < classes; c++)
        for (int o = 0; o < rows; o++)
          for (int i = 0; i < ports; i++)
            if (age[c][o][i] > value)
              value = age[c][o][i];
      return value;
    endfunction

    function bit idle();
      if (hold != 0)
        return 0;
      for (int i = 0; i < ports; i++)
        for (int c = 0; c < class_slots; c++)
          if (ne[i][c] != 0)
            return 0;
      return pending_valid == 0;
    endfunction

  endclass

endpackage
