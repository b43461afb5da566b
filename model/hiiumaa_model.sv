// Reference model of Hiiumaa-ASE at its ports and registers

package hiiumaa_model_pkg;

  // sizes
  localparam int GROUPS = 1024;
  localparam int MESSAGES = 1024;
  localparam int MAX_CHUNKS = 64;
  localparam int SLOTS = 6;
  localparam int MINIMAL_SLOTS = 2;
  localparam int LINKS = 64;
  localparam int BANKS = 8;
  localparam int ROWS = 128;
  localparam int COST_MAX = 127;
  localparam int GENERATIONS = 16;
  localparam int EPOCHS = 4;

  // register map
  localparam bit [7:0] ADDRESS_PLL_CONTROL = 8'h00;
  localparam bit [7:0] ADDRESS_PLL_DIV = 8'h01;
  localparam bit [7:0] ADDRESS_STATUS = 8'h02;
  localparam bit [7:0] ADDRESS_BIAS = 8'h04;
  localparam bit [7:0] ADDRESS_AGE_INTERVAL = 8'h05;
  localparam bit [7:0] ADDRESS_ECN_WEIGHT = 8'h06;
  localparam bit [7:0] ADDRESS_HASH_SEED = 8'h07;
  localparam bit [7:0] ADDRESS_SNAPSHOT = 8'h08;
  localparam bit [7:0] ADDRESS_COUNTERS = 8'h10;

  // status bits
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_SNAPSHOT_OLD = 2;
  localparam int STATUS_SNAPSHOT_BUSY = 3;
  localparam int STATUS_CORE_READY = 4;

  // counters in register order
  localparam int COUNTER_CHUNKS = 0;
  localparam int COUNTER_ACKS = 1;
  localparam int COUNTER_COMPLETIONS = 2;
  localparam int COUNTER_LL_WORDS = 3;
  localparam int COUNTER_EPOCH_DROPS = 4;
  localparam int COUNTER_STALE_DROPS = 5;
  localparam int COUNTER_DUPLICATE_DROPS = 6;
  localparam int COUNTER_MALFORMED_DROPS = 7;
  localparam int COUNTERS = 8;

  // reset values
  localparam int PLL_DIV_RESET = 8;
  localparam int BIAS_RESET = 16;
  localparam int AGE_INTERVAL_RESET = 64;
  localparam int AGE_INTERVAL_MIN = 8;
  localparam int ECN_WEIGHT_RESET = 16;
  localparam int HASH_SEED_RESET = 0;

  // timing, in core edges unless named otherwise
  localparam int ACK_TO_DECISION = 5;
  localparam int LOAD_TO_DECISION = 3;
  localparam int DECISION_TO_BANK_READ = 4;
  localparam int FIRST_CHUNK_EDGES = 7;
  localparam int FIRST_CHUNK_LIMIT = 10;
  localparam int ACK_EFFECT_LIMIT = 6;
  localparam int CLEAR_EDGES = 128;
  localparam int RELEASE_EDGES = 2;
  localparam real CONFIG_MARGIN_NS = 10.0;
  localparam int COUNT_LATENCY_EDGES = 32;

  // IDs taken from the free list ahead of the commands that use them: four waiting in the free list, two in the
  // chunker and the 31 left in a word that the search has read
  localparam int ID_PREFETCH_LIMIT = 37;

  // Edges from an acknowledgment's acceptance to its bank read, at most, as the specification bounds them
  localparam int FEEDBACK_LAG_LIMIT = 16;

  // Updates and aging steps whose order is open leave several possible cost rows for a group; more than
  // this many means the stimulus left too much open to check.
  localparam int BASE_LIMIT = 512;

  localparam int NEVER = -1000000000;
  localparam real NEVER_NS = -1.0e18;
  localparam real FOREVER_NS = 1.0e18;

  typedef struct packed {
    logic [47:0] address;
    logic [31:0] reserved;
    logic [15:0] node;
    logic [5:0] last;
    logic [9:0] group;
    logic [15:0] tag;
  } command_t;

  typedef struct packed {
    logic [6:0] reserved;
    logic [1:0] epoch;
    logic [3:0] generation;
    logic [9:0] id;
    logic [5:0] last;
    logic [5:0] index;
    logic [2:0] slot;
    logic [5:0] link;
    logic [9:0] via;
    logic [9:0] group;
    logic [15:0] node;
    logic [47:0] address;
  } descriptor_t;

  typedef struct packed {
    logic [19:0] reserved;
    logic [1:0] rtt;
    logic ecn;
    logic [2:0] slot;
    logic [9:0] group;
    logic [5:0] last;
    logic [5:0] index;
    logic [1:0] epoch;
    logic [3:0] generation;
    logic [9:0] id;
  } acknowledgment_t;

  typedef struct packed {
    logic [21:0] reserved;
    logic [9:0] id;
    logic [5:0] last;
    logic [9:0] group;
    logic [15:0] tag;
  } completion_t;

  typedef struct packed {
    logic [15:0] reserved_high;
    logic [7:0] load;
    logic [1:0] reserved_low;
    logic [5:0] link;
  } link_load_t;

  typedef logic [SLOTS-1:0][6:0] cost_vector_t;

  // outcome of the run
  bit bench_failed;

  function automatic void bench_fail(string message);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL %s", message);
    end
    $finish;
  endfunction

  function automatic void bench_note(string message);
    if (!bench_failed)
      $display("%s", message);
  endfunction

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      if (limit == 0)
        return 0;
      value = next() >> 33;
      return int'(value % limit);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned per_thousand);
      return below(1000) < per_thousand;
    endfunction
  endclass

  // path of a slot
  function automatic int unsigned via_of(int unsigned group, int unsigned slot, int unsigned seed);
    int unsigned amount;
    int unsigned rotated;
    if (slot < MINIMAL_SLOTS)
      return group;
    amount = (3 * slot) % 10;
    rotated = ((group << amount) | (group >> (10 - amount))) & 10'h3ff;
    return (rotated ^ seed ^ (slot << 7)) & 10'h3ff;
  endfunction

  function automatic int unsigned link_of(int unsigned group, int unsigned slot, int unsigned seed);
    if (slot == 0)
      return group % LINKS;
    if (slot == 1)
      return (group + 32) % LINKS;
    return via_of(group, slot, seed) % LINKS;
  endfunction

  function automatic int unsigned feedback_delta(bit ecn, int unsigned rtt, int unsigned ecn_weight);
    int unsigned bucket_weight;
    case (rtt)
      0: bucket_weight = 0;
      1: bucket_weight = 1;
      2: bucket_weight = 2;
      default: bucket_weight = 4;
    endcase
    return (ecn ? ecn_weight : 0) + bucket_weight;
  endfunction

  function automatic cost_vector_t fold_feedback(cost_vector_t costs, int unsigned slot, int unsigned delta);
    int unsigned value;
    value = costs[slot];
    if (delta == 0)
      value = value > 0 ? value - 1 : 0;
    else
      value = value + delta > COST_MAX ? COST_MAX : value + delta;
    costs[slot] = value[6:0];
    return costs;
  endfunction

  function automatic cost_vector_t age_row(cost_vector_t costs);
    int unsigned value;
    for (int slot = 0; slot < SLOTS; slot++) begin
      value = costs[slot];
      costs[slot] = value > 0 ? 7'(value - 1 - (value >> 3)) : 7'd0;
    end
    return costs;
  endfunction

  // cheapest slot, ties from the pointer upward
  function automatic int unsigned cheapest_slot(cost_vector_t costs, int unsigned link_loads[SLOTS],
                                                int unsigned bias, int unsigned pointer);
    int unsigned best_slot;
    int unsigned best_total;
    int unsigned total;
    int unsigned slot;
    best_total = 32'hffffffff;
    best_slot = 0;
    for (int step = 0; step < SLOTS; step++) begin
      slot = (pointer + step) % SLOTS;
      total = costs[slot] + link_loads[slot] + (slot >= MINIMAL_SLOTS ? bias : 0);
      if (total < best_total) begin
        best_total = total;
        best_slot = slot;
      end
    end
    return best_slot;
  endfunction

  function automatic string cost_text(cost_vector_t costs);
    string text;
    text = "";
    for (int slot = 0; slot < SLOTS; slot++)
      text = {text, $sformatf("%s%0d", slot == 0 ? "" : " ", costs[slot])};
    return text;
  endfunction

  typedef struct {
    int bias;
    int age;
    int ecn;
    int seed;
    real earliest;
    real latest;
  } config_version_t;

  typedef struct {
    int edge_number;
    int value;
  } load_change_t;

  typedef struct {
    int accept_edge;
    int bank;
    int latest_access;
  } feedback_t;

  typedef struct {
    int index;
    int accept_edge;
    int slot;
    int delta;
  } cost_update_t;

  typedef struct {
    int earliest;
    int latest;
  } aging_step_t;

  typedef struct {
    int lo;
    int hi;
  } window_t;

  typedef struct {
    command_t command;
    int command_number;
    int accept_edge;
    int next_index;
    int id;
    int generation;
  } message_t;

  typedef struct {
    int slot;
    int via;
    int link;
  } outcome_t;

  class group_costs;
    cost_vector_t bases[$];
    cost_update_t updates[$];
    aging_step_t steps[$];
    int next_lap;
    longint step_floor;
    int regime;
  endclass

  class hiiumaa_model;

    // time base
    real edge_times[$];
    int last_edge;

    // core state
    bit core_held;
    bit clock_started;
    bit ready;
    int first_edge;
    int ready_edge;
    int epoch;
    bit epoch_known;
    int core_resets;

    // descriptors of this epoch
    int descriptor_count;
    int taken_count;
    int previous_lo;
    int taken_edges[$];
    int output_queue_bound;
    window_t bank_selections[BANKS][$];
    int last_chk_stall_edge;
    int last_ack_edge_by_bank[BANKS];
    int first_chunk_latencies[$];
    int exact_first_chunk_checks;

    // commands and messages
    message_t expected[$];
    int command_count;
    int accept_edges[$];

    // completion tracker
    bit id_live[MESSAGES];
    bit id_outstanding[MESSAGES];
    int id_generation[MESSAGES];
    bit [63:0] id_marked[MESSAGES];
    command_t id_command[MESSAGES];
    int id_freed_edge[MESSAGES];
    int last_given;
    int last_given_freed_edge;
    int id_last_command[MESSAGES];
    int outstanding_history[$];
    int outstanding_now;
    completion_t completions[$];

    // counters
    longint unsigned counters[COUNTERS];
    longint unsigned counter_history[1024][COUNTERS];

    // link loads
    load_change_t load_changes[LINKS][$];

    // slot costs
    group_costs costs[int];
    feedback_t feedback_log[$];
    int chain_settled;
    int chain_previous_latest;

    // aging regime
    bit regime_known;
    int regime;
    int aging_interval;
    int phase_earliest;
    int phase_latest;
    int row_offset_low;
    int row_offset_high;

    // configuration seen by the core
    config_version_t versions[$];

    // registers
    int pll_control;
    int pll_div;
    int bias_register;
    int age_register;
    int ecn_register;
    int seed_register;
    bit [31:0] snapshot_values[COUNTERS];
    bit register_held;

    // register clock, which scan_clk replaces in test mode
    real register_period_ns = 5.0;

    // diagnostics
    int trace_group = -1;
    bit trace_ids;

    // statistics
    int checked_decisions;
    int decisions_five_after_ack;
    int decisions_six_after_ack;
    int exact_decisions;
    int largest_base_count;

    function new();
      config_version_t initial_version;
      edge_times.push_back(0.0);
      last_edge = 0;
      output_queue_bound = 32;
      epoch_known = 1'b0;
      epoch = 0;
      core_resets = 0;
      pll_control = 0;
      pll_div = PLL_DIV_RESET;
      bias_register = BIAS_RESET;
      age_register = AGE_INTERVAL_RESET;
      ecn_register = ECN_WEIGHT_RESET;
      seed_register = HASH_SEED_RESET;
      foreach (snapshot_values[i])
        snapshot_values[i] = 0;
      initial_version.bias = BIAS_RESET;
      initial_version.age = AGE_INTERVAL_RESET;
      initial_version.ecn = ECN_WEIGHT_RESET;
      initial_version.seed = HASH_SEED_RESET;
      initial_version.earliest = NEVER_NS;
      initial_version.latest = NEVER_NS;
      versions.push_back(initial_version);
      regime = 0;
      clear_core();
      core_held = 1'b1;
    endfunction

    // edges
    function void note_edge(int edge_number, real time_ns);
      while (edge_times.size() <= edge_number)
        edge_times.push_back(time_ns);
      edge_times[edge_number] = time_ns;
      last_edge = edge_number;
      if (!core_held && !clock_started) begin
        clock_started = 1'b1;
        first_edge = edge_number;
      end
      foreach (counters[i])
        counter_history[edge_number % 1024][i] = counters[i];
    endfunction

    function real time_of(int edge_number);
      if (edge_number <= 0)
        return 0.0;
      if (edge_number >= edge_times.size())
        return edge_times[edge_times.size() - 1] + (edge_number - edge_times.size() + 1) * core_period();
      return edge_times[edge_number];
    endfunction

    function real core_period();
      int count;
      count = edge_times.size();
      if (count < 3)
        return 1.25;
      return edge_times[count - 1] - edge_times[count - 2];
    endfunction

    // first edge at or after a time
    function int edge_at(real time_ns);
      int low;
      int high;
      int middle;
      if (time_ns <= NEVER_NS / 2.0)
        return NEVER;
      if (time_ns >= FOREVER_NS / 2.0)
        return -NEVER;
      if (edge_times.size() < 2 || time_ns > edge_times[edge_times.size() - 1])
        return last_edge + 1 + int'((time_ns - time_of(last_edge)) / core_period());
      low = 1;
      high = edge_times.size() - 1;
      while (low < high) begin
        middle = (low + high) / 2;
        if (edge_times[middle] < time_ns)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // core reset
    function void clear_core();
      ready = 1'b0;
      clock_started = 1'b0;
      descriptor_count = 0;
      taken_count = 0;
      previous_lo = NEVER;
      taken_edges.delete();
      foreach (bank_selections[bank])
        bank_selections[bank].delete();
      foreach (last_ack_edge_by_bank[bank])
        last_ack_edge_by_bank[bank] = NEVER;
      last_chk_stall_edge = NEVER;
      expected.delete();
      command_count = 0;
      accept_edges.delete();
      outstanding_history.delete();
      outstanding_now = 0;
      for (int id = 0; id < MESSAGES; id++) begin
        id_last_command[id] = -1;
        id_live[id] = 1'b0;
        id_outstanding[id] = 1'b0;
        id_generation[id] = 0;
        id_marked[id] = '0;
        id_freed_edge[id] = NEVER;
      end
      last_given = MESSAGES - 1;
      last_given_freed_edge = NEVER;
      completions.delete();
      foreach (counters[i])
        counters[i] = 0;
      foreach (load_changes[link])
        load_changes[link].delete();
      costs.delete();
      feedback_log.delete();
      chain_settled = 0;
      chain_previous_latest = NEVER;
      regime_known = 1'b0;
    endfunction

    function void core_reset_asserted(bit by_pin);
      core_held = 1'b1;
      core_resets++;
      if (epoch_known)
        epoch = (epoch + 1) % EPOCHS;
      if (by_pin) begin
        pll_control = 0;
        pll_div = PLL_DIV_RESET;
      end
      clear_core();
    endfunction

    function void core_reset_released();
      core_held = 1'b0;
      clock_started = 1'b0;
    endfunction

    function void core_ready(int edge_number);
      config_version_t active[$];
      if (ready)
        return;
      if (!clock_started)
        bench_fail($sformatf("cmd_ready rose at edge %0d before the core clock restarted", edge_number));
      if (edge_number < first_edge + CLEAR_EDGES)
        bench_fail($sformatf("cmd_ready rose at edge %0d, %0d edges after the clock restarted, before the %0d-cycle memory clear",
                             edge_number, edge_number - first_edge, CLEAR_EDGES));
      ready = 1'b1;
      ready_edge = edge_number;
      configs_between(time_of(edge_number), time_of(edge_number), active);
      for (int i = 1; i < active.size(); i++)
        if (active[i].age != active[0].age)
          bench_fail("bench: AGE_INTERVAL written too close to the end of a core reset");
      regime++;
      regime_known = 1'b1;
      aging_interval = active[0].age;
      phase_earliest = first_edge - AGE_INTERVAL_RESET;
      phase_latest = edge_number;
      row_offset_low = 0;
      row_offset_high = (edge_number - first_edge) / AGE_INTERVAL_MIN + 2;
      if (row_offset_high > ROWS - 1)
        row_offset_high = ROWS - 1;
    endfunction

    // configuration
    function void configs_between(real start_ns, real end_ns, ref config_version_t out[$]);
      int base;
      out.delete();
      base = 0;
      for (int v = versions.size() - 1; v >= 0; v--)
        if (versions[v].latest <= start_ns) begin
          base = v;
          break;
        end
      for (int v = base; v < versions.size(); v++)
        if (v == base || versions[v].earliest <= end_ns)
          out.push_back(versions[v]);
    endfunction

    function void add_version(real earliest_ns, real latest_ns);
      config_version_t version;
      version.bias = bias_register;
      version.age = age_register;
      version.ecn = ecn_register;
      version.seed = seed_register;
      version.earliest = earliest_ns - CONFIG_MARGIN_NS;
      version.latest = latest_ns;
      versions.push_back(version);
      if (ready && regime_known && version.age != aging_interval)
        change_aging_regime(version.earliest, latest_ns, version.age);
      while (versions.size() > 2 && versions[1].latest < time_of(previous_lo - 64))
        void'(versions.pop_front());
    endfunction

    // The counter phase after a change mid-run is not specified, so every row may take its next step
    // anywhere within one full sweep.
    function void change_aging_regime(real earliest_ns, real latest_ns, int interval);
      foreach (costs[group])
        if (may_be_nonzero(group))
          bench_fail($sformatf("bench: AGE_INTERVAL changed while group %0d may hold a cost", group));
      costs.delete();
      regime++;
      aging_interval = interval;
      phase_earliest = edge_at(earliest_ns) - interval - 2;
      phase_latest = latest_ns >= FOREVER_NS / 2.0 ? -NEVER : edge_at(latest_ns + CONFIG_MARGIN_NS) + 2;
      row_offset_low = 0;
      row_offset_high = ROWS - 1;
    endfunction

    // The bank lost its read to an aging step at this edge, which fixes the counter phase modulo the interval.
    // The step count since the phase window opened stays open, so the row of each step does too.
    function void aging_phase_learned(int bank, int step_edge);
      int residue;
      int representative;
      int steps_open;
      if (!regime_known || phase_latest == -NEVER)
        bench_fail("model: aging phase learned with no aging regime");
      residue = ((step_edge - bank - phase_earliest) % aging_interval + aging_interval) % aging_interval;
      representative = residue == 0 ? phase_earliest : phase_earliest + residue - aging_interval;
      steps_open = (phase_latest - representative + aging_interval - 1) / aging_interval;
      phase_earliest = representative;
      phase_latest = representative;
      row_offset_low = row_offset_low - steps_open;
      if (row_offset_high - row_offset_low > ROWS - 1)
        row_offset_low = row_offset_high - (ROWS - 1);
      foreach (costs[group])
        if (may_be_nonzero(group))
          bench_fail("bench: aging phase learned while costs were held");
      costs.delete();
    endfunction

    function void register_reset_released(real release_ns);
      versions[versions.size() - 1].latest = release_ns + 16 * register_period_ns + CONFIG_MARGIN_NS;
      if (ready && regime_known && phase_latest == -NEVER)
        phase_latest = edge_at(release_ns + 16 * register_period_ns + 2 * CONFIG_MARGIN_NS) + 2;
    endfunction

    function void register_reset_asserted(real assert_ns);
      bias_register = BIAS_RESET;
      age_register = AGE_INTERVAL_RESET;
      ecn_register = ECN_WEIGHT_RESET;
      seed_register = HASH_SEED_RESET;
      foreach (snapshot_values[i])
        snapshot_values[i] = 0;
      add_version(assert_ns, FOREVER_NS);
    endfunction

    function void register_write(bit [7:0] address, bit [31:0] data, real start_ns, real ack_ns);
      int value;
      case (address)
        ADDRESS_PLL_CONTROL: if (!register_held) pll_control = data[0];
        ADDRESS_PLL_DIV: if (!register_held && pll_control == 1) pll_div = data[5:0];
        ADDRESS_BIAS: begin
          bias_register = data[7:0];
          add_version(start_ns, ack_ns + 16 * register_period_ns + CONFIG_MARGIN_NS);
        end
        ADDRESS_AGE_INTERVAL: begin
          value = data[15:0];
          age_register = value < AGE_INTERVAL_MIN ? AGE_INTERVAL_MIN : value;
          add_version(start_ns, ack_ns + 16 * register_period_ns + CONFIG_MARGIN_NS);
        end
        ADDRESS_ECN_WEIGHT: begin
          ecn_register = data[6:0];
          add_version(start_ns, ack_ns + 16 * register_period_ns + CONFIG_MARGIN_NS);
        end
        ADDRESS_HASH_SEED: begin
          seed_register = data[9:0];
          add_version(start_ns, ack_ns + 16 * register_period_ns + CONFIG_MARGIN_NS);
        end
        default: ;
      endcase
    endfunction

    // Returns 1 when the read value is fixed by the model.
    function bit expected_register(bit [7:0] address, output bit [31:0] value);
      value = 0;
      case (address)
        ADDRESS_PLL_CONTROL: value = pll_control;
        ADDRESS_PLL_DIV: value = pll_div;
        ADDRESS_STATUS: return 1'b0;
        ADDRESS_BIAS: value = bias_register;
        ADDRESS_AGE_INTERVAL: value = age_register;
        ADDRESS_ECN_WEIGHT: value = ecn_register;
        ADDRESS_HASH_SEED: value = seed_register;
        ADDRESS_SNAPSHOT: return 1'b0;
        default: begin
          if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + COUNTERS)
            value = snapshot_values[address - ADDRESS_COUNTERS];
        end
      endcase
      return 1'b1;
    endfunction

    function bit ecn_weight_settled(real now_ns);
      config_version_t active[$];
      configs_between(now_ns, now_ns + 20.0, active);
      foreach (active[i])
        if (active[i].ecn != active[0].ecn)
          return 1'b0;
      return 1'b1;
    endfunction

    // counters between two edges, allowing for the core's own counting delay
    function void counter_range(int earliest_edge, int latest_edge, int index,
                                output longint unsigned low, output longint unsigned high);
      int edge_low;
      edge_low = earliest_edge - COUNT_LATENCY_EDGES;
      if (edge_low < first_edge)
        edge_low = first_edge;
      if (edge_low < latest_edge - 1000)
        edge_low = latest_edge - 1000;
      low = counter_history[edge_low % 1024][index];
      high = counter_history[latest_edge % 1024][index];
    endfunction

    // commands
    function void command_accepted(int edge_number, command_t command);
      message_t message;
      if (!ready || core_held)
        bench_fail($sformatf("command accepted at edge %0d while the core was not ready", edge_number));
      message.command = command;
      message.command_number = command_count;
      message.accept_edge = edge_number;
      message.next_index = 0;
      message.id = -1;
      message.generation = -1;
      expected.push_back(message);
      accept_edges.push_back(edge_number);
      command_count++;
    endfunction

    function void chk_stalled(int edge_number);
      last_chk_stall_edge = edge_number;
    endfunction

    int current_command;
    int current_index;
    int current_edge;

    function string where();
      return $sformatf("descriptor %0d (command %0d chunk %0d) at edge %0d", descriptor_count, current_command,
                       current_index, current_edge);
    endfunction

    // descriptors
    function void descriptor_seen(int edge_number, descriptor_t descriptor, bit previous_idle);
      message_t message;
      int index;
      int lo;
      int hi;
      longint unsigned address;

      if (!ready || core_held)
        bench_fail($sformatf("chk_valid at edge %0d while the core was not ready", edge_number));
      if (expected.size() == 0)
        bench_fail($sformatf("descriptor %0d at edge %0d with no command outstanding: %h",
                             descriptor_count, edge_number, descriptor));
      message = expected[0];
      index = message.next_index;
      current_command = message.command_number;
      current_index = index;
      current_edge = edge_number;

      // fields copied from the command
      address = (longint'(message.command.address) + 256 * index) & 48'hffffffffffff;
      if (descriptor.address !== address[47:0])
        bench_fail($sformatf("%s: address %h, expected %h", where(), descriptor.address, address[47:0]));
      if (descriptor.node !== message.command.node)
        bench_fail($sformatf("%s: node %h, expected %h", where(), descriptor.node, message.command.node));
      if (descriptor.group !== message.command.group)
        bench_fail($sformatf("%s: group %0d, expected %0d", where(), descriptor.group, message.command.group));
      if (descriptor.index !== index[5:0])
        bench_fail($sformatf("%s: index %0d, expected %0d", where(), descriptor.index, index));
      if (descriptor.last !== message.command.last)
        bench_fail($sformatf("%s: last %0d, expected %0d", where(), descriptor.last, message.command.last));
      if (descriptor.reserved !== '0)
        bench_fail($sformatf("%s: reserved bits %h", where(), descriptor.reserved));

      // epoch
      if (!epoch_known) begin
        epoch = descriptor.epoch;
        epoch_known = 1'b1;
      end else if (descriptor.epoch !== epoch[1:0])
        bench_fail($sformatf("%s: epoch %0d, expected %0d after %0d core resets", where(), descriptor.epoch,
                             epoch, core_resets));

      // message ID
      if (index == 0) begin
        allocate_id(message.command_number, descriptor.id, edge_number);
        message.id = descriptor.id;
        message.generation = id_generation[descriptor.id];
        id_command[descriptor.id] = message.command;
      end
      if (descriptor.id !== message.id[9:0])
        bench_fail($sformatf("%s: id %0d, expected the message's id %0d", where(), descriptor.id, message.id));
      if (descriptor.generation !== message.generation[3:0])
        bench_fail($sformatf("%s: generation %0d, expected %0d", where(), descriptor.generation, message.generation));

      // decision window
      hi = edge_number - 1;
      lo = previous_lo + 1;
      if (lo < message.accept_edge + 1 + index)
        lo = message.accept_edge + 1 + index;
      if (descriptor_count >= output_queue_bound && lo < taken_edges[descriptor_count - output_queue_bound])
        lo = taken_edges[descriptor_count - output_queue_bound];
      if (lo > hi)
        bench_fail($sformatf("%s: descriptor too early, its decision could fall no later than edge %0d but no earlier than %0d",
                             where(), hi, lo));
      if (previous_idle)
        lo = hi;

      // first chunk latency
      if (index == 0)
        check_first_chunk(message, edge_number);

      check_selection(descriptor, lo, hi);

      bank_selections[message.command.group % BANKS].push_back('{lo: lo, hi: hi});
      previous_lo = lo;
      descriptor_count++;
      message.next_index++;
      if (message.next_index > message.command.last)
        void'(expected.pop_front());
      else
        expected[0] = message;
    endfunction

    function void check_first_chunk(message_t message, int edge_number);
      int latency;
      bit queue_empty;
      bit quiet_bank;
      bit quiet_aging;
      latency = edge_number - message.accept_edge;
      if (latency < FIRST_CHUNK_EDGES)
        bench_fail($sformatf("%s: first descriptor %0d edges after its command, the specification gives %0d",
                             where(), latency, FIRST_CHUNK_EDGES));
      queue_empty = taken_count == descriptor_count && (descriptor_count == 0 || taken_edges[taken_count - 1] <= message.accept_edge);
      // The free list reads one word of 32 IDs a cycle, so with few IDs free the command can wait for its ID;
      // the bound is checked only with plenty free.
      quiet_bank = last_chk_stall_edge < message.accept_edge - 1 &&
                   last_ack_edge_by_bank[message.command.group % BANKS] < message.accept_edge - 8 &&
                   MESSAGES - outstanding_now >= 128;
      quiet_aging = !aging_possible(message.command.group % BANKS, message.accept_edge, edge_number);
      if (queue_empty && quiet_bank) begin
        first_chunk_latencies.push_back(latency);
        if (latency > FIRST_CHUNK_LIMIT)
          bench_fail($sformatf("%s: first descriptor %0d edges after its command without a bank conflict, limit %0d",
                               where(), latency, FIRST_CHUNK_LIMIT));
        if (quiet_aging) begin
          exact_first_chunk_checks++;
          if (latency != FIRST_CHUNK_EDGES)
            bench_fail($sformatf("%s: first descriptor %0d edges after its command with an empty queue and no conflict, expected %0d",
                                 where(), latency, FIRST_CHUNK_EDGES));
        end
      end
    endfunction

    function void allocate_id(int command_number, int id, int edge_number);
      int search_start;
      int window_start;
      int candidate;
      if (id_outstanding[id])
        bench_fail($sformatf("%s: id %0d given while still outstanding", where(), id));
      // The search passed every ID between the last one given and this one after it had found the last
      // one, which was after that ID became free and after the command a few places ahead was taken. An ID
      // free since before then was free when the search passed it, and the lap must have given it.
      window_start = command_number >= ID_PREFETCH_LIMIT + 1 ? accept_edges[command_number - 1 - ID_PREFETCH_LIMIT] - 4 : NEVER + 1;
      if (last_given_freed_edge > window_start)
        window_start = last_given_freed_edge;
      search_start = (last_given + 1) % MESSAGES;
      candidate = search_start;
      while (candidate != id) begin
        if (!id_outstanding[candidate] && id_freed_edge[candidate] <= window_start - 8)
          bench_fail($sformatf("%s: id %0d given after id %0d, but id %0d between them was free since edge %0d, before the search could have passed it",
                               where(), id, last_given, candidate, id_freed_edge[candidate]));
        candidate = (candidate + 1) % MESSAGES;
      end
      if (trace_ids)
        $display("trace: command %0d given id %0d generation %0d at edge %0d", command_number, id, id_generation[id], edge_number);

      // With at most half of the IDs outstanding, a lap of the search gives at least the other half, so an
      // ID comes back no sooner than about 512 messages later; the margins allow for the IDs held ahead and
      // for a word read while its IDs were being freed.
      outstanding_now++;
      while (outstanding_history.size() <= command_number)
        outstanding_history.push_back(outstanding_now);
      if (id_last_command[id] >= 0 && command_number - id_last_command[id] < MESSAGES / 2 - 64 - ID_PREFETCH_LIMIT) begin
        int peak;
        peak = 0;
        for (int c = id_last_command[id]; c <= command_number; c++)
          if (outstanding_history[c] > peak)
            peak = outstanding_history[c];
        if (peak <= MESSAGES / 2 - 2 * ID_PREFETCH_LIMIT)
          bench_fail($sformatf("%s: id %0d given again %0d messages after its last use, with at most %0d messages outstanding",
                               where(), id, command_number - id_last_command[id], peak));
      end
      id_last_command[id] = command_number;
      last_given = id;
      last_given_freed_edge = id_freed_edge[id];
      id_outstanding[id] = 1'b1;
      id_live[id] = 1'b1;
      id_marked[id] = '0;
    endfunction

    function void descriptor_taken(int edge_number);
      if (taken_count >= descriptor_count)
        bench_fail($sformatf("chk transfer at edge %0d with no descriptor shown", edge_number));
      taken_edges.push_back(edge_number);
      taken_count++;
      counters[COUNTER_CHUNKS]++;
    endfunction

    // acknowledgments
    function void acknowledgment_accepted(int edge_number, acknowledgment_t ack);
      feedback_t entry;
      config_version_t active[$];
      int delta;
      int weight;
      bit [63:0] mask;
      if (!ready || core_held)
        bench_fail($sformatf("acknowledgment accepted at edge %0d while the core was not ready", edge_number));
      entry.accept_edge = edge_number;
      entry.bank = ack.group % BANKS;
      entry.latest_access = edge_number + 1;
      feedback_log.push_back(entry);
      last_ack_edge_by_bank[ack.group % BANKS] = edge_number;

      if (!epoch_known)
        bench_fail("bench: acknowledgment before the epoch was seen");
      if (ack.epoch != epoch[1:0]) begin
        counters[COUNTER_EPOCH_DROPS]++;
        return;
      end

      // slot cost
      configs_between(time_of(edge_number), time_of(edge_number + 4), active);
      weight = active[0].ecn;
      foreach (active[i])
        if (ack.ecn && active[i].ecn != weight)
          bench_fail($sformatf("bench: ECN mark at edge %0d while ECN_WEIGHT was changing", edge_number));
      delta = feedback_delta(ack.ecn, ack.rtt, weight);
      if (ack.group == trace_group)
        $display("trace: ack accepted at edge %0d for group %0d slot %0d delta %0d (id %0d index %0d)", edge_number,
                 ack.group, ack.slot, delta, ack.id, ack.index);
      if (ack.slot < SLOTS)
        add_cost_update(ack.group, ack.slot, delta, edge_number, feedback_log.size() - 1);

      // tracker
      if (ack.index > ack.last) begin
        counters[COUNTER_MALFORMED_DROPS]++;
        return;
      end
      if (!id_live[ack.id] || id_generation[ack.id] != ack.generation) begin
        counters[COUNTER_STALE_DROPS]++;
        return;
      end
      if (id_marked[ack.id][ack.index]) begin
        counters[COUNTER_DUPLICATE_DROPS]++;
        return;
      end
      id_marked[ack.id][ack.index] = 1'b1;
      counters[COUNTER_ACKS]++;
      mask = ack.last == 63 ? '1 : (64'd1 << (ack.last + 1)) - 1;
      if ((id_marked[ack.id] & mask) == mask) begin
        completion_t completion;
        id_live[ack.id] = 1'b0;
        completion = '0;
        completion.tag = id_command[ack.id].tag;
        completion.group = id_command[ack.id].group;
        completion.last = id_command[ack.id].last;
        completion.id = ack.id;
        completions.push_back(completion);
      end
    endfunction

    // completions
    function void completion_seen(int edge_number, completion_t completion);
      if (!ready || core_held)
        bench_fail($sformatf("cpl_valid at edge %0d while the core was not ready", edge_number));
      if (completions.size() == 0)
        bench_fail($sformatf("completion %h at edge %0d with no message complete", completion, edge_number));
      if (completion !== completions[0])
        bench_fail($sformatf("completion at edge %0d: tag %h group %0d last %0d id %0d reserved %h, expected tag %h group %0d last %0d id %0d",
                             edge_number, completion.tag, completion.group, completion.last, completion.id,
                             completion.reserved, completions[0].tag, completions[0].group,
                             completions[0].last, completions[0].id));
    endfunction

    function void completion_taken(int edge_number, completion_t completion);
      int id;
      completion_seen(edge_number, completion);
      id = completions[0].id;
      void'(completions.pop_front());
      id_outstanding[id] = 1'b0;
      outstanding_now--;
      id_generation[id] = (id_generation[id] + 1) % GENERATIONS;
      id_freed_edge[id] = edge_number;
      if (trace_ids)
        $display("trace: id %0d freed at edge %0d", id, edge_number);
      counters[COUNTER_COMPLETIONS]++;
    endfunction

    // link loads
    function void link_load_taken(int edge_number, link_load_t word);
      if (core_held || !clock_started)
        return;
      if (edge_number < first_edge + RELEASE_EDGES + 2)
        bench_fail("bench: link-load word inside the reset release");
      counters[COUNTER_LL_WORDS]++;
      load_changes[word.link].push_back('{edge_number: edge_number, value: word.load});
    endfunction

    function int load_at(int link, int edge_number);
      for (int i = load_changes[link].size() - 1; i >= 0; i--)
        if (load_changes[link][i].edge_number <= edge_number)
          return load_changes[link][i].value;
      return 0;
    endfunction

    function void prune_loads();
      int keep_from;
      keep_from = previous_lo - LOAD_TO_DECISION - 1;
      foreach (load_changes[link])
        while (load_changes[link].size() > 1 && load_changes[link][1].edge_number <= keep_from)
          void'(load_changes[link].pop_front());
    endfunction

    // feedback timing
    function bit selection_conflict(int bank, int earliest, int latest);
      for (int i = bank_selections[bank].size() - 1; i >= 0; i--) begin
        if (bank_selections[bank][i].hi - DECISION_TO_BANK_READ < earliest)
          return 1'b0;
        if (bank_selections[bank][i].lo - DECISION_TO_BANK_READ <= latest)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit aging_possible(int bank, int earliest, int latest);
      longint low;
      longint high;
      if (!regime_known || phase_latest == -NEVER)
        return 1'b1;
      low = longint'(earliest) - bank - phase_latest;
      high = longint'(latest) - bank - phase_earliest;
      if (high < 0)
        return 1'b0;
      if (low < 0)
        low = 0;
      return (high / aging_interval) >= ((low + aging_interval - 1) / aging_interval);
    endfunction

    // Each acknowledgment reads its bank one edge after acceptance, unless the feedback queue ahead of it, a
    // selection on its bank or an aging step holds it back. At the head of the queue it can lose a read to an
    // aging step and then once to a selection. Only the latest two tries matter for the bound, so a long
    // queue does not widen it. An aging step takes one read of its bank per interval, so it is charged at
    // most once per bank and interval even when the phase is not known.
    function int feedback_delay(int bank, int attempt, ref int last_aging_charge[BANKS]);
      int t;
      t = attempt;
      if (t - last_aging_charge[bank] >= aging_interval && aging_possible(bank, t, t)) begin
        last_aging_charge[bank] = t;
        t++;
      end
      if (selection_conflict(bank, t, t))
        t++;
      if (t - last_aging_charge[bank] >= aging_interval && aging_possible(bank, t, t)) begin
        last_aging_charge[bank] = t;
        t++;
      end
      return t - attempt;
    endfunction

    function void update_feedback_chain();
      int previous;
      int attempt;
      int worst;
      int bank;
      int last_aging_charge[BANKS];
      foreach (last_aging_charge[b])
        last_aging_charge[b] = NEVER;
      previous = chain_previous_latest;
      for (int i = chain_settled; i < feedback_log.size(); i++) begin
        bank = feedback_log[i].bank;
        attempt = feedback_log[i].accept_edge + 1;
        if (attempt < previous + 1)
          attempt = previous + 1;
        worst = attempt + feedback_delay(bank, attempt, last_aging_charge);
        if (attempt - 1 > feedback_log[i].accept_edge && attempt - 1 + feedback_delay(bank, attempt - 1, last_aging_charge) > worst)
          worst = attempt - 1 + feedback_delay(bank, attempt - 1, last_aging_charge);
        if (worst > feedback_log[i].accept_edge + 1 + FEEDBACK_LAG_LIMIT)
          worst = feedback_log[i].accept_edge + 1 + FEEDBACK_LAG_LIMIT;
        feedback_log[i].latest_access = worst;
        previous = worst;
      end
      while (chain_settled < feedback_log.size() &&
             feedback_log[chain_settled].latest_access + 4 < previous_lo - DECISION_TO_BANK_READ) begin
        chain_previous_latest = feedback_log[chain_settled].latest_access;
        chain_settled++;
      end
    endfunction

    // slot costs
    function bit may_be_nonzero(int group);
      if (!costs.exists(group))
        return 1'b0;
      if (costs[group].updates.size() > 0)
        return 1'b1;
      foreach (costs[group].bases[i])
        if (costs[group].bases[i] != '0)
          return 1'b1;
      return 1'b0;
    endfunction

    function void add_cost_update(int group, int slot, int delta, int edge_number, int index);
      group_costs record;
      cost_update_t update;
      if (!costs.exists(group)) begin
        if (delta == 0)
          return;
        record = new();
        record.bases.push_back('0);
        record.regime = regime;
        record.next_lap = first_lap(group, edge_number + 1);
        record.step_floor = first_step_after(group, edge_number + 1);
        costs[group] = record;
      end
      update.index = index;
      update.accept_edge = edge_number;
      update.slot = slot;
      update.delta = delta;
      costs[group].updates.push_back(update);
    endfunction

    function int first_lap(int group, int access_edge);
      aging_step_t step;
      int lap;
      lap = 0;
      forever begin
        step = aging_window(group, lap);
        if (step.latest >= access_edge)
          return lap;
        lap++;
      end
    endfunction

    // The step of a row falls on one of a few points an interval apart. A point before the group held a
    // cost would have aged zeros, so the first step that matters is the first point that can come after it.
    function longint first_step_after(int group, int access_edge);
      longint numerator;
      numerator = longint'(access_edge) - phase_latest - (group % BANKS);
      if (phase_latest == -NEVER)
        return -longint'(NEVER);
      return numerator <= 0 ? -((-numerator) / aging_interval) : (numerator + aging_interval - 1) / aging_interval;
    endfunction

    function aging_step_t aging_window(int group, int lap, longint step_floor = -longint'(NEVER));
      aging_step_t step;
      int row;
      int bank;
      longint first_step;
      longint last_step;
      longint earliest;
      longint latest;
      row = group / BANKS;
      bank = group % BANKS;
      first_step = ROWS * lap + row - row_offset_high;
      last_step = ROWS * lap + row - row_offset_low;
      if (first_step < step_floor && step_floor <= last_step)
        first_step = step_floor;
      earliest = phase_earliest + bank + first_step * aging_interval;
      latest = phase_latest == -NEVER ? -NEVER : phase_latest + bank + last_step * aging_interval;
      if (latest > -NEVER)
        latest = -NEVER;
      if (earliest > -NEVER)
        earliest = -NEVER;
      step.earliest = int'(earliest);
      step.latest = int'(latest);
      return step;
    endfunction

    function void extend_aging(group_costs record, int group, int horizon);
      aging_step_t step;
      if (record.regime != regime)
        bench_fail("model: cost record outlived its aging regime");
      forever begin
        step = aging_window(group, record.next_lap, record.step_floor);
        if (step.earliest + ACK_TO_DECISION > horizon)
          break;
        record.steps.push_back(step);
        record.next_lap++;
      end
    endfunction

    function int update_latest(cost_update_t update);
      return feedback_log[update.index].latest_access;
    endfunction

    // Walks every order of pending updates and aging steps that the timing allows and returns the cost rows
    // that a decision at the given edge may use. With fold set, it applies exactly the first update_count
    // updates and step_count steps instead.
    function void enumerate_states(group_costs record, cost_vector_t base, int decision_edge, bit fold,
                                   int update_count, int step_count, ref cost_vector_t results[$]);
      bit [79:0] visited[bit [79:0]];
      bit [79:0] key;
      int stack_update[$];
      int stack_step[$];
      cost_vector_t stack_costs[$];
      bit found[cost_vector_t];
      int i;
      int j;
      cost_vector_t current;
      int updates;
      int steps;
      bit can_stop;
      results.delete();
      updates = fold ? update_count : record.updates.size();
      steps = fold ? step_count : record.steps.size();
      stack_update.push_back(0);
      stack_step.push_back(0);
      stack_costs.push_back(base);
      while (stack_update.size() > 0) begin
        i = stack_update.pop_back();
        j = stack_step.pop_back();
        current = stack_costs.pop_back();
        key = {i[15:0], j[7:0], current};
        if (visited.exists(key))
          continue;
        visited[key] = 1'b1;

        // stop here
        if (fold)
          can_stop = i == updates && j == steps;
        else
          can_stop = (i == updates || update_latest(record.updates[i]) + ACK_TO_DECISION > decision_edge) &&
                     (j == steps || record.steps[j].latest + ACK_TO_DECISION > decision_edge);
        if (can_stop && !found.exists(current)) begin
          found[current] = 1'b1;
          results.push_back(current);
        end

        // next update
        if (i < updates &&
            (fold || record.updates[i].accept_edge + 1 + ACK_TO_DECISION <= decision_edge) &&
            (j == steps || record.updates[i].accept_edge + 1 < record.steps[j].latest)) begin
          stack_update.push_back(i + 1);
          stack_step.push_back(j);
          stack_costs.push_back(fold_feedback(current, record.updates[i].slot, record.updates[i].delta));
        end

        // next aging step
        if (j < steps &&
            (fold || record.steps[j].earliest + ACK_TO_DECISION <= decision_edge) &&
            (i == updates || record.steps[j].earliest < update_latest(record.updates[i]))) begin
          stack_update.push_back(i);
          stack_step.push_back(j + 1);
          stack_costs.push_back(age_row(current));
        end
      end
    endfunction

    function void fold_group(group_costs record, int group, int settled_edge);
      int update_count;
      int step_count;
      bit changed;
      cost_vector_t next_bases[$];
      cost_vector_t results[$];
      bit found[cost_vector_t];

      update_count = 0;
      while (update_count < record.updates.size() &&
             update_latest(record.updates[update_count]) + ACK_TO_DECISION <= settled_edge)
        update_count++;
      step_count = 0;
      while (step_count < record.steps.size() && record.steps[step_count].latest + ACK_TO_DECISION <= settled_edge)
        step_count++;

      // keep only a closed prefix, so that nothing left behind can come before what is folded
      do begin
        changed = 1'b0;
        if (step_count > 0 && update_count < record.updates.size() &&
            record.updates[update_count].accept_edge + 1 < record.steps[step_count - 1].latest) begin
          step_count--;
          changed = 1'b1;
        end
        if (update_count > 0 && step_count < record.steps.size() &&
            record.steps[step_count].earliest < update_latest(record.updates[update_count - 1])) begin
          update_count--;
          changed = 1'b1;
        end
      end while (changed);
      if (update_count == 0 && step_count == 0)
        return;

      foreach (record.bases[b]) begin
        enumerate_states(record, record.bases[b], 0, 1'b1, update_count, step_count, results);
        foreach (results[r])
          if (!found.exists(results[r])) begin
            found[results[r]] = 1'b1;
            next_bases.push_back(results[r]);
          end
      end
      if (next_bases.size() == 0)
        bench_fail($sformatf("model: no cost state left for group %0d", group));
      if (next_bases.size() > BASE_LIMIT)
        bench_fail($sformatf("model: group %0d has %0d possible cost rows; the stimulus leaves its order of updates and aging open",
                             group, next_bases.size()));
      record.bases = next_bases;
      if (record.bases.size() > largest_base_count)
        largest_base_count = record.bases.size();
      repeat (update_count)
        void'(record.updates.pop_front());
      repeat (step_count)
        void'(record.steps.pop_front());
    endfunction

    // selection
    function void check_selection(descriptor_t descriptor, int lo, int hi);
      group_costs record;
      bit matched;
      int candidates;
      string allowed;
      bit base_matched[$];
      int group;

      group = descriptor.group;
      update_feedback_chain();
      record = costs.exists(group) ? costs[group] : null;
      if (record != null && lo == hi)
        foreach (record.updates[i]) begin
          if (record.updates[i].accept_edge + 5 == lo)
            decisions_five_after_ack++;
          if (record.updates[i].accept_edge + 6 == lo && update_latest(record.updates[i]) + ACK_TO_DECISION <= lo)
            decisions_six_after_ack++;
        end
      if (record != null) begin
        extend_aging(record, group, hi);
        fold_group(record, group, lo);
      end
      evaluate_selection(descriptor, record, lo, hi, 1'b0, matched, candidates, base_matched, allowed);
      if (group == trace_group) begin
        evaluate_selection(descriptor, record, lo, hi, 1'b1, matched, candidates, base_matched, allowed);
        $display("trace: %s took slot %0d, window %0d to %0d, allowed:%s", where(), descriptor.slot, lo, hi, allowed);
        if (record != null)
          foreach (record.updates[i])
            $display("trace:   pending update accepted %0d latest access %0d slot %0d delta %0d",
                     record.updates[i].accept_edge, update_latest(record.updates[i]), record.updates[i].slot,
                     record.updates[i].delta);
        if (record != null)
          foreach (record.steps[i])
            $display("trace:   pending aging step %0d to %0d", record.steps[i].earliest, record.steps[i].latest);
        if (record != null)
          foreach (record.bases[i])
            $display("trace:   base %s", cost_text(record.bases[i]));
        $display("trace:   phase %0d to %0d, interval %0d, row offset %0d to %0d, next lap %0d", phase_earliest,
                 phase_latest, aging_interval, row_offset_low, row_offset_high, record == null ? -1 : record.next_lap);
      end
      checked_decisions++;
      if (candidates == 1)
        exact_decisions++;
      if (!matched) begin
        evaluate_selection(descriptor, record, lo, hi, 1'b1, matched, candidates, base_matched, allowed);
        bench_fail($sformatf("%s: group %0d took slot %0d via %0d link %0d; pointer %0d, decision window edges %0d to %0d, allowed:%s",
                             where(), group, descriptor.slot, descriptor.via, descriptor.link,
                             descriptor_count % SLOTS, lo, hi, allowed));
      end

      // keep the cost rows that explain what was seen
      if (record != null) begin
        cost_vector_t kept[$];
        foreach (record.bases[b])
          if (base_matched[b])
            kept.push_back(record.bases[b]);
        record.bases = kept;
        if (record.updates.size() == 0 && record.bases.size() == 1 && record.bases[0] == '0)
          costs.delete(group);
      end
      if (descriptor_count % 256 == 255)
        prune_loads();
    endfunction

    function void evaluate_selection(descriptor_t descriptor, group_costs record, int lo, int hi, bit describe,
                                     output bit matched, output int candidates, ref bit base_matched[$],
                                     output string allowed);
      int group;
      int pointer;
      int breakpoints[$];
      bit breakpoint_seen[int];
      config_version_t window_configs[$];
      config_version_t segment_configs[$];
      bit link_needed[LINKS];
      cost_vector_t states[$];
      int segment_end;
      int decision_edge;
      int link_loads[LINKS];
      int unsigned slot_loads[SLOTS];
      int slot;
      int via;
      int link;
      int outcome_key;
      bit outcome_seen[int];
      cost_vector_t zero_costs[$];

      group = descriptor.group;
      pointer = descriptor_count % SLOTS;
      matched = 1'b0;
      candidates = 0;
      allowed = "";
      base_matched.delete();
      if (record != null)
        foreach (record.bases[b])
          base_matched.push_back(1'b0);

      // breakpoints of the decision window
      configs_between(time_of(lo - 6), time_of(hi), window_configs);
      foreach (link_needed[l])
        link_needed[l] = 1'b0;
      foreach (window_configs[c])
        for (int s = 0; s < SLOTS; s++)
          link_needed[link_of(group, s, window_configs[c].seed)] = 1'b1;
      breakpoints.push_back(lo);
      breakpoint_seen[lo] = 1'b1;
      if (hi > lo) begin
        foreach (link_needed[l])
          if (link_needed[l])
            foreach (load_changes[l][i])
              add_breakpoint(load_changes[l][i].edge_number + LOAD_TO_DECISION, lo, hi, breakpoints, breakpoint_seen);
        if (record != null) begin
          foreach (record.updates[i]) begin
            add_breakpoint(record.updates[i].accept_edge + 1 + ACK_TO_DECISION, lo, hi, breakpoints, breakpoint_seen);
            add_breakpoint(update_latest(record.updates[i]) + ACK_TO_DECISION, lo, hi, breakpoints, breakpoint_seen);
          end
          foreach (record.steps[i]) begin
            add_breakpoint(record.steps[i].earliest + ACK_TO_DECISION, lo, hi, breakpoints, breakpoint_seen);
            add_breakpoint(record.steps[i].latest + ACK_TO_DECISION, lo, hi, breakpoints, breakpoint_seen);
          end
        end
        breakpoints.sort();
      end
      if (breakpoints.size() > 4096)
        bench_fail($sformatf("%s: model: decision window [%0d, %0d] too open to check", where(), lo, hi));

      zero_costs.push_back('0);
      foreach (breakpoints[k]) begin
        decision_edge = breakpoints[k];
        segment_end = k + 1 < breakpoints.size() ? breakpoints[k + 1] - 1 : hi;
        configs_between(time_of(decision_edge - 6), time_of(segment_end), segment_configs);
        foreach (link_needed[l])
          if (link_needed[l])
            link_loads[l] = load_at(l, decision_edge - LOAD_TO_DECISION);
        for (int b = 0; b < (record == null ? 1 : record.bases.size()); b++) begin
          if (record == null)
            states = zero_costs;
          else
            enumerate_states(record, record.bases[b], decision_edge, 1'b0, 0, 0, states);
          // The seed is used at the hash and the bias at the sums, so a decision in a change may mix them.
          foreach (states[s])
            foreach (segment_configs[c])
            foreach (segment_configs[c2]) begin
              for (int k2 = 0; k2 < SLOTS; k2++)
                slot_loads[k2] = link_loads[link_of(group, k2, segment_configs[c].seed)];
              slot = cheapest_slot(states[s], slot_loads, segment_configs[c2].bias, pointer);
              via = via_of(group, slot, segment_configs[c].seed);
              link = link_of(group, slot, segment_configs[c].seed);
              outcome_key = (slot << 16) | (via << 6) | link;
              if (!outcome_seen.exists(outcome_key)) begin
                outcome_seen[outcome_key] = 1'b1;
                candidates++;
                if (describe && candidates <= 6)
                  allowed = {allowed, $sformatf(" slot %0d via %0d link %0d (edge %0d, costs %s, loads %0d %0d %0d %0d %0d %0d %0d %0d, bias %0d, seed %0d);",
                                                slot, via, link, decision_edge, cost_text(states[s]), slot_loads[0],
                                                slot_loads[1], slot_loads[2], slot_loads[3], slot_loads[4],
                                                slot_loads[5], slot_loads[6], slot_loads[7],
                                                segment_configs[c2].bias, segment_configs[c].seed)};
              end
              if (slot == descriptor.slot && via == descriptor.via && link == descriptor.link) begin
                matched = 1'b1;
                if (record != null)
                  base_matched[b] = 1'b1;
              end
            end
        end
      end
    endfunction

    function void add_breakpoint(int edge_number, int lo, int hi, ref int breakpoints[$], ref bit seen[int]);
      if (edge_number <= lo || edge_number > hi || seen.exists(edge_number))
        return;
      seen[edge_number] = 1'b1;
      breakpoints.push_back(edge_number);
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      foreach (id_outstanding[id])
        count += id_outstanding[id];
      return count;
    endfunction

    // end of run
    function void final_checks();
      if (expected.size() != 0)
        bench_fail($sformatf("%0d commands still expect descriptors at the end of the run", expected.size()));
      if (completions.size() != 0)
        bench_fail($sformatf("%0d completions still expected at the end of the run", completions.size()));
    endfunction

  endclass

endpackage
