// Self-checking top-level testbench of Hiiumaa-ASE

`timescale 1ns / 1ps

module hiiumaa_tb;
  import hiiumaa_model_pkg::*;

  // run options
  string test_name;
  int seed;
  real ref_period_ns;
  real run_limit_ns;
  hiiumaa_model model;
  random_source random;
  random_source north_random;
  random_source east_random;
  random_source register_random;

  // clocks
  logic ref_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_clock_on = 0;

  // ports
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  wire core_clk_north;
  wire core_clk_east;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [127:0] cmd_data = '0;
  wire cpl_valid;
  logic cpl_ready = 1'b0;
  wire [63:0] cpl_data;
  wire chk_valid;
  logic chk_ready = 1'b0;
  wire [127:0] chk_data;
  logic ack_valid = 1'b0;
  wire ack_ready;
  logic [63:0] ack_data = '0;
  logic ll_valid = 1'b0;
  logic [31:0] ll_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  hiiumaa dut (
    .ref_clk        (ref_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .core_clk_north (core_clk_north),
    .core_clk_east  (core_clk_east),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .chk_valid      (chk_valid),
    .chk_ready      (chk_ready),
    .chk_data       (chk_data),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .ll_valid       (ll_valid),
    .ll_data        (ll_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  wire register_clock = scan_mode ? scan_clk : reg_clk;

  // The register and scan clocks start off the core clock's 0.625 ns grid, so no two asynchronous edges coincide.
  initial begin
    string text;
    ref_period_ns = 10.0;
    if ($value$plusargs("period_ns=%s", text))
      ref_period_ns = text.atoreal();
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #0.13;
    forever begin
      wait (scan_clock_on);
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // failures
  function automatic void fail(string message);
    bench_fail($sformatf("%0.3f ns: %s", $realtime, message));
  endfunction

  // run state seen by the agents
  bit core_in_reset = 1'b1;
  bit outputs_judged = 0;
  bit register_in_reset = 1'b1;
  bit ready_reported = 0;
  bit ack_ready_reported = 0;
  int ack_ready_wait = 0;
  int edge_count = 0;
  int north_edges = 0;

  typedef enum int {
    EVENT_READY,
    EVENT_COMMAND,
    EVENT_COMPLETION_TAKEN,
    EVENT_COMPLETION_SEEN,
    EVENT_CHK_STALL,
    EVENT_DESCRIPTOR_TAKEN,
    EVENT_ACK,
    EVENT_LOAD,
    EVENT_DESCRIPTOR_SEEN
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int edge_number;
    logic [127:0] data;
    bit flag;
  } event_t;

  event_t north_events[$];
  event_t east_events[$];

  function automatic void post(ref event_t events[$], input event_kind_t kind, input int edge_number,
                               input logic [127:0] data, input bit flag);
    event_t item;
    item.kind = kind;
    item.edge_number = edge_number;
    item.data = data;
    item.flag = flag;
    events.push_back(item);
  endfunction

  // traffic totals
  longint chunks_taken = 0;
  longint acks_taken = 0;
  longint completions_taken = 0;

  // command source
  int generator_mode = 0;
  int phase_pair = 0;
  int phase_chunks = 0;
  int phase_length = 32;
  command_t command_queue[$];
  int chunk_banks[$];
  bit command_source_on = 1'b1;
  int cmd_offer_per_thousand = 1000;
  int cpl_ready_per_thousand = 1000;
  bit cpl_hold = 0;

  // north samples, taken before each edge
  bit north_sample_valid = 0;
  bit north_cmd_valid = 0;
  bit north_cmd_ready = 0;
  logic [127:0] north_cmd_data = '0;
  bit north_cpl_valid = 0;
  bit north_cpl_ready = 0;
  logic [63:0] north_cpl_data = '0;
  bit cmd_taken = 0;
  bit cpl_taken = 0;

  always @(posedge core_clk_north) begin
    north_edges++;
    cmd_taken = north_sample_valid && north_cmd_valid && north_cmd_ready;
    cpl_taken = north_sample_valid && north_cpl_valid && north_cpl_ready;
    if (cmd_taken)
      post(north_events, EVENT_COMMAND, north_edges, north_cmd_data, 1'b0);
    if (cpl_taken) begin
      post(north_events, EVENT_COMPLETION_TAKEN, north_edges, 128'(north_cpl_data), 1'b0);
      completions_taken++;
    end
  end

  always @(negedge core_clk_north) begin
    // background commands
    while (generator_mode != 0 && command_queue.size() < 6)
      send_command(phased_command(generator_mode == 2));

    // completions
    if (cpl_valid && outputs_judged) begin
      if (north_sample_valid && north_cpl_valid && !cpl_taken) begin
        if (cpl_data !== north_cpl_data)
          fail($sformatf("cpl_data changed from %h to %h while cpl_valid waited for cpl_ready", north_cpl_data, cpl_data));
      end else
        post(north_events, EVENT_COMPLETION_SEEN, north_edges, 128'(cpl_data), 1'b0);
    end else if (north_sample_valid && north_cpl_valid && !cpl_taken && !core_in_reset)
      fail("cpl_valid fell before its completion was taken");

    // readiness
    if (cmd_ready && outputs_judged && !core_in_reset && !ready_reported) begin
      ready_reported = 1'b1;
      post(north_events, EVENT_READY, north_edges, '0, 1'b0);
    end

    // commands
    if (cmd_taken) begin
      void'(command_queue.pop_front());
      cmd_valid = 1'b0;
    end
    if (!cmd_valid && command_source_on && command_queue.size() > 0 && north_random.chance(cmd_offer_per_thousand)) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
    end

    // completions taken
    cpl_ready = !cpl_hold && north_random.chance(cpl_ready_per_thousand);

    north_sample_valid = !core_in_reset && outputs_judged;
    north_cmd_valid = cmd_valid;
    north_cmd_ready = cmd_ready;
    north_cmd_data = cmd_data;
    north_cpl_valid = cpl_valid;
    north_cpl_ready = cpl_ready;
    north_cpl_data = cpl_data;
    cmd_taken = 1'b0;
    cpl_taken = 1'b0;
  end

  // fabric model
  typedef struct {
    acknowledgment_t word;
    int due;
  } pending_ack_t;

  typedef struct {
    acknowledgment_t word;
    int gap;
  } injected_ack_t;

  pending_ack_t pending_acks[$];
  injected_ack_t injected_acks[$];
  bit fabric_on = 1'b1;
  bit ack_hold = 0;
  bit ack_in_order = 0;
  bit ack_bank_avoid = 0;
  int ack_latency_low = 48;
  int ack_latency_high = 120;
  int ack_send_per_thousand = 1000;
  int ecn_per_thousand = 20;
  int ecn_slot = -1;
  int rtt_per_thousand[4] = '{600, 250, 100, 50};
  int ack_pick_spread = 8;
  int chk_ready_per_thousand = 1000;
  bit chk_hold = 0;
  int ll_per_thousand = 0;
  int ll_load_high = 40;
  link_load_t ll_queue[$];
  int seen_edges[$];
  int group_seen_edge[int];
  descriptor_t taken_descriptors[$];
  bit ecn_block = 0;

  // ECN marks pause around a change of ECN_WEIGHT, because the core takes the new weight at a time the
  // specification leaves open.
  int ecn_pauses = 0;

  function automatic acknowledgment_t acknowledge(descriptor_t descriptor);
    acknowledgment_t ack;
    int roll;
    ack.reserved = 20'(east_random.next());
    ack.id = descriptor.id;
    ack.generation = descriptor.generation;
    ack.epoch = descriptor.epoch;
    ack.index = descriptor.index;
    ack.last = descriptor.last;
    ack.group = descriptor.group;
    ack.slot = descriptor.slot;
    ack.ecn = east_random.chance(ecn_per_thousand) && model.ecn_weight_settled($realtime) &&
              (ecn_slot < 0 || ecn_slot == descriptor.slot);
    roll = east_random.below(1000);
    ack.rtt = 0;
    for (int bucket = 0; bucket < 4; bucket++) begin
      if (roll < rtt_per_thousand[bucket]) begin
        ack.rtt = bucket;
        break;
      end
      roll -= rtt_per_thousand[bucket];
    end
    return ack;
  endfunction

  // banks of the selections about to read their cost rows
  function automatic bit bank_busy(int bank);
    for (int position = 3; position <= 9; position++)
      if (position < chunk_banks.size() && chunk_banks[position] == bank)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit next_ack(output acknowledgment_t ack);
    int eligible[$];
    int choice;
    if (injected_acks.size() > 0) begin
      if (injected_acks[0].gap > 0) begin
        injected_acks[0].gap--;
        return 1'b0;
      end
      ack = injected_acks.pop_front().word;
      ack.ecn = ack.ecn && !ecn_block && ecn_pauses == 0;
      return 1'b1;
    end
    if (ack_hold || !east_random.chance(ack_send_per_thousand))
      return 1'b0;
    for (int i = 0; i < pending_acks.size() && eligible.size() < ack_pick_spread; i++) begin
      if (pending_acks[i].due > edge_count) begin
        if (ack_in_order)
          break;
        continue;
      end
      if (ack_bank_avoid && bank_busy(pending_acks[i].word.group % BANKS)) begin
        if (ack_in_order)
          break;
        continue;
      end
      eligible.push_back(i);
      if (ack_in_order)
        break;
    end
    if (eligible.size() == 0)
      return 1'b0;
    choice = eligible[east_random.below(eligible.size())];
    ack = pending_acks[choice].word;
    ack.ecn = ack.ecn && !ecn_block && ecn_pauses == 0 && model.ecn_weight_settled($realtime);
    pending_acks.delete(choice);
    return 1'b1;
  endfunction

  // east samples, taken before each edge
  bit east_sample_valid = 0;
  bit east_chk_valid = 0;
  bit east_chk_ready = 0;
  logic [127:0] east_chk_data = '0;
  bit east_ack_valid = 0;
  bit east_ack_ready = 0;
  logic [63:0] east_ack_data = '0;
  bit east_ll_valid = 0;
  logic [31:0] east_ll_data = '0;
  bit chk_taken = 0;
  bit ack_taken = 0;
  int last_ack_edge = 0;

  // The model takes the events of the last edge first, so both interfaces have sampled it.
  always @(posedge core_clk_east) begin
    process_events();
    edge_count++;
    model.note_edge(edge_count, $realtime);
    if (!outputs_judged && model.clock_started && edge_count >= model.first_edge + 4)
      outputs_judged = 1'b1;
    chk_taken = east_sample_valid && east_chk_valid && east_chk_ready;
    ack_taken = east_sample_valid && east_ack_valid && east_ack_ready;
    if (east_sample_valid && !east_chk_ready)
      post(east_events, EVENT_CHK_STALL, edge_count, '0, 1'b0);
    if (chk_taken) begin
      post(east_events, EVENT_DESCRIPTOR_TAKEN, edge_count, east_chk_data, 1'b0);
      chunks_taken++;
    end
    if (ack_taken) begin
      post(east_events, EVENT_ACK, edge_count, 128'(east_ack_data), 1'b0);
      acks_taken++;
      last_ack_edge = edge_count;
    end
    if (east_sample_valid && east_ll_valid)
      post(east_events, EVENT_LOAD, edge_count, 128'(east_ll_data), 1'b0);
  end

  always @(negedge core_clk_east) begin
    acknowledgment_t ack;
    pending_ack_t pending;
    link_load_t word;
    descriptor_t seen_descriptor;

    // descriptors
    if (chk_valid && outputs_judged) begin
      if (east_sample_valid && east_chk_valid && !chk_taken) begin
        if (chk_data !== east_chk_data)
          fail($sformatf("chk_data changed from %h to %h while chk_valid waited for chk_ready", east_chk_data, chk_data));
      end else begin
        post(east_events, EVENT_DESCRIPTOR_SEEN, edge_count, chk_data, !(east_sample_valid && east_chk_valid));
        seen_edges.push_back(edge_count);
        seen_descriptor = chk_data;
        group_seen_edge[seen_descriptor.group] = edge_count;
        if (chunk_banks.size() > 0)
          void'(chunk_banks.pop_front());
      end
    end else if (east_sample_valid && east_chk_valid && !chk_taken && !core_in_reset)
      fail("chk_valid fell before its descriptor was taken");

    // acknowledgments for descriptors taken
    if (chk_taken)
      taken_descriptors.push_back(descriptor_t'(east_chk_data));
    if (chk_taken && fabric_on) begin
      pending.word = acknowledge(descriptor_t'(east_chk_data));
      pending.due = edge_count + east_random.between(ack_latency_low, ack_latency_high);
      pending_acks.push_back(pending);
    end
    if (ack_taken)
      ack_valid = 1'b0;
    if (!ack_valid && next_ack(ack)) begin
      ack_valid = 1'b1;
      ack_data = ack;
    end

    // ack_ready rises with cmd_ready
    if (ready_reported && !ack_ready_reported && !core_in_reset) begin
      if (ack_ready)
        ack_ready_reported = 1'b1;
      else if (++ack_ready_wait > 2)
        fail("ack_ready still low two cycles after cmd_ready rose at the end of a core reset");
    end

    // descriptors accepted
    chk_ready = !chk_hold && east_random.chance(chk_ready_per_thousand);

    // link loads
    ll_valid = 1'b0;
    if (ll_queue.size() > 0) begin
      ll_valid = 1'b1;
      ll_data = ll_queue.pop_front();
    end else if (ll_per_thousand > 0 && (model.ready || core_in_reset) && east_random.chance(ll_per_thousand)) begin
      word = link_load_t'(east_random.next());
      word.load = east_random.between(0, ll_load_high);
      ll_valid = 1'b1;
      ll_data = word;
    end

    east_sample_valid = !core_in_reset && outputs_judged;
    east_chk_valid = chk_valid;
    east_chk_ready = chk_ready;
    east_chk_data = chk_data;
    east_ack_valid = ack_valid;
    east_ack_ready = ack_ready;
    east_ack_data = ack_data;
    east_ll_valid = ll_valid;
    east_ll_data = ll_data;
    chk_taken = 1'b0;
    ack_taken = 1'b0;
  end

  function automatic void process_events();
    event_t item;
    if (north_edges != edge_count && north_edges != edge_count + 1)
      fail($sformatf("core_clk_north has %0d rising edges and core_clk_east %0d", north_edges, edge_count));
    while (north_events.size() > 0) begin
      item = north_events.pop_front();
      case (item.kind)
        EVENT_READY: model.core_ready(item.edge_number);
        EVENT_COMMAND: model.command_accepted(item.edge_number, command_t'(item.data));
        EVENT_COMPLETION_TAKEN: model.completion_taken(item.edge_number, completion_t'(item.data[63:0]));
        EVENT_COMPLETION_SEEN: model.completion_seen(item.edge_number, completion_t'(item.data[63:0]));
        default: ;
      endcase
    end
    while (east_events.size() > 0) begin
      item = east_events.pop_front();
      case (item.kind)
        EVENT_CHK_STALL: model.chk_stalled(item.edge_number);
        EVENT_DESCRIPTOR_TAKEN: model.descriptor_taken(item.edge_number);
        EVENT_ACK: model.acknowledgment_accepted(item.edge_number, acknowledgment_t'(item.data[63:0]));
        EVENT_LOAD: model.link_load_taken(item.edge_number, link_load_t'(item.data[31:0]));
        EVENT_DESCRIPTOR_SEEN: model.descriptor_seen(item.edge_number, descriptor_t'(item.data), item.flag);
        default: ;
      endcase
    end
  endfunction

  // port rules around resets
  function automatic void check_reset_outputs();
    if (!outputs_judged)
      return;
    if (core_in_reset && (cmd_ready || ack_ready || chk_valid || cpl_valid))
      fail($sformatf("handshake output high in core reset: cmd_ready %b ack_ready %b chk_valid %b cpl_valid %b",
                     cmd_ready, ack_ready, chk_valid, cpl_valid));
    if (!core_in_reset && !model.ready && !cmd_ready && (ack_ready || chk_valid || cpl_valid))
      fail($sformatf("handshake output high before the core was ready: ack_ready %b chk_valid %b cpl_valid %b",
                     ack_ready, chk_valid, cpl_valid));
    if (register_in_reset && reg_ack && $realtime > 20.0)
      fail("reg_ack high during the register port reset");
  endfunction

  // Both resets fall at 0.1 ns, so that the asynchronous clears see an edge. A clear fed from a
  // synchronizer that starts low sees none, so from a random start the handshake outputs are judged only
  // once the core clock has run a few edges after the power-up reset; every later reset is judged at once.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  always @(cmd_ready or ack_ready or chk_valid or cpl_valid or reg_ack or core_in_reset or register_in_reset or
           outputs_judged)
    if ($realtime >= 1.0)
      check_reset_outputs();

  // register port
  bit register_outstanding = 0;

  always @(negedge register_clock) begin
    if (reg_ack && !register_outstanding && !register_in_reset)
      fail("reg_ack with no access pending");
  end

  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output real start_ns, output real ack_ns);
    int cycles;
    @(negedge register_clock);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'(register_random.next());
    register_outstanding = 1'b1;
    start_ns = $realtime;
    cycles = 0;
    do begin
      @(negedge register_clock);
      cycles++;
      if (cycles > 200)
        fail($sformatf("no reg_ack for the access to address %h", address));
    end while (!reg_ack);
    read_data = reg_rdata;
    ack_ns = $realtime;
    @(negedge register_clock);
    if (reg_ack)
      fail($sformatf("reg_ack stayed high for more than one cycle at address %h", address));
    reg_req = 1'b0;
    reg_we = 1'b0;
    register_outstanding = 1'b0;
  endtask

  task automatic register_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    real start_ns;
    real ack_ns;
    if (address == ADDRESS_ECN_WEIGHT) begin
      ecn_pauses++;
      #20.0;
    end
    register_access(1'b1, address, data, unused, start_ns, ack_ns);
    model.register_write(address, data, start_ns, ack_ns);
    if (address == ADDRESS_ECN_WEIGHT)
      fork
        begin
          #(16 * model.register_period_ns + 30.0);
          ecn_pauses--;
        end
      join_none
  endtask

  task automatic register_read(input bit [7:0] address, output bit [31:0] value);
    real start_ns;
    real ack_ns;
    bit [31:0] expected;
    register_access(1'b0, address, '0, value, start_ns, ack_ns);
    if (model.expected_register(address, expected) && value !== expected)
      fail($sformatf("register %h read %h, expected %h", address, value, expected));
  endtask

  task automatic register_check(input bit [7:0] address);
    bit [31:0] value;
    register_read(address, value);
  endtask

  // An access that a register port reset may cut short; aborted is set when it was.
  task automatic register_access_tolerant(input bit write, input bit [7:0] address, input bit [31:0] data,
                                          output bit [31:0] read_data, output bit aborted);
    real start_ns;
    @(negedge register_clock);
    aborted = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    register_outstanding = 1'b1;
    start_ns = $realtime;
    do begin
      @(negedge register_clock);
      if (register_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if ($realtime - start_ns > 2000.0)
        fail($sformatf("no reg_ack for the access to address %h", address));
    end while (!reg_ack);
    read_data = reg_rdata;
    if (!aborted) begin
      if (write)
        model.register_write(address, data, start_ns, $realtime);
      @(negedge register_clock);
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    register_outstanding = 1'b0;
  endtask

  task automatic status_expect(input int bit_index, input bit value, input real within_ns, input string what);
    bit [31:0] status;
    real deadline;
    deadline = $realtime + within_ns;
    forever begin
      status_read(status);
      if (status[bit_index] == value)
        break;
      if ($realtime > deadline)
        fail($sformatf("STATUS[%0d] read %0d %s", bit_index, status[bit_index], what));
    end
  endtask

  task automatic status_read(output bit [31:0] value);
    register_read(ADDRESS_STATUS, value);
    if (value[31:5] !== '0)
      fail($sformatf("STATUS reserved bits read %h", value));
  endtask

  // resets
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    #0.05;
    core_reset_hold(1'b1);
  endtask

  function automatic void core_reset_hold(bit by_pin);
    process_events();
    outputs_judged = 1'b1;
    core_in_reset = 1'b1;
    north_sample_valid = 1'b0;
    east_sample_valid = 1'b0;
    ready_reported = 1'b0;
    ack_ready_reported = 1'b0;
    ack_ready_wait = 0;
    model.core_reset_asserted(by_pin);
    model.register_held = by_pin;
    chunk_banks.delete();
    foreach (command_queue[i])
      for (int chunk = 0; chunk <= command_queue[i].last; chunk++)
        chunk_banks.push_back(command_queue[i].group % BANKS);
    seen_edges.delete();
  endfunction

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    model.register_held = 1'b0;
    model.core_reset_released();
  endtask

  task automatic register_reset_assert();
    reg_rst_n = 1'b0;
    #0.05;
    register_in_reset = 1'b1;
    model.register_reset_asserted($realtime - 0.05);
  endtask

  task automatic register_reset_release();
    reg_rst_n = 1'b1;
    register_in_reset = 1'b0;
    model.register_reset_released($realtime);
  endtask

  task automatic wait_ready();
    real deadline;
    deadline = $realtime + 6000.0;
    while (!model.ready) begin
      #10.0;
      if ($realtime > deadline)
        fail("the core did not become ready within 6 us of its reset");
    end
  endtask

  task automatic wait_clock_stopped();
    do
      #20.0;
    while ($realtime - model.time_of(model.last_edge) < 15.0);
  endtask

  function automatic real measured_core_period();
    int last;
    last = model.last_edge;
    return (model.time_of(last) - model.time_of(last - 16)) / 16.0;
  endfunction

  function automatic acknowledgment_t make_ack(descriptor_t descriptor, bit ecn, int rtt);
    acknowledgment_t ack;
    ack = acknowledgment_t'(east_random.next());
    ack.id = descriptor.id;
    ack.generation = descriptor.generation;
    ack.epoch = descriptor.epoch;
    ack.index = descriptor.index;
    ack.last = descriptor.last;
    ack.group = descriptor.group;
    ack.slot = descriptor.slot;
    ack.ecn = ecn;
    ack.rtt = rtt;
    return ack;
  endfunction

  // an acknowledgment that only moves a cost: its generation never matches, so the tracker drops it as stale
  function automatic acknowledgment_t cost_ack(int group, int slot, bit ecn, int rtt);
    acknowledgment_t ack;
    ack = acknowledgment_t'(east_random.next());
    ack.id = random.below(MESSAGES);
    ack.generation = (model.id_generation[ack.id] + 8) % GENERATIONS;
    ack.epoch = model.epoch;
    ack.last = 0;
    ack.index = 0;
    ack.group = group;
    ack.slot = slot;
    ack.ecn = ecn;
    ack.rtt = rtt;
    return ack;
  endfunction

  // an acknowledgment sent after the given number of idle cycles on ack_valid
  function automatic void inject(acknowledgment_t ack, int gap = 0);
    injected_ack_t item;
    item.word = ack;
    item.gap = gap;
    injected_acks.push_back(item);
  endfunction

  task automatic wait_acks_sent();
    int waited;
    waited = 0;
    while (injected_acks.size() > 0 || ack_valid) begin
      wait_edges(1);
      waited++;
      if (waited > 5000)
        fail("acknowledgments were not taken");
    end
  endtask

  // Waits past the model's step for each edge, so that conditions read after it are settled.
  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk_east);
    #0.05;
  endtask

  // stimulus
  function automatic command_t make_command(int group, int last);
    command_t command;
    command = command_t'({random.next(), random.next()});
    command.group = group;
    command.last = last;
    return command;
  endfunction

  function automatic void send_command(command_t command);
    command_queue.push_back(command);
    for (int chunk = 0; chunk <= command.last; chunk++)
      chunk_banks.push_back(command.group % BANKS);
  endfunction

  function automatic void send_load(int link, int load);
    link_load_t word;
    word = link_load_t'(random.next());
    word.link = link;
    word.load = load;
    ll_queue.push_back(word);
  endfunction

  function automatic int message_last();
    int roll;
    roll = random.below(100);
    if (roll < 30) return 0;
    if (roll < 45) return 1;
    if (roll < 65) return 3;
    if (roll < 80) return 7;
    if (roll < 90) return 15;
    if (roll < 95) return 31;
    return 63;
  endfunction

  // Commands come in phases, each on one pair of banks, so the fabric can return acknowledgments on the
  // other banks while the selector reads.
  function automatic command_t phased_command(bit single);
    int group;
    int last;
    group = random.below(ROWS) * BANKS + 2 * phase_pair + random.below(2);
    last = single ? 0 : message_last();
    phase_chunks += last + 1;
    if (phase_chunks >= phase_length) begin
      phase_chunks = 0;
      phase_pair = (phase_pair + 1) % 4;
    end
    return make_command(group, last);
  endfunction

  // drains every queue
  task automatic quiesce();
    int waited;
    generator_mode = 0;
    ll_per_thousand = 0;
    waited = 0;
    while (command_queue.size() > 0 || cmd_valid || model.expected.size() > 0 ||
           model.taken_count != model.descriptor_count || pending_acks.size() > 0 || injected_acks.size() > 0 ||
           ack_valid || model.completions.size() > 0 || cpl_valid || ll_queue.size() > 0 ||
           (fabric_on && !ack_hold && model.outstanding_count() > 0)) begin
      wait_edges(1);
      waited++;
      if (waited > 200000)
        fail($sformatf("traffic did not drain: %0d commands queued, %0d expected, %0d descriptors shown and %0d taken, %0d acks pending, %0d completions expected",
                       command_queue.size(), model.expected.size(), model.descriptor_count, model.taken_count,
                       pending_acks.size(), model.completions.size()));
    end
    wait_edges(64);
  endtask

  // A back-to-back stream of one-chunk commands to one group loses one cycle each time its bank ages, which
  // shows the aging counter's phase.
  task automatic calibrate_aging();
    int bank;
    int group;
    int count;
    int first_descriptor;
    int first_command;
    int gap;
    int step_edges[$];
    int saved_ecn;
    int saved_rtt[4];
    int waited;
    if (model.aging_interval > 512)
      return;
    quiesce();
    bank = random.below(BANKS);
    group = random.below(ROWS) * BANKS + bank;
    count = 2 * model.aging_interval + 24;
    saved_ecn = ecn_per_thousand;
    saved_rtt = rtt_per_thousand;
    ecn_per_thousand = 0;
    rtt_per_thousand = '{1000, 0, 0, 0};
    ack_hold = 1'b1;
    chk_hold = 1'b0;
    chk_ready_per_thousand = 1000;
    first_descriptor = model.descriptor_count;
    first_command = model.command_count;
    for (int i = 0; i < count; i++)
      send_command(make_command(group, 0));
    waited = 0;
    while (model.descriptor_count < first_descriptor + count) begin
      wait_edges(1);
      waited++;
      if (waited > 4 * count + 100)
        fail("calibration stream did not come through");
    end
    for (int i = 1; i < count; i++) begin
      if (model.accept_edges[first_command + i] != model.accept_edges[first_command + i - 1] + 1)
        continue;
      gap = seen_edges[first_descriptor + i] - seen_edges[first_descriptor + i - 1];
      if (gap == 2)
        step_edges.push_back(seen_edges[first_descriptor + i] - 6);
      else if (gap != 1)
        fail($sformatf("one-chunk stream to group %0d stopped for %0d cycles at edge %0d with its bank free",
                       group, gap - 1, seen_edges[first_descriptor + i]));
    end
    for (int i = 1; i < step_edges.size(); i++)
      if (step_edges[i] - step_edges[i - 1] != model.aging_interval)
        fail($sformatf("one-chunk stream to group %0d paused at edges %0d and %0d, not one aging interval (%0d) apart",
                       group, step_edges[i - 1] + 6, step_edges[i] + 6, model.aging_interval));
    if (step_edges.size() < 2)
      fail($sformatf("one-chunk stream to group %0d over %0d cycles paused %0d times for aging, expected at least 2",
                     group, count, step_edges.size()));
    model.aging_phase_learned(bank, step_edges[0]);
    ack_hold = 1'b0;
    quiesce();
    ecn_per_thousand = saved_ecn;
    rtt_per_thousand = saved_rtt;
  endtask

  // snapshot of the counters through the register port
  task automatic check_counters(bit exact);
    bit [31:0] status;
    bit [31:0] value;
    real ack_ns;
    real start_ns;
    bit [31:0] unused;
    int write_edge;
    int done_edge;
    longint unsigned low;
    longint unsigned high;
    write_edge = edge_count;
    register_access(1'b1, ADDRESS_SNAPSHOT, 32'h1, unused, start_ns, ack_ns);
    forever begin
      status_read(status);
      if (!status[STATUS_SNAPSHOT_BUSY])
        break;
      if ($realtime - ack_ns > 17 * model.register_period_ns + 20.0)
        fail("STATUS[3] stayed set longer than 16 reg_clk cycles after SNAPSHOT");
    end
    if (status[STATUS_SNAPSHOT_OLD])
      fail("STATUS[2] set after a snapshot taken while the core ran");
    done_edge = edge_count;
    for (int i = 0; i < COUNTERS; i++) begin
      register_access(1'b0, ADDRESS_COUNTERS + i, '0, value, start_ns, ack_ns);
      if (exact) begin
        low = model.counters[i];
        high = low;
      end else
        model.counter_range(write_edge, done_edge, i, low, high);
      if (value < low[31:0] || value > high[31:0])
        fail($sformatf("counter %0d read %0d, expected %0d to %0d", i, value, low, high));
      model.snapshot_values[i] = value;
    end
  endtask

  task automatic check_configuration_registers();
    register_check(ADDRESS_PLL_CONTROL);
    register_check(ADDRESS_PLL_DIV);
    register_check(ADDRESS_BIAS);
    register_check(ADDRESS_AGE_INTERVAL);
    register_check(ADDRESS_ECN_WEIGHT);
    register_check(ADDRESS_HASH_SEED);
    register_check(8'h03);
    register_check(8'h1f);
  endtask

  // power-up: both resets low, register port released first, configuration written in core reset
  task automatic power_up_begin();
    #30.1;
    register_reset_release();
    #10.0;
  endtask

  task automatic power_up_end();
    #5.0;
    core_reset_release();
    wait_ready();
  endtask

  task automatic finish_run();
    model.final_checks();
    bench_note($sformatf("decisions checked %0d, %0d with a single allowed outcome; at most %0d possible cost rows for a group",
                         model.checked_decisions, model.exact_decisions, model.largest_base_count));
    bench_note($sformatf("decisions exactly 5 and 6 edges after an acknowledgment to their group: %0d and %0d",
                         model.decisions_five_after_ack, model.decisions_six_after_ack));
    if (!bench_failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // throughput over a window
  longint window_start_edge = 0;
  longint window_chunks = 0;
  longint window_acks = 0;
  longint window_completions = 0;

  task automatic open_window();
    @(posedge core_clk_east);
    #0.02;
    window_start_edge = edge_count;
    window_chunks = chunks_taken;
    window_acks = acks_taken;
    window_completions = completions_taken;
  endtask

  function automatic int per_kcycle(longint count, longint edges);
    return int'((count * 1000) / edges);
  endfunction

  // runs
  task automatic run_workload();
    int load_edges;
    int idle_edges;
    int chunk_rate;
    int ack_rate;
    real idle_start_ns;
    real idle_end_ns;
    real load_start_ns;
    real load_end_ns;

    power_up_begin();
    register_write(ADDRESS_HASH_SEED, random.below(1024));
    power_up_end();
    calibrate_aging();

    // idle window: link loads only
    ll_per_thousand = 500;
    wait_edges(200);
    idle_start_ns = $realtime;
    idle_edges = 3200;
    wait_edges(idle_edges);
    idle_end_ns = $realtime;

    // full load
    ll_per_thousand = 120;
    ack_bank_avoid = 1'b1;
    generator_mode = 1;
    wait_edges(600);
    open_window();
    load_start_ns = $realtime;
    load_edges = 4800;
    wait_edges(load_edges);
    load_end_ns = $realtime;
    chunk_rate = per_kcycle(chunks_taken - window_chunks, edge_count - window_start_edge);
    ack_rate = per_kcycle(acks_taken - window_acks, edge_count - window_start_edge);
    $display("FIGURE chunks_per_kcycle %0d", chunk_rate);
    $display("FIGURE acks_per_kcycle %0d", ack_rate);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    $display("FIGURE load_start_ns %0.1f", load_start_ns);
    $display("FIGURE load_end_ns %0.1f", load_end_ns);
    if (chunk_rate < 977 || ack_rate < 977)
      fail($sformatf("full-load throughput %0d chunks and %0d acknowledgments per 1,000 cycles, below 977",
                     chunk_rate, ack_rate));

    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    check_configuration_registers();
    finish_run();
  endtask

  task automatic run_single();
    int chunk_rate;
    int ack_rate;
    int completion_rate;
    longint edges;
    power_up_begin();
    power_up_end();
    calibrate_aging();
    ll_per_thousand = 60;
    ack_bank_avoid = 1'b1;
    ack_in_order = 1'b1;
    ecn_per_thousand = 0;
    generator_mode = 2;
    wait_edges(300);
    open_window();

    // Retirement follows allocation by a fixed distance, so the context bank of the next allocation
    // meets the retiring one at every distance modulo four in turn. The window runs long enough for
    // every ID to be acknowledged with each generation from 0 to 8.
    for (int latency = 70; latency < 74; latency++) begin
      ack_latency_low = latency;
      ack_latency_high = latency;
      wait_edges(2400);
    end
    edges = edge_count - window_start_edge;
    chunk_rate = per_kcycle(chunks_taken - window_chunks, edges);
    ack_rate = per_kcycle(acks_taken - window_acks, edges);
    completion_rate = per_kcycle(completions_taken - window_completions, edges);
    $display("FIGURE single_chunks_per_kcycle %0d", chunk_rate);
    $display("FIGURE single_acks_per_kcycle %0d", ack_rate);
    $display("FIGURE single_completions_per_kcycle %0d", completion_rate);
    if (chunk_rate < 977 || ack_rate < 977 || completion_rate < 977)
      fail($sformatf("one-chunk messages: %0d chunks, %0d acknowledgments and %0d completions per 1,000 cycles, below 977",
                     chunk_rate, ack_rate, completion_rate));
    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  // traffic used between the directed steps of several runs
  task automatic random_traffic(int edges);
    generator_mode = 1;
    wait_edges(edges);
  endtask

  task automatic stop_traffic();
    generator_mode = 0;
  endtask

  task automatic check_first_command_after_ready();
    wait_edges(4);
    if (model.accept_edges.size() == 0 || model.accept_edges[0] != model.ready_edge + 1)
      fail($sformatf("the command offered since reset was not taken on the first edge after cmd_ready rose (edge %0d), but at %0d",
                     model.ready_edge + 1, model.accept_edges.size() == 0 ? -1 : model.accept_edges[0]));
  endtask

  task automatic reset_core_for(real length_ns);
    core_reset_assert();
    #(length_ns - 0.05);
    core_reset_release();
  endtask

  task automatic reset_register_port_for(real length_ns);
    register_reset_assert();
    #(length_ns - 0.05);
    register_reset_release();
  endtask

  // random configuration through the port
  task automatic write_random_configuration();
    register_write(ADDRESS_BIAS, random.below(64));
    register_write(ADDRESS_HASH_SEED, random.below(1024));
    register_write(ADDRESS_ECN_WEIGHT, random.between(1, 40));
  endtask

  task automatic run_resets();
    real period_before;
    int kind;

    power_up_begin();
    write_random_configuration();
    power_up_end();
    calibrate_aging();
    ll_per_thousand = 100;
    ack_bank_avoid = 1'b1;
    random_traffic(random.between(800, 1500));

    // core reset alone in mid-traffic, with the port busy while the core is held
    @(negedge reg_clk);
    #0.1;
    reset_core_for(60.0);
    register_check(ADDRESS_BIAS);
    status_expect(STATUS_CORE_RESET, 1'b1, 100.0, "while the PLL relocks after a core reset");
    status_expect(STATUS_CORE_READY, 1'b0, 20.0, "while the core was in reset");
    register_write(ADDRESS_PLL_DIV, 5);
    register_check(ADDRESS_PLL_DIV);
    register_write(ADDRESS_ECN_WEIGHT, random.between(1, 40));
    wait_ready();
    check_first_command_after_ready();
    status_expect(STATUS_CORE_READY, 1'b1, 200.0, "after the core became ready");
    status_expect(STATUS_LOCKED, 1'b1, 50.0, "after the core became ready");
    random_traffic(random.between(600, 1200));

    // register port reset alone in mid-traffic
    period_before = measured_core_period();
    ecn_block = 1'b1;
    wait_edges(40);
    @(negedge reg_clk);
    #0.1;
    register_reset_assert();
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDRESS_BIAS;
    reg_wdata = 99;
    #20.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    register_reset_release();
    register_check(ADDRESS_BIAS);
    check_configuration_registers();
    status_expect(STATUS_LOCKED, 1'b1, 20.0, "after a register port reset alone");
    if (measured_core_period() != period_before)
      fail($sformatf("core clock period moved from %0.4f to %0.4f ns across a register port reset", period_before,
                     measured_core_period()));
    random_traffic(400);
    ecn_block = 1'b0;
    random_traffic(400);

    // both resets at their minimum lengths from random states
    for (int trial = 0; trial < 6; trial++) begin
      kind = trial % 3;
      write_random_configuration();
      random_traffic(random.between(100, 700));
      ecn_block = 1'b1;
      wait_edges(40);
      @(negedge reg_clk);
      #(0.1 + random.below(5));
      case (kind)
        0: reset_core_for(20.0);
        1: reset_register_port_for(10.0);
        default: begin
          fork
            reset_core_for(20.0);
            begin
              #(random.below(10));
              reset_register_port_for(10.0);
            end
          join
        end
      endcase
      if (kind != 1)
        register_check(ADDRESS_PLL_DIV);
      check_configuration_registers();
      if (kind != 1) begin
        wait_ready();
        check_first_command_after_ready();
      end
      random_traffic(200);
      ecn_block = 1'b0;
    end

    // an access in the first cycle after the register port reset
    @(negedge reg_clk);
    register_reset_assert();
    #10.0;
    fork
      register_reset_release();
      register_check(ADDRESS_AGE_INTERVAL);
    join
    random_traffic(300);

    // STATUS, then a snapshot, as the first access after a register port reset alone in mid-traffic.
    // The core runs throughout, so STATUS must show it locked, out of reset and ready, and the
    // snapshot must be taken.
    for (int trial = 0; trial < 2; trial++) begin
      ecn_block = 1'b1;
      wait_edges(40);
      @(negedge reg_clk);
      register_reset_assert();
      #10.0;
      fork
        register_reset_release();
        if (trial == 0) begin
          bit [31:0] status;
          status_read(status);
          if (!status[STATUS_LOCKED] || status[STATUS_CORE_RESET] || !status[STATUS_CORE_READY] || status[STATUS_SNAPSHOT_BUSY])
            fail($sformatf("STATUS read %h as the first access after a register port reset, with the core running", status));
        end else
          check_counters(1'b0);
      join
      check_configuration_registers();
      random_traffic(300);
      ecn_block = 1'b0;
    end
    random_traffic(300);
    stop_traffic();
    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  task automatic run_crossings();
    bit [31:0] value;
    bit aborted;
    bit [31:0] previous_snapshot[COUNTERS];
    int write_edge;
    int reset_edge;
    longint unsigned low;
    longint unsigned high;
    bit old_match;
    int kind;
    int offset;

    power_up_begin();
    power_up_end();
    ll_per_thousand = 60;
    cmd_offer_per_thousand = 500;
    for (int trial = 0; trial < 80; trial++) begin
      kind = trial / 20;
      offset = trial % 20;
      random_traffic(random.between(60, 160));
      ecn_block = 1'b1;
      wait_edges(30);
      foreach (previous_snapshot[i])
        previous_snapshot[i] = model.snapshot_values[i];
      write_edge = edge_count;
      fork
        begin
          if (kind < 2)
            register_access_tolerant(1'b1, ADDRESS_BIAS, random.below(2) ? 200 : 4, value, aborted);
          else
            register_access_tolerant(1'b1, ADDRESS_SNAPSHOT, 1, value, aborted);
        end
        begin
          @(negedge reg_clk);
          #(offset * 5.0 + 1.1);
          reset_edge = edge_count;
          if (kind % 2 == 0)
            reset_register_port_for(10.0);
          else
            reset_core_for(20.0);
        end
      join
      if (kind % 2 == 1)
        wait_ready();

      // the snapshot in flight is either complete or dropped
      if (kind >= 2) begin
        status_expect(STATUS_SNAPSHOT_BUSY, 1'b0, 200.0, "after a reset met a snapshot");
        if (kind == 3)
          status_expect(STATUS_SNAPSHOT_OLD, 1'b1, 20.0, "after a core reset");
        old_match = 1'b1;
        for (int i = 0; i < COUNTERS; i++) begin
          register_access_tolerant(1'b0, ADDRESS_COUNTERS + i, '0, value, aborted);
          if (kind == 2) begin
            if (value != 0)
              fail($sformatf("counter %0d read %0d after a register port reset %0d cycles into a snapshot, expected 0",
                             i, value, offset));
          end else begin
            if (value != previous_snapshot[i])
              old_match = 1'b0;
            model.snapshot_values[i] = value;
          end
        end
        if (kind == 3 && !old_match)
          for (int i = 0; i < COUNTERS; i++) begin
            register_access_tolerant(1'b0, ADDRESS_COUNTERS + i, '0, value, aborted);
            model.counter_range(write_edge, reset_edge, i, low, high);
            if (value < low || value > high)
              fail($sformatf("counter %0d read %0d after a core reset %0d cycles into a snapshot; the last snapshot was %0d and the counter ran from %0d to %0d",
                             i, value, offset, previous_snapshot[i], low, high));
          end
      end
      check_configuration_registers();
      random_traffic(150);
      ecn_block = 1'b0;
    end
    stop_traffic();
    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  task automatic run_pll();
    real expected_period;

    power_up_begin();
    power_up_end();
    calibrate_aging();
    ll_per_thousand = 60;
    ack_bank_avoid = 1'b1;
    random_traffic(600);
    stop_traffic();
    quiesce();
    check_counters(1'b1);

    // bring-up with a new multiplier
    register_write(ADDRESS_PLL_DIV, 10);
    register_check(ADDRESS_PLL_DIV);
    register_write(ADDRESS_PLL_CONTROL, 1);
    wait_clock_stopped();
    core_reset_hold(1'b0);
    status_expect(STATUS_LOCKED, 1'b0, 100.0, "with PLL_CONTROL set");
    status_expect(STATUS_CORE_RESET, 1'b1, 100.0, "with PLL_CONTROL set");
    status_expect(STATUS_CORE_READY, 1'b0, 20.0, "with PLL_CONTROL set");
    for (int i = 0; i < COUNTERS; i++)
      register_check(ADDRESS_COUNTERS + i);
    status_expect(STATUS_SNAPSHOT_OLD, 1'b1, 20.0, "with the core in reset after a snapshot");
    register_write(ADDRESS_SNAPSHOT, 1);
    status_expect(STATUS_SNAPSHOT_BUSY, 1'b0, 100.0, "after SNAPSHOT with the core in reset");
    for (int i = 0; i < COUNTERS; i++)
      register_check(ADDRESS_COUNTERS + i);
    register_write(ADDRESS_BIAS, 40);
    register_check(ADDRESS_BIAS);
    register_write(ADDRESS_PLL_DIV, 10);
    register_check(ADDRESS_PLL_DIV);
    register_write(ADDRESS_PLL_CONTROL, 0);
    core_reset_release();
    status_expect(STATUS_CORE_READY, 1'b1, 6000.0, "after PLL_CONTROL was cleared");
    wait_ready();
    wait_edges(40);
    expected_period = ref_period_ns / 10.0;
    if (measured_core_period() < expected_period - 0.002 || measured_core_period() > expected_period + 0.002)
      fail($sformatf("core clock period %0.4f ns with PLL_DIV 10, expected %0.4f", measured_core_period(), expected_period));
    calibrate_aging();
    random_traffic(500);

    // the multiplier holds outside reset
    register_write(ADDRESS_PLL_DIV, 12);
    register_check(ADDRESS_PLL_DIV);

    // register port reset alone leaves the PLL running
    ecn_block = 1'b1;
    wait_edges(40);
    @(negedge reg_clk);
    #0.1;
    reset_register_port_for(30.0);
    register_check(ADDRESS_PLL_DIV);
    register_check(ADDRESS_PLL_CONTROL);
    status_expect(STATUS_LOCKED, 1'b1, 20.0, "after a register port reset alone");
    random_traffic(300);
    if (measured_core_period() < expected_period - 0.002 || measured_core_period() > expected_period + 0.002)
      fail($sformatf("core clock period %0.4f ns after a register port reset, expected %0.4f", measured_core_period(), expected_period));
    ecn_block = 1'b0;
    random_traffic(300);

    // core reset returns the multiplier, and writes in it are ignored
    @(negedge reg_clk);
    #0.1;
    core_reset_assert();
    register_check(ADDRESS_PLL_DIV);
    register_write(ADDRESS_PLL_DIV, 12);
    register_write(ADDRESS_PLL_CONTROL, 1);
    register_check(ADDRESS_PLL_DIV);
    register_check(ADDRESS_PLL_CONTROL);
    core_reset_release();
    wait_ready();
    wait_edges(40);
    expected_period = ref_period_ns / PLL_DIV_RESET;
    if (measured_core_period() < expected_period - 0.002 || measured_core_period() > expected_period + 0.002)
      fail($sformatf("core clock period %0.4f ns after a core reset, expected %0.4f", measured_core_period(), expected_period));
    random_traffic(400);
    stop_traffic();
    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  // checks that the slots of a group use eight different links
  function automatic bit distinct_links(int group, int seed_value);
    bit used[LINKS];
    foreach (used[i])
      used[i] = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (used[link_of(group, slot, seed_value)])
        return 1'b0;
      used[link_of(group, slot, seed_value)] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic int pick_group(int bank);
    int group;
    do
      group = random.below(ROWS) * BANKS + bank;
    while (!distinct_links(group, model.seed_register));
    return group;
  endfunction

  // decided descriptors that may wait behind chk_ready
  localparam int DECIDED_LIMIT = 32;

  task automatic run_backpressure();
    int accepted;
    int group;
    int first;
    int decided;

    power_up_begin();
    register_write(ADDRESS_AGE_INTERVAL, 65535);
    power_up_end();

    // how many one-chunk commands the block takes with chk_ready low
    chk_hold = 1'b1;
    ack_hold = 1'b1;
    for (int i = 0; i < 64; i++)
      send_command(make_command(random.below(GROUPS), 0));
    wait_edges(300);
    accepted = model.command_count;
    $display("FIGURE stalled_commands %0d", accepted);
    model.output_queue_bound = accepted - 1;
    chk_hold = 1'b0;
    ack_hold = 1'b0;
    quiesce();

    // Acknowledgments raise the tied minimal slots while chk_ready is low; every chunk decided after the
    // stall must see them.
    ecn_per_thousand = 0;
    rtt_per_thousand = '{1000, 0, 0, 0};
    for (int round = 0; round < 3; round++) begin
      group = pick_group(random.below(BANKS));
      for (int slot = 0; slot < SLOTS; slot++)
        send_load(link_of(group, slot, model.seed_register), 0);
      wait_edges(10);
      chk_hold = 1'b1;
      send_command(make_command(group, 63));
      send_command(make_command(group, 63));
      wait_edges(200 + random.below(800));
      inject(cost_ack(group, 0, 1'b1, 3));
      inject(cost_ack(group, 1, 1'b1, 2));
      inject(cost_ack(group, 0, 1'b1, 0));
      wait_acks_sent();
      wait_edges(20 + random.below(300));
      chk_hold = 1'b0;
      quiesce();
    end

    // Decided descriptors waiting: slot 0 wins until a load word, sent while two 64-chunk messages stall,
    // hands every later decision to slot 1. The chunks that still carry slot 0 were decided before it.
    group = fresh_group(random.below(BANKS));
    for (int slot = 0; slot < SLOTS; slot++)
      send_load(link_of(group, slot, model.seed_register), slot == 0 ? 0 : slot == 1 ? 10 : 255);
    wait_edges(10);
    chk_hold = 1'b1;
    first = taken_descriptors.size();
    send_command(make_command(group, 63));
    send_command(make_command(group, 63));
    wait_edges(300);
    send_load(link_of(group, 0, model.seed_register), 20);
    wait_edges(10);
    chk_hold = 1'b0;
    wait_descriptors(first + 2 * MAX_CHUNKS);
    decided = 0;
    while (decided < 2 * MAX_CHUNKS && taken_descriptors[first + decided].slot == 0)
      decided++;
    for (int i = first + decided; i < first + 2 * MAX_CHUNKS; i++)
      if (taken_descriptors[i].slot != 1)
        fail($sformatf("chunk %0d after a stall took slot %0d after the load change had reached chunk %0d",
                       i - first, taken_descriptors[i].slot, decided));
    if (decided > DECIDED_LIMIT)
      fail($sformatf("%0d descriptors were decided while chk_ready was low, more than %0d", decided, DECIDED_LIMIT));
    quiesce();

    // long back-pressure on completions with acknowledgments running
    rtt_per_thousand = '{600, 250, 100, 50};
    ecn_per_thousand = 20;
    ll_per_thousand = 60;
    cpl_hold = 1'b1;
    random_traffic(1500);
    cpl_hold = 1'b0;
    chk_ready_per_thousand = 600;
    random_traffic(600);
    chk_ready_per_thousand = 1000;
    stop_traffic();
    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  // slot 0 and slot 1 of the group are known exactly, and slot 1 is back at zero
  function automatic bit cost_settled(int group);
    if (!model.costs.exists(group) || model.costs[group].steps.size() != 0)
      return 1'b0;
    foreach (model.costs[group].bases[i])
      if (model.costs[group].bases[i][1] != 0)
        return 1'b0;
    foreach (model.costs[group].updates[i])
      if (model.costs[group].updates[i].slot == 0 ||
          (model.costs[group].updates[i].slot == 1 && model.costs[group].updates[i].delta != 0))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int steps_below(int value, int threshold);
    int steps;
    steps = 0;
    while (value >= threshold) begin
      value = value > 0 ? value - 1 - (value >> 3) : 0;
      steps++;
    end
    return steps;
  endfunction

  task automatic run_aging();
    int settle_edge;
    int group;
    int last_slot_zero_edge;
    int return_edge;
    int steps_low;
    int steps_high;
    cost_vector_t costs;
    int distance;
    int row;
    int aged_groups[$];
    descriptor_t aged_chunk[$];

    power_up_begin();
    register_write(ADDRESS_AGE_INTERVAL, 8);
    register_write(ADDRESS_BIAS, 64);
    power_up_end();
    calibrate_aging();

    // one group: slot 0 on an empty link, slot 1 at load 60, slot 2 at 0 behind the bias, the rest far away
    group = pick_group(random.below(BANKS));
    for (int slot = 0; slot < SLOTS; slot++)
      send_load(link_of(group, slot, model.seed_register), slot == 1 ? 60 : slot == 2 ? 0 : slot == 0 ? 0 : 200);
    wait_edges(10);
    ack_latency_low = 16;
    ack_latency_high = 30;
    ack_pick_spread = 4;
    ecn_per_thousand = 0;
    rtt_per_thousand = '{1000, 0, 0, 0};
    for (int i = 0; i < 3; i++)
      send_command(make_command(group, 63));
    wait_edges(150);

    // ECN burst on slot 0: every acknowledgment of a slot-0 chunk carries a mark from here on
    ecn_per_thousand = 1000;
    ecn_slot = 0;

    // sustained flow on slots 1 and 2, which tie within a few cost steps, so that every update shows
    rtt_per_thousand = '{600, 300, 100, 0};
    for (int i = 0; i < 20; i++) begin
      if (command_queue.size() < 2)
        send_command(make_command(group, 63));
      wait_edges(50);
    end

    // from here slot 1 wins by cost alone until slot 0 has aged below 60
    rtt_per_thousand = '{1000, 0, 0, 0};
    send_load(link_of(group, 2, model.seed_register), 200);
    wait_edges(200);
    for (int i = 0; i < 3000 && !cost_settled(group); i++) begin
      if (command_queue.size() < 2)
        send_command(make_command(group, 63));
      wait_edges(1);
    end
    if (!cost_settled(group) && model.costs.exists(group)) begin
      foreach (model.costs[group].bases[i])
        $display("  row %s", cost_text(model.costs[group].bases[i]));
      foreach (model.costs[group].updates[i])
        $display("  update slot %0d delta %0d accepted %0d", model.costs[group].updates[i].slot,
                 model.costs[group].updates[i].delta, model.costs[group].updates[i].accept_edge);
    end
    if (!cost_settled(group))
      fail($sformatf("bench: the cost of group %0d is not settled after the burst: %0d rows, %0d updates, %0d aging steps open",
                     group, model.costs.exists(group) ? model.costs[group].bases.size() : 0,
                     model.costs.exists(group) ? model.costs[group].updates.size() : 0,
                     model.costs.exists(group) ? model.costs[group].steps.size() : 0));
    settle_edge = edge_count;
    steps_low = 1000;
    steps_high = 0;
    foreach (model.costs[group].bases[i]) begin
      costs = model.costs[group].bases[i];
      if (costs[0] < 90)
        fail($sformatf("bench: ECN burst left costs %s", cost_text(costs)));
      if (steps_below(costs[0], 60) < steps_low)
        steps_low = steps_below(costs[0], 60);
      if (steps_below(costs[0], 60) > steps_high)
        steps_high = steps_below(costs[0], 60);
    end
    return_edge = 0;
    last_slot_zero_edge = taken_descriptors.size();
    for (int i = 0; i < 20000 && return_edge == 0; i++) begin
      if (command_queue.size() < 2)
        send_command(make_command(group, 63));
      wait_edges(1);
      for (int d = last_slot_zero_edge; d < taken_descriptors.size(); d++)
        if (taken_descriptors[d].group == group && taken_descriptors[d].slot == 0) begin
          return_edge = edge_count;
          break;
        end
      last_slot_zero_edge = taken_descriptors.size();
    end
    ecn_per_thousand = 0;
    ecn_slot = -1;
    if (return_edge == 0)
      fail("the ECN-raised minimal slot was not chosen again within 20,000 cycles");
    distance = return_edge - settle_edge;
    $display("FIGURE aging_steps_to_return %0d", steps_high);
    $display("FIGURE aging_return_edges %0d", distance);
    if (distance < (steps_low - 1) * ROWS * 8 - 10 || distance > steps_high * ROWS * 8 + 120)
      fail($sformatf("slot 0 of group %0d came back %0d edges after its cost settled; %0d to %0d aging steps of %0d edges were due",
                     group, distance, steps_low, steps_high, ROWS * 8));

    // Every bank ages every row. Two groups of each bank, on complementary rows, have slot 0 raised to 40
    // and then wait two to three aging steps, after which slot 0 is at most 29 and must win against slot 1
    // at load 37. A row address bit held at either value leaves one of the two groups unaged.
    stop_traffic();
    quiesce();
    aged_groups.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      do
        row = random.below(ROWS);
      while (!distinct_links(row * BANKS + bank, model.seed_register) ||
             !distinct_links((ROWS - 1 - row) * BANKS + bank, model.seed_register));
      aged_groups.push_back(row * BANKS + bank);
      aged_groups.push_back((ROWS - 1 - row) * BANKS + bank);
    end
    foreach (aged_groups[i]) begin
      inject(cost_ack(aged_groups[i], 0, 1'b1, 3));
      inject(cost_ack(aged_groups[i], 0, 1'b1, 3));
    end
    wait_acks_sent();
    wait_edges(2 * ROWS * 8 + 200);
    foreach (aged_groups[i]) begin
      for (int slot = 0; slot < SLOTS; slot++)
        send_load(link_of(aged_groups[i], slot, model.seed_register), slot == 0 ? 0 : slot == 1 ? 37 : 255);
      wait_edges(8);
      send_alone(aged_groups[i], 0, aged_chunk);
      if (aged_chunk[0].slot != 0)
        fail($sformatf("group %0d took slot %0d after two sweeps of aging; slot 0, raised to 40, should have aged below slot 1's 37",
                       aged_groups[i], aged_chunk[0].slot));
    end
    stop_traffic();
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  task automatic run_stale();
    descriptor_t message_chunks[$];
    int first;
    int group;
    acknowledgment_t ack;

    power_up_begin();
    power_up_end();
    calibrate_aging();
    fabric_on = 1'b0;
    ecn_per_thousand = 0;

    // duplicates before and after the completion test, and one while the completion waits
    group = random.below(GROUPS);
    first = taken_descriptors.size();
    send_command(make_command(group, 3));
    while (taken_descriptors.size() < first + 4)
      wait_edges(1);
    for (int i = 0; i < 4; i++)
      message_chunks.push_back(taken_descriptors[first + i]);
    inject(make_ack(message_chunks[0], 1'b0, 1));
    inject(make_ack(message_chunks[1], 1'b0, 0));
    inject(make_ack(message_chunks[0], 1'b0, 0));
    wait_acks_sent();
    cpl_hold = 1'b1;
    inject(make_ack(message_chunks[3], 1'b0, 2));
    inject(make_ack(message_chunks[2], 1'b0, 0));
    inject(make_ack(message_chunks[2], 1'b0, 0));
    wait_acks_sent();
    wait_edges(50);
    inject(make_ack(message_chunks[1], 1'b0, 0));
    wait_acks_sent();
    cpl_hold = 1'b0;
    wait_edges(50);
    inject(make_ack(message_chunks[3], 1'b0, 0));

    // malformed: index past last
    ack = make_ack(message_chunks[1], 1'b0, 1);
    ack.index = 5;
    inject(ack);
    wait_acks_sent();

    // reuse of the ID: a late acknowledgment carries the old generation
    fabric_on = 1'b1;
    ack_bank_avoid = 1'b1;
    generator_mode = 2;
    while (model.command_count < 1100)
      wait_edges(50);
    stop_traffic();
    quiesce();
    inject(make_ack(message_chunks[2], 1'b0, 0));
    inject(make_ack(message_chunks[0], 1'b0, 0));
    wait_acks_sent();

    check_counters(1'b1);
    if (model.counters[COUNTER_DUPLICATE_DROPS] != 1 || model.counters[COUNTER_STALE_DROPS] != 5 ||
        model.counters[COUNTER_MALFORMED_DROPS] != 1)
      fail($sformatf("bench: drop cases not reached: duplicate %0d stale %0d malformed %0d",
                     model.counters[COUNTER_DUPLICATE_DROPS], model.counters[COUNTER_STALE_DROPS],
                     model.counters[COUNTER_MALFORMED_DROPS]));

    run_protocol_cases();
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask


  // one message on its own, returned once every chunk has left
  task automatic send_alone(input int group, input int last, output descriptor_t chunks[$]);
    int first;
    int waited;
    first = taken_descriptors.size();
    send_command(make_command(group, last));
    waited = 0;
    while (taken_descriptors.size() < first + last + 1) begin
      wait_edges(1);
      waited++;
      if (waited > 5000)
        fail($sformatf("bench: a lone message did not come through (%0d outstanding, %0d commands taken, %0d descriptors, cmd_ready %b)",
                       model.outstanding_count(), model.command_count, model.descriptor_count, cmd_ready));
    end
    chunks.delete();
    for (int i = 0; i <= last; i++)
      chunks.push_back(taken_descriptors[first + i]);
  endtask

  task automatic acknowledge_all(descriptor_t chunks[$]);
    foreach (chunks[i])
      inject(make_ack(chunks[i], 1'b0, 0));
  endtask

  task automatic wait_completions();
    int waited;
    waited = 0;
    while (injected_acks.size() > 0 || ack_valid || model.completions.size() > 0 || cpl_valid) begin
      wait_edges(1);
      waited++;
      if (waited > 20000)
        fail($sformatf("bench: %0d completions did not drain", model.completions.size()));
    end
  endtask

  // every ID but a few held by messages whose acknowledgments wait
  task automatic hold_ids(input int keep_free, output descriptor_t held[$]);
    int first;
    int count;
    int waited;
    first = taken_descriptors.size();
    count = MESSAGES - model.outstanding_count() - keep_free;
    for (int i = 0; i < count; i++)
      send_command(phased_command(1'b1));
    waited = 0;
    while (taken_descriptors.size() < first + count) begin
      wait_edges(1);
      waited++;
      if (waited > 20000)
        fail("bench: the messages that hold the IDs did not come through");
    end
    held.delete();
    for (int i = first; i < first + count; i++)
      held.push_back(taken_descriptors[i]);
  endtask

  // Cases from the counterexamples of the protocol model, one block each.
  task automatic run_protocol_cases();
    descriptor_t chunks[$];
    descriptor_t other[$];
    descriptor_t later[$];
    descriptor_t held[$];
    descriptor_t kept[$];
    descriptor_t old_epoch[$];
    acknowledgment_t copy;
    bit kept_ids[int];
    int free_id;
    int start_generation;
    int group;
    int fillers;

    fabric_on = 1'b0;
    ecn_per_thousand = 0;
    ack_bank_avoid = 1'b0;
    stop_traffic();
    quiesce();
    @(negedge reg_clk);
    #0.1;
    reset_core_for(30.0);
    wait_ready();
    group = random.below(GROUPS);

    // free_id_acknowledged: with the first few IDs given since the reset, an acknowledgment to any ID that
    // is not in use is stale, although it carries the generation that the ID will be given with
    kept.delete();
    for (int i = 0; i < 6; i++) begin
      send_alone(group, 0, chunks);
      kept.push_back(chunks[0]);
    end
    for (int id = 0; id < MESSAGES; id++)
      if (!model.id_outstanding[id] && (id - model.last_given + MESSAGES) % MESSAGES > 4) begin
        copy = make_ack(kept[0], 1'b0, 0);
        copy.id = id;
        copy.generation = model.id_generation[id];
        inject(copy);
      end
    wait_acks_sent();
    acknowledge_all(kept);
    wait_completions();

    // table_check_at_entry: a duplicate in the next cycle, and after one idle cycle
    for (int gap = 0; gap < 2; gap++) begin
      send_alone(group, 0, chunks);
      inject(make_ack(chunks[0], 1'b0, 0));
      inject(make_ack(chunks[0], 1'b0, 0), gap);
      wait_completions();
    end

    // retire_at_acceptance: duplicates in each of the next 1 to 6 cycles while the completion waits
    for (int count = 1; count <= 6; count++) begin
      cpl_hold = 1'b1;
      send_alone(group, 0, chunks);
      inject(make_ack(chunks[0], 1'b0, 0));
      for (int i = 0; i < count; i++)
        inject(make_ack(chunks[0], 1'b0, 0));
      wait_acks_sent();
      wait_edges(10);
      cpl_hold = 1'b0;
      wait_completions();
    end

    // forwarding_one_deep: two chunks with 0 to 3 idle cycles between, another ID of the same bitmap bank in
    // the gap, and a duplicate of chunk 0 in place of chunk 1
    for (int gap = 0; gap < 4; gap++)
      for (int duplicate = 0; duplicate < 2; duplicate++) begin
        send_alone(group, 1, chunks);
        fillers = (chunks[0].id + 8 - (model.last_given + 1)) % 8;
        for (int i = 0; i < fillers; i++) begin
          send_alone(group, 0, other);
          acknowledge_all(other);
        end
        wait_completions();
        send_alone(group, 0, other);
        inject(make_ack(chunks[0], 1'b0, 0));
        if (gap > 0)
          inject(make_ack(other[0], 1'b0, 0));
        if (duplicate)
          inject(make_ack(chunks[0], 1'b0, 0), gap > 0 ? gap - 1 : 0);
        inject(make_ack(chunks[1], 1'b0, 0), duplicate || gap == 0 ? 0 : gap - 1);
        if (gap == 0)
          inject(make_ack(other[0], 1'b0, 0));
        wait_completions();
      end

    // context_no_stall, context_unguarded, chunks_before_context: four completions of one context bank
    // retire back to back while a new message of that bank posts its context and is acknowledged as soon as
    // its chunks leave, or a few cycles later
    for (int variant = 0; variant < 12; variant++) begin
      fillers = (4 - (model.last_given + 1) % 4) % 4;
      for (int i = 0; i < fillers; i++) begin
        send_alone(group, 0, other);
        acknowledge_all(other);
      end
      wait_completions();
      kept.delete();
      for (int i = 0; i < 16; i++) begin
        send_alone(random.below(GROUPS), 0, other);
        kept.push_back(other[0]);
      end
      cpl_hold = 1'b1;
      for (int i = 0; i < 16; i++)
        inject(make_ack(kept[(i % 4) * 4 + i / 4], 1'b0, 0));
      wait_acks_sent();
      wait_edges(8);
      fabric_on = 1'b1;
      ack_in_order = 1'b1;
      rtt_per_thousand = '{1000, 0, 0, 0};
      ack_latency_low = variant % 4;
      ack_latency_high = variant % 4;
      send_command(make_command(random.below(GROUPS), variant >= 8 ? 7 : 0));
      wait_edges(variant % 3 + 6);
      cpl_hold = 1'b0;
      wait_completions();
      wait_edges(40);
      wait_completions();
      fabric_on = 1'b0;
    end

    // generation_wrap and context_oldest_entry: with one ID left free, each message takes it again at once
    hold_ids(1, held);
    send_alone(group, 0, chunks);
    free_id = chunks[0].id;
    start_generation = chunks[0].generation;
    copy = make_ack(chunks[0], 1'b0, 0);
    inject(copy);
    wait_completions();
    for (int reuse = 1; reuse <= 15; reuse++) begin
      // on odd reuses the free list hands the ID back to an idle chunker
      if (reuse % 2 == 1)
        wait_edges(100);
      send_alone(group, 0, later);
      if (later[0].id != free_id || later[0].generation != (start_generation + reuse) % GENERATIONS)
        fail($sformatf("bench: with one ID free, message took id %0d generation %0d, expected id %0d generation %0d",
                       later[0].id, later[0].generation, free_id, (start_generation + reuse) % GENERATIONS));
      if (reuse < 15) begin
        inject(make_ack(later[0], 1'b0, 0));
        wait_completions();
      end
    end
    inject(copy);
    wait_acks_sent();
    wait_edges(30);
    inject(make_ack(later[0], 1'b0, 0));
    wait_completions();

    // generation_wrap_wide: a two-chunk message's copy delivered after 1 and after 14 reuses, between the two
    // acknowledgments of the later message
    for (int reuses = 1; reuses <= 14; reuses += 13) begin
      send_alone(group, 1, chunks);
      copy = make_ack(chunks[0], 1'b0, 0);
      acknowledge_all(chunks);
      wait_completions();
      for (int reuse = 1; reuse < reuses; reuse++) begin
        send_alone(group, random.below(2), other);
        acknowledge_all(other);
        wait_completions();
      end
      send_alone(group, 1, later);
      inject(make_ack(later[0], 1'b0, 0));
      inject(copy);
      inject(make_ack(later[1], 1'b0, 0), 2);
      wait_completions();
    end

    // context_oldest_entry: back-to-back retirements in the free ID's context bank, the ID taken again at once
    // and its new message acknowledged as its chunk leaves
    kept.delete();
    foreach (held[i])
      if (held[i].id % 4 == free_id % 4 && kept.size() < 4)
        kept.push_back(held[i]);
    cpl_hold = 1'b1;
    acknowledge_all(kept);
    send_alone(group, 0, chunks);
    fabric_on = 1'b1;
    ack_latency_low = 0;
    ack_latency_high = 0;
    inject(make_ack(chunks[0], 1'b0, 0));
    wait_acks_sent();
    send_command(make_command(random.below(GROUPS), 0));
    wait_edges(4);
    cpl_hold = 1'b0;
    wait_completions();
    wait_edges(40);
    wait_completions();
    fabric_on = 1'b0;
    foreach (kept[i])
      kept_ids[kept[i].id] = 1'b1;
    foreach (held[i])
      if (!kept_ids.exists(held[i].id))
        inject(make_ack(held[i], 1'b0, 0));
    wait_completions();

    // epoch_wrap and epoch_wrap_wide: acknowledgments held across one, two and three core resets
    quiesce();
    @(negedge reg_clk);
    #0.1;
    reset_core_for(30.0);
    wait_ready();
    old_epoch.delete();
    for (int i = 0; i < 6; i++) begin
      send_alone(random.below(GROUPS), i % 3, chunks);
      foreach (chunks[c])
        old_epoch.push_back(chunks[c]);
    end
    for (int reset = 1; reset <= 3; reset++) begin
      fabric_on = 1'b1;
      ack_latency_low = 20;
      ack_latency_high = 60;
      random_traffic(random.between(200, 500));
      @(negedge reg_clk);
      #0.1;
      reset_core_for(30.0);
      wait_ready();
      quiesce();
      fabric_on = 1'b0;
      if (reset < 3) begin
        for (int i = 0; i < 4; i++)
          inject(make_ack(old_epoch[random.below(old_epoch.size())], 1'b0, 3));
        wait_acks_sent();
      end
    end
    kept.delete();
    for (int i = 0; i < 3; i++) begin
      send_alone(random.below(GROUPS), i % 3, chunks);
      foreach (chunks[c])
        kept.push_back(chunks[c]);
    end
    foreach (old_epoch[i])
      inject(make_ack(old_epoch[i], 1'b0, 3));
    wait_acks_sent();
    wait_edges(30);
    acknowledge_all(kept);
    wait_completions();
    fabric_on = 1'b1;
  endtask

  // Records the messages that now hold IDs, from the descriptors taken since first.
  function automatic void note_held(ref descriptor_t held_by_id[int], input int first);
    for (int i = first; i < taken_descriptors.size(); i++)
      if (taken_descriptors[i].index == 0)
        held_by_id[taken_descriptors[i].id] = taken_descriptors[i];
  endfunction

  // The free list finds at most ID_PREFETCH_LIMIT IDs ahead of the commands. With every ID held, IDs in the
  // words after the last one given are freed in search order, two a word, except one placed after the
  // first ID_PREFETCH_LIMIT + 2 in a word of its own. That one is freed last, after the free list has found
  // all it keeps ahead, and must still be given in its place.
  task automatic check_id_lookahead(ref descriptor_t held_by_id[int]);
    int start_word;
    int late;
    int first;
    int order[$];

    late = ID_PREFETCH_LIMIT + 2;
    start_word = model.last_given / 32 + 1;
    for (int j = 0; j < late; j++)
      order.push_back(((start_word + j / 2) % 32) * 32 + (j % 2) * 16 + random.below(16));
    for (int j = 0; j < 4; j++)
      order.push_back(((start_word + (late + 1) / 2 + j) % 32) * 32 + random.below(32));
    for (int j = 0; j < order.size(); j++)
      if (j != late) begin
        inject(make_ack(held_by_id[order[j]], 1'b0, 0));
        wait_completions();
        wait_edges(4);
      end
    inject(make_ack(held_by_id[order[late]], 1'b0, 0));
    wait_completions();
    wait_edges(30);
    first = taken_descriptors.size();
    for (int j = 0; j < order.size(); j++)
      send_command(phased_command(1'b1));
    wait_descriptors(first + order.size());
    for (int j = 0; j < order.size(); j++)
      if (taken_descriptors[first + j].id != order[j])
        fail($sformatf("message %0d after the IDs were freed got id %0d, expected %0d: id %0d, freed last, was passed over, so more than %0d IDs were found ahead",
                       j, taken_descriptors[first + j].id, order[j], order[late], ID_PREFETCH_LIMIT));
    note_held(held_by_id, first);
  endtask

  // context banks, selected by the low ID bits
  localparam int CONTEXT_BANKS = 4;

  // Context writes and retirement reads on one context bank in the same cycles fill its posted-write
  // queue. Every ID outside the bank stays held. Sixteen IDs of the bank are freed and taken by a stream of
  // one-chunk commands, while the completions of ten more messages of the bank, held back by cpl_ready,
  // drain from a few cycles before to a few cycles after the stream starts. The IDs left free are then
  // taken again.
  task automatic fill_context_queue(ref descriptor_t held_by_id[int]);
    int bank;
    int first;
    descriptor_t freed[$];
    descriptor_t retiring[$];
    descriptor_t refill[$];

    for (int variant = 0; variant < 8; variant++) begin
      bank = variant % CONTEXT_BANKS;
      freed.delete();
      retiring.delete();
      foreach (held_by_id[id])
        if (id % CONTEXT_BANKS == bank) begin
          if (freed.size() < 16)
            freed.push_back(held_by_id[id]);
          else if (retiring.size() < 10)
            retiring.push_back(held_by_id[id]);
        end
      acknowledge_all(freed);
      wait_completions();
      cpl_hold = 1'b1;
      acknowledge_all(retiring);
      wait_acks_sent();
      wait_edges(8);
      first = taken_descriptors.size();
      if (variant < 4) begin
        cpl_hold = 1'b0;
        wait_edges(variant);
      end
      for (int i = 0; i < 16; i++)
        send_command(phased_command(1'b1));
      if (variant >= 4) begin
        wait_edges(variant - 4);
        cpl_hold = 1'b0;
      end
      wait_descriptors(first + 16);
      wait_completions();
      hold_ids(0, refill);
      note_held(held_by_id, first);
    end
  endtask

  task automatic run_freelist();
    int start_descriptors;
    int start_commands;
    int stalled_for;
    int last_count;
    descriptor_t held[$];
    descriptor_t held_by_id[int];

    power_up_begin();
    power_up_end();
    calibrate_aging();

    // every ID outstanding
    start_descriptors = model.descriptor_count;
    start_commands = model.command_count;
    ack_hold = 1'b1;
    ack_in_order = 1'b1;
    ack_bank_avoid = 1'b0;
    for (int i = 0; i < MESSAGES + 6; i++)
      send_command(phased_command(1'b1));
    last_count = -1;
    stalled_for = 0;
    while (stalled_for < 200) begin
      wait_edges(1);
      if (model.command_count == last_count)
        stalled_for++;
      else
        stalled_for = 0;
      last_count = model.command_count;
    end
    if (model.descriptor_count - start_descriptors != MESSAGES)
      fail($sformatf("%0d descriptors with every ID outstanding, expected %0d", model.descriptor_count - start_descriptors,
                     MESSAGES));
    if (model.command_count - start_commands != MESSAGES + 2)
      fail($sformatf("%0d commands taken with every ID outstanding, expected %0d (two waiting in the buffer)",
                     model.command_count - start_commands, MESSAGES + 2));
    if (cmd_ready)
      fail("cmd_ready high with every ID outstanding and the command buffer full");

    // one completion frees one ID
    ack_hold = 1'b0;
    ack_send_per_thousand = 1000;
    wait_edges(1);
    ack_hold = 1'b1;
    wait_edges(200);
    if (model.descriptor_count - start_descriptors != MESSAGES + 1 || model.command_count - start_commands != MESSAGES + 3)
      fail($sformatf("after one completion: %0d descriptors and %0d commands, expected %0d and %0d",
                     model.descriptor_count - start_descriptors, model.command_count - start_commands,
                     MESSAGES + 1, MESSAGES + 3));
    ack_hold = 1'b0;
    ack_in_order = 1'b0;
    quiesce();

    // every ID held again, by messages that the bench acknowledges itself
    fabric_on = 1'b0;
    hold_ids(0, held);
    foreach (held[i])
      held_by_id[held[i].id] = held[i];
    check_id_lookahead(held_by_id);
    fill_context_queue(held_by_id);
    foreach (held_by_id[id])
      inject(make_ack(held_by_id[id], 1'b0, 0));
    wait_completions();
    fabric_on = 1'b1;
    quiesce();

    // 64-chunk messages, acknowledged in any order
    ack_latency_low = 10;
    ack_latency_high = 400;
    ack_pick_spread = 32;
    for (int i = 0; i < 24; i++)
      send_command(make_command(random.below(GROUPS), i % 4 == 3 ? random.below(64) : 63));
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  // Sets the group's link loads so that every slot total ties at the model's costs, then asks for eight
  // decisions in a row; with the pointer moving through every slot, a cost one step off changes a choice.
  task automatic probe_costs(int group);
    cost_vector_t costs;
    int target;
    int first;
    int waited;
    int bias_value;
    waited = 0;
    while (model.costs.exists(group) && (model.costs[group].bases.size() != 1 || model.costs[group].updates.size() != 0 ||
                                         model.costs[group].steps.size() != 0)) begin
      if (waited > 0 && waited % 16 == 0)
        send_command(make_command(group, 0));
      wait_edges(1);
      waited++;
      if (waited > 400)
        fail($sformatf("bench: the cost of group %0d did not settle for a probe", group));
    end
    costs = model.costs.exists(group) ? model.costs[group].bases[0] : '0;
    bias_value = model.bias_register;
    target = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (costs[slot] + (slot >= MINIMAL_SLOTS ? bias_value : 0) > target)
        target = costs[slot] + (slot >= MINIMAL_SLOTS ? bias_value : 0);
    for (int slot = 0; slot < SLOTS; slot++)
      send_load(link_of(group, slot, model.seed_register), target - costs[slot] - (slot >= MINIMAL_SLOTS ? bias_value : 0));
    wait_edges(8);
    first = model.descriptor_count;
    for (int i = 0; i < SLOTS; i++)
      send_command(make_command(group, 0));
    while (model.descriptor_count < first + SLOTS)
      wait_edges(1);
  endtask

  // a group of the bank whose slots use six different links and whose costs are all zero
  function automatic int fresh_group(int bank);
    int group;
    do
      group = pick_group(bank);
    while (model.may_be_nonzero(group));
    return group;
  endfunction

  // the minimal slot that the pointer picks when slots 0 and 1 tie below the rest
  function automatic int tie_winner(int pointer);
    for (int step = 0; step < SLOTS; step++)
      if ((pointer + step) % SLOTS < MINIMAL_SLOTS)
        return (pointer + step) % SLOTS;
    return 0;
  endfunction

  task automatic wait_descriptors(int count);
    int waited;
    waited = 0;
    while (taken_descriptors.size() < count) begin
      wait_edges(1);
      waited++;
      if (waited > 5000)
        fail($sformatf("bench: %0d descriptors expected, %0d taken", count, taken_descriptors.size()));
    end
  endtask

  // Bank arbitration, predicted from reset. A one-chunk command and an acknowledgment that raises the
  // tie-breaking slot of the same group, accepted on consecutive edges, ask for the bank in one cycle. A
  // feedback win shows as a decision one edge later that sees the raised cost. The feedback wins the first
  // conflict on each bank, and the sides then take turns.
  task automatic check_arbitration();
    int group;
    int raised;
    int first;
    int accept_edge;
    int latency;
    int chosen;
    int costs[MINIMAL_SLOTS];
    bit feedback_turn;
    descriptor_t sent[$];

    // the bench learns the epoch from a descriptor
    fabric_on = 1'b0;
    send_alone(random.below(GROUPS), 0, sent);
    wait_edges(12);
    for (int bank = 0; bank < BANKS; bank++) begin
      group = fresh_group(bank);
      costs = '{0, 0};
      feedback_turn = 1'b1;
      for (int conflict = 1; conflict <= 3; conflict++) begin
        for (int slot = 0; slot < SLOTS; slot++)
          send_load(link_of(group, slot, model.seed_register), slot < MINIMAL_SLOTS ? 100 - costs[slot] : 255);
        wait_edges(8);
        raised = tie_winner(model.descriptor_count % SLOTS);
        first = taken_descriptors.size();
        send_command(make_command(group, 0));
        inject(cost_ack(group, raised, 1'b0, 1), 1);
        wait_descriptors(first + 1);
        accept_edge = model.accept_edges[model.command_count - 1];
        if (last_ack_edge != accept_edge + 1)
          fail($sformatf("bench: the acknowledgment for group %0d was accepted at edge %0d, not one edge after its command at %0d",
                         group, last_ack_edge, accept_edge));
        latency = seen_edges[seen_edges.size() - 1] - accept_edge;
        chosen = taken_descriptors[first].slot;
        if (feedback_turn && (latency != FIRST_CHUNK_EDGES + 1 || chosen != 1 - raised))
          fail($sformatf("conflict %0d on bank %0d since reset belongs to the feedback, but the decision for group %0d came %0d edges after its command with slot %0d (expected %0d edges, slot %0d)",
                         conflict, bank, group, latency, chosen, FIRST_CHUNK_EDGES + 1, 1 - raised));
        if (!feedback_turn && (latency != FIRST_CHUNK_EDGES || chosen != raised))
          fail($sformatf("conflict %0d on bank %0d since reset belongs to the selector, but the decision for group %0d came %0d edges after its command with slot %0d (expected %0d edges, slot %0d)",
                         conflict, bank, group, latency, chosen, FIRST_CHUNK_EDGES, raised));
        costs[raised]++;
        feedback_turn = !feedback_turn;
        sent.push_back(taken_descriptors[first]);
        wait_edges(12);
      end
    end
    acknowledge_all(sent);
    wait_completions();
    fabric_on = 1'b1;
  endtask

  // A link-load word accepted 3 edges before a decision is used by it, and one accepted 2 edges before is
  // not. Slot 0 of the group wins by one until the word raises its load, and its link lies in each of the
  // eight load groups in turn.
  task automatic check_load_timing();
    int group;
    int first;
    int accept_edge;
    int expected;
    descriptor_t sent[$];

    fabric_on = 1'b0;
    for (int load_group = 0; load_group < LINKS / 8; load_group++)
      for (int lead = LOAD_TO_DECISION - 1; lead <= LOAD_TO_DECISION; lead++) begin
        do
          group = random.below(GROUPS / LINKS) * LINKS + load_group * 8 + random.below(8);
        while (!distinct_links(group, model.seed_register) || model.may_be_nonzero(group));
        for (int slot = 0; slot < SLOTS; slot++)
          send_load(link_of(group, slot, model.seed_register), slot == 0 ? 40 : slot == 1 ? 41 : 255);
        wait_edges(8);
        first = taken_descriptors.size();
        send_command(make_command(group, 0));
        wait_edges(FIRST_CHUNK_EDGES - 1 - lead);
        send_load(link_of(group, 0, model.seed_register), 42);
        wait_descriptors(first + 1);
        accept_edge = model.accept_edges[model.command_count - 1];
        if (seen_edges[seen_edges.size() - 1] - accept_edge != FIRST_CHUNK_EDGES)
          fail($sformatf("bench: the decision for group %0d was not made %0d edges after its command", group,
                         FIRST_CHUNK_EDGES - 1));
        expected = lead >= LOAD_TO_DECISION ? 1 : 0;
        if (taken_descriptors[first].slot != expected)
          fail($sformatf("group %0d took slot %0d with a load word for link %0d accepted %0d edges before its decision; expected slot %0d",
                         group, taken_descriptors[first].slot, link_of(group, 0, model.seed_register), lead, expected));
        sent.push_back(taken_descriptors[first]);
        wait_edges(8);
      end
    acknowledge_all(sent);
    wait_completions();
    fabric_on = 1'b1;
  endtask

  // An acknowledgment reads its bank no later than FEEDBACK_LAG_LIMIT + 1 edges after its acceptance.
  // Selections and a burst of acknowledgments on one bank keep the feedback queue full, and the last
  // acknowledgment raises slot 0 of a group in which slot 0 wins by one. Every decision for that group whose
  // command was accepted FEEDBACK_LAG_LIMIT or more edges after it must see the raise.
  task automatic check_feedback_lag();
    int bank;
    int group;
    int others[3];
    int base;
    int count;
    int first;
    int ack_edge;
    int accept_edge;
    int probes[$];
    descriptor_t probe;
    descriptor_t sent[$];

    bank = random.below(BANKS);
    group = fresh_group(bank);
    foreach (others[n])
      do
        others[n] = fresh_group(bank);
      while (others[n] == group);
    for (int slot = 0; slot < SLOTS; slot++)
      send_load(link_of(group, slot, model.seed_register), slot == 0 ? 0 : slot == 1 ? 1 : 255);
    wait_edges(8);
    fabric_on = 1'b0;
    first = taken_descriptors.size();
    base = model.command_count;
    count = 0;
    for (int i = 0; i < 20; i++)
      inject(cost_ack(others[i % 3], i % SLOTS, 1'b0, 0));
    inject(cost_ack(group, 0, 1'b0, 2));
    ack_edge = -1;
    for (int i = 0; ack_edge < 0 || edge_count < ack_edge + 3 * FEEDBACK_LAG_LIMIT; i++) begin
      if (command_queue.size() < 4) begin
        if (ack_edge >= 0 && count % 3 == 0) begin
          probes.push_back(base + count);
          send_command(make_command(group, 0));
        end else
          send_command(make_command(others[count % 3], 0));
        count++;
      end
      wait_edges(1);
      if (ack_edge < 0 && injected_acks.size() == 0 && !ack_valid)
        ack_edge = last_ack_edge;
      if (i > 2000)
        fail("bench: the acknowledgment burst was not taken");
    end
    wait_descriptors(first + count);
    foreach (probes[i]) begin
      accept_edge = model.accept_edges[probes[i]];
      probe = taken_descriptors[first + probes[i] - base];
      if (probe.group != group)
        fail($sformatf("bench: descriptor of group %0d where the probe of group %0d was expected", probe.group, group));
      if (accept_edge >= ack_edge + FEEDBACK_LAG_LIMIT && probe.slot != 1)
        fail($sformatf("group %0d took slot %0d for a command accepted at edge %0d, %0d edges after the acknowledgment that raised slot 0; its bank read came more than %0d edges after acceptance",
                       group, probe.slot, accept_edge, accept_edge - ack_edge, FEEDBACK_LAG_LIMIT + 1));
    end
    for (int i = first; i < first + count; i++)
      sent.push_back(taken_descriptors[i]);
    acknowledge_all(sent);
    wait_completions();
    fabric_on = 1'b1;
  endtask

  task automatic run_conflicts();
    int offset;
    int group;
    int bank;
    int neighbours[3];
    int target;
    int chunk_rate;
    int ack_rate;
    longint edges;
    int latencies;
    int lowest_chunk_rate;
    int lowest_ack_rate;

    power_up_begin();
    register_write(ADDRESS_AGE_INTERVAL, 65535);
    power_up_end();
    wait_edges(300);

    // no conflict has happened since reset
    check_arbitration();
    check_load_timing();
    check_feedback_lag();
    quiesce();

    // command to first chunk, pipeline empty
    for (int i = 0; i < 12; i++) begin
      send_command(make_command(random.below(GROUPS), random.below(4)));
      quiesce();
    end
    latencies = model.exact_first_chunk_checks;
    if (latencies < 12)
      fail($sformatf("bench: only %0d first-chunk latencies measured without conflicts", latencies));
    $display("FIGURE first_chunk_edges %0d", model.first_chunk_latencies[model.first_chunk_latencies.size() - 1]);

    // acknowledgment to selection: tied minimal slots, one cost step on one of them, decisions on every
    // fourth edge; the fabric returns the chunks' own acknowledgments later with no cost change
    ecn_per_thousand = 0;
    rtt_per_thousand = '{1000, 0, 0, 0};
    ack_latency_low = 200;
    ack_latency_high = 300;
    for (int round = 0; round < 24; round++) begin
      bank = random.below(BANKS);
      group = pick_group(bank);
      for (int slot = 0; slot < SLOTS; slot++)
        send_load(link_of(group, slot, model.seed_register), slot < 2 ? 0 : 100);
      for (int n = 0; n < 3; n++)
        neighbours[n] = random.below(ROWS) * BANKS + (bank + 1 + n) % BANKS;
      wait_edges(8);
      target = model.descriptor_count + 16;
      for (int i = 0; i < 16; i++) begin
        send_command(make_command(group, 0));
        for (int n = 0; n < 3; n++)
          send_command(make_command(neighbours[n], 0));
      end
      while (model.descriptor_count < target)
        wait_edges(1);

      // Decisions for the group fall every fourth edge, so the acknowledgment is timed to land 5, 6 or 7
      // edges before one of them.
      offset = 5 + round % 3;
      do
        wait_edges(1);
      while ((edge_count + 1 + offset - (group_seen_edge[group] - 1)) % 4 != 0);
      inject(cost_ack(group, round % 2, 1'b0, 1));
      wait_acks_sent();
      quiesce();
      inject(cost_ack(group, round % 2, 1'b0, 0));
      wait_acks_sent();
      quiesce();
    end

    // each fold of an acknowledgment into a cost, probed exactly
    ack_latency_low = 400;
    ack_latency_high = 500;
    group = pick_group(random.below(BANKS));
    probe_costs(group);
    for (int weight = 0; weight < 2; weight++) begin
      if (weight == 1) begin
        register_write(ADDRESS_ECN_WEIGHT, 23);
        #200.0;
      end
      for (int ecn = 0; ecn < 2; ecn++)
        for (int rtt = 0; rtt < 4; rtt++) begin
          for (int i = 0; i < 2; i++)
            inject(cost_ack(group, random.below(SLOTS), ecn, rtt));
          wait_acks_sent();
          probe_costs(group);
        end
    end
    for (int i = 0; i < 10; i++)
      inject(cost_ack(group, 3, 1'b1, 3));
    wait_acks_sent();
    probe_costs(group);
    for (int i = 0; i < 40; i++)
      inject(cost_ack(group, i % SLOTS, 1'b0, 0));
    wait_acks_sent();
    probe_costs(group);
    quiesce();

    // selector and feedback on one bank every cycle, in each bank in turn
    fabric_on = 1'b1;
    ack_in_order = 1'b1;
    ack_bank_avoid = 1'b0;
    ack_latency_low = 24;
    ack_latency_high = 24;
    lowest_chunk_rate = 1000;
    lowest_ack_rate = 1000;
    for (bank = 0; bank < BANKS; bank++) begin
      for (int i = 0; i < 1100; i++) begin
        if (i == 300)
          open_window();
        if (command_queue.size() < 8)
          send_command(make_command(random.below(ROWS) * BANKS + bank, 0));
        wait_edges(1);
      end
      edges = edge_count - window_start_edge;
      chunk_rate = per_kcycle(chunks_taken - window_chunks, edges);
      ack_rate = per_kcycle(acks_taken - window_acks, edges);
      if (chunk_rate < 400 || ack_rate < 400)
        fail($sformatf("with selector and feedback on bank %0d, %0d chunks and %0d acknowledgments per 1,000 cycles; one side starves",
                       bank, chunk_rate, ack_rate));
      if (chunk_rate < lowest_chunk_rate)
        lowest_chunk_rate = chunk_rate;
      if (ack_rate < lowest_ack_rate)
        lowest_ack_rate = ack_rate;
    end
    $display("FIGURE conflict_chunks_per_kcycle %0d", lowest_chunk_rate);
    $display("FIGURE conflict_acks_per_kcycle %0d", lowest_ack_rate);
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  task automatic config_round(int writes);
    int bias_value;
    int interval;
    for (int i = 0; i < writes; i++) begin
      bias_value = i == writes - 1 ? (writes % 2 == 0 ? 5 : 250) : random.below(256);
      register_write(ADDRESS_BIAS, bias_value);
      interval = i == writes - 1 ? (writes % 2 == 0 ? 9 : 13) : random.between(8, 40);
      register_write(ADDRESS_AGE_INTERVAL, interval);
    end
  endtask

  task automatic run_config();
    real configuration_wait_start;

    power_up_begin();
    power_up_end();
    ll_per_thousand = 200;
    ll_load_high = 255;
    ecn_per_thousand = 0;
    rtt_per_thousand = '{1000, 0, 0, 0};
    ack_bank_avoid = 1'b1;
    random_traffic(300);
    for (int writes = 2; writes <= 3; writes++) begin
      stop_traffic();
      config_round(writes);
      random_traffic(100);
      @(negedge reg_clk);
      #0.1;
      reset_core_for(50.0);
      wait_ready();
      check_configuration_registers();
      calibrate_aging();
      random_traffic(800);
    end

    // register port reset alone: configuration back to reset values in the running core
    stop_traffic();
    quiesce();
    @(negedge reg_clk);
    #0.1;
    reset_register_port_for(12.0);
    check_configuration_registers();
    wait_edges(200);

    // The core leaves its reset while the register port is still held, so no configuration can be sent,
    // and it must not become ready until the port is released.
    @(negedge reg_clk);
    #0.1;
    register_reset_assert();
    core_reset_assert();
    #(30.0 - 0.05);
    core_reset_release();
    configuration_wait_start = $realtime;
    while (!model.clock_started || edge_count < model.first_edge + 3 * CLEAR_EDGES) begin
      #5.0;
      if (cmd_ready)
        fail("cmd_ready rose while the register port was in reset and could not send the configuration");
      if ($realtime - configuration_wait_start > 6000.0)
        fail("bench: the core clock did not restart within 6 us with the register port in reset");
    end
    register_reset_release();
    wait_ready();
    check_configuration_registers();
    calibrate_aging();
    random_traffic(800);
    stop_traffic();
    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  task automatic run_scan();
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_clock_on = 1'b1;
    model.register_period_ns = 10.0;
    #60.1;
    register_reset_release();
    #20.0;

    // link-load words while the core is held are dropped
    ll_per_thousand = 1000;
    #200.0;
    ll_per_thousand = 0;
    #50.0;
    core_reset_release();
    wait_ready();
    status_expect(STATUS_LOCKED, 1'b0, 200.0, "in test mode, where the PLL is held in reset");
    status_expect(STATUS_CORE_READY, 1'b1, 200.0, "in test mode after the core reset");
    ll_per_thousand = 100;
    for (int i = 0; i < 8; i++)
      send_command(make_command(random.below(GROUPS), random.below(4)));
    quiesce();
    ll_per_thousand = 0;
    quiesce();
    check_counters(1'b1);
    finish_run();
  endtask

  // run selection and watchdog
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    north_random = new(seed + 1000);
    east_random = new(seed + 2000);
    register_random = new(seed + 3000);
    model = new();
    if (!$value$plusargs("trace_group=%d", model.trace_group))
      model.trace_group = -1;
    model.trace_ids = $test$plusargs("trace_ids");
    run_limit_ns = test_name == "crossings" ? 400000.0 : 150000.0;
    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, run_limit_ns));
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "resets": run_resets();
      "crossings": run_crossings();
      "pll": run_pll();
      "backpressure": run_backpressure();
      "aging": run_aging();
      "stale": run_stale();
      "freelist": run_freelist();
      "conflicts": run_conflicts();
      "config": run_config();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
