// Register port acknowledgment timing and read-back

`timescale 1ns / 1ps

module reg_port_tb;

  import hiiumaa_model_pkg::*;

  localparam logic [7:0] ADDRESS_LL_WORDS = ADDRESS_COUNTERS + 8'(COUNTER_LL_WORDS);
  localparam int SNAPSHOT_CYCLES = 16;
  localparam int SNAPSHOT_LATE = 14;
  localparam int RESEND_LATE = 2;

  // run options
  real ref_period_ns = 10.0;
  int pll_div = 0;
  int seed = 1;
  bit failed = 1'b0;

  // ports
  logic ref_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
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

  hiiumaa dut (.*);

  // clocks
  // Odd start offsets keep the edges of the asynchronous clocks from coinciding.
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      ref_period_ns = text.atoreal();
    forever
      #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    #0.37;
    forever
      #2.5 reg_clk = ~reg_clk;
  end

  initial begin
    #0.13;
    forever
      #5.0 scan_clk = ~scan_clk;
  end

  // failures
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
      $error("register port check failed");
    end
    $finish;
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDRESS_PLL_CONTROL: return "PLL_CONTROL";
      ADDRESS_PLL_DIV: return "PLL_DIV";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_BIAS: return "BIAS";
      ADDRESS_AGE_INTERVAL: return "AGE_INTERVAL";
      ADDRESS_ECN_WEIGHT: return "ECN_WEIGHT";
      ADDRESS_HASH_SEED: return "HASH_SEED";
      ADDRESS_SNAPSHOT: return "SNAPSHOT";
      default: return $sformatf("address %h", address);
    endcase
  endfunction

  // data source
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // expected register contents
  logic [31:0] configuration [logic [7:0]];
  logic [7:0] config_addresses [4] = '{ADDRESS_BIAS, ADDRESS_AGE_INTERVAL, ADDRESS_ECN_WEIGHT, ADDRESS_HASH_SEED};
  logic [7:0] unmapped_addresses [6] = '{8'h03, 8'h09, 8'h0f, 8'h18, 8'h84, 8'hff};
  int expected_pll_div = PLL_DIV_RESET;
  bit expected_snapshot_old = 1'b1;
  int load_words = 0;
  int snapshot_load_words = 0;

  function automatic void configuration_reset();
    configuration[ADDRESS_BIAS] = BIAS_RESET;
    configuration[ADDRESS_AGE_INTERVAL] = AGE_INTERVAL_RESET;
    configuration[ADDRESS_ECN_WEIGHT] = ECN_WEIGHT_RESET;
    configuration[ADDRESS_HASH_SEED] = HASH_SEED_RESET;
  endfunction

  function automatic logic [31:0] stored_value(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDRESS_BIAS: return {24'd0, data[7:0]};
      ADDRESS_AGE_INTERVAL: return data[15:0] < AGE_INTERVAL_MIN ? AGE_INTERVAL_MIN : {16'd0, data[15:0]};
      ADDRESS_ECN_WEIGHT: return {25'd0, data[6:0]};
      default: return {22'd0, data[9:0]};
    endcase
  endfunction

  // register port
  int edge_count = 0;
  int idle_cycles = 0;
  bit access_pending = 1'b0;
  int last_ack_edge = 0;
  int late_acks = 0;

  always @(posedge reg_clk)
    edge_count++;

  always @(negedge reg_clk) begin
    if (reg_ack && !reg_rst_n)
      fail("reg_ack high during the register port reset");
    else if (reg_ack && !access_pending)
      fail("reg_ack with no access pending");
  end

  task automatic idle(int cycles);
    repeat (cycles)
      @(negedge reg_clk);
    idle_cycles = cycles;
  endtask

  // Every access is presented just after a falling reg_clk edge and ends at the falling edge after
  // its reg_ack, so the next one can follow back to back. Late is the number of cycles by which
  // reg_ack may miss the second edge after the start.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input int late, output logic [31:0] read_data);
    int start_edge;
    int ack_edge;
    string what;
    what = $sformatf("%s %s%s after %0d idle cycles", write ? "write" : "read", register_name(address),
                     write ? $sformatf(" = %h", data) : "", idle_cycles);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    access_pending = 1'b1;
    start_edge = edge_count + 1;
    do begin
      @(negedge reg_clk);
      ack_edge = edge_count + 1;
      if (reg_ack && ack_edge < start_edge + 2)
        fail($sformatf("%s: reg_ack at edge %0d after the start, before edge 2", what, ack_edge - start_edge));
      if (!reg_ack && ack_edge >= start_edge + 2 + late)
        fail($sformatf("%s: no reg_ack at edge %0d after the start, due at edge %0d", what, ack_edge - start_edge,
                       2 + late));
    end while (!reg_ack);
    read_data = reg_rdata;
    last_ack_edge = ack_edge;
    if (ack_edge > start_edge + 2)
      late_acks++;
    @(negedge reg_clk);
    if (reg_ack)
      fail($sformatf("%s: reg_ack high for more than one cycle", what));
    reg_req = 1'b0;
    reg_we = 1'b0;
    access_pending = 1'b0;
    idle_cycles = 0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data, input int late = 0);
    logic [31:0] unused;
    register_access(1'b1, address, data, late, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, random_word(), 0, value);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s read %h, expected %h", register_name(address), value, expected));
  endtask

  // Callers give a late allowance only where the write can meet the resend after a reset.
  task automatic config_write(input logic [7:0] address, input int late = 0);
    logic [31:0] data;
    data = random_word();
    if (address == ADDRESS_AGE_INTERVAL && random_below(4) == 0)
      data[15:0] = 16'(random_below(8));
    register_write(address, data, late);
    configuration[address] = stored_value(address, data);
  endtask

  task automatic status_read(output logic [31:0] status);
    register_read(ADDRESS_STATUS, status);
    if (status[31:5] !== '0)
      fail($sformatf("STATUS read %h, reserved bits set", status));
  endtask

  // read-back
  task automatic check_configuration();
    foreach (config_addresses[i])
      register_expect(config_addresses[i], configuration[config_addresses[i]]);
  endtask

  task automatic check_status();
    logic [31:0] status;
    logic [31:0] expected;
    expected = '0;
    expected[STATUS_LOCKED] = 1'b1;
    expected[STATUS_SNAPSHOT_OLD] = expected_snapshot_old;
    expected[STATUS_CORE_READY] = 1'b1;
    status_read(status);
    if (status !== expected)
      fail($sformatf("STATUS read %h with the core running, expected %h", status, expected));
  endtask

  task automatic check_counters();
    for (int i = 0; i < 8; i++)
      register_expect(ADDRESS_COUNTERS + 8'(i), ADDRESS_COUNTERS + 8'(i) == ADDRESS_LL_WORDS ? 32'(snapshot_load_words) : 32'd0);
  endtask

  task automatic check_mapped_registers();
    register_expect(ADDRESS_PLL_CONTROL, 32'd0);
    register_expect(ADDRESS_PLL_DIV, 32'(expected_pll_div));
    check_status();
    check_configuration();
    register_expect(ADDRESS_SNAPSHOT, 32'd0);
    check_counters();
    foreach (unmapped_addresses[i])
      register_expect(unmapped_addresses[i], 32'd0);
  endtask

  // Addresses 0x80, 0x81, 0x84 and 0x88 differ from mapped registers in bit 7 alone, so they catch a
  // partial decode.
  task automatic check_ignored_writes();
    register_write(8'h80, 32'h1);
    register_write(8'h81, 32'h3);
    register_write(ADDRESS_STATUS, 32'hffff_ffff);
    register_write(8'h84, random_word());
    register_write(8'h47, random_word());
    register_write(8'h88, 32'h1);
    register_write(ADDRESS_LL_WORDS, random_word());
    register_write(8'h0c, random_word());
    check_status();
    register_expect(ADDRESS_PLL_CONTROL, 32'd0);
    register_expect(ADDRESS_PLL_DIV, 32'(expected_pll_div));
    check_configuration();
    register_expect(ADDRESS_LL_WORDS, 32'(snapshot_load_words));
  endtask

  // configuration write timing
  task automatic check_write_timing(bit full);
    int gaps [$] = '{3, 4, 5, 6, 7, 8, 9};

    // idle gaps of every phase
    foreach (gaps[i])
      foreach (config_addresses[j]) begin
        idle(gaps[i]);
        config_write(config_addresses[j]);
      end
    check_configuration();
    if (!full)
      return;

    // back to back
    repeat (3)
      foreach (config_addresses[j])
        config_write(config_addresses[j]);
    config_write(ADDRESS_BIAS);
    config_write(ADDRESS_BIAS);
    config_write(ADDRESS_HASH_SEED);
    config_write(ADDRESS_HASH_SEED);
    check_configuration();

    // reads between writes
    for (int gap = 0; gap < 6; gap++) begin
      logic [7:0] address;
      address = config_addresses[gap % 4];
      idle(gap);
      check_status();
      idle(5 - gap);
      config_write(address);
      register_expect(address, configuration[address]);
    end

    // reads after idle gaps
    foreach (gaps[i]) begin
      idle(gaps[i]);
      register_expect(config_addresses[i % 4], configuration[config_addresses[i % 4]]);
    end
  endtask

  // link-load words, counted by LL_WORDS
  task automatic send_link_loads(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk_east);
      ll_valid = 1'b1;
      ll_data = random_word();
    end
    @(negedge core_clk_east);
    ll_valid = 1'b0;
    load_words += count;
    @(negedge reg_clk);
  endtask

  task automatic wait_snapshot();
    logic [31:0] status;
    int write_ack_edge;
    int start_edge;
    write_ack_edge = last_ack_edge;
    do begin
      start_edge = edge_count + 1;
      status_read(status);
      if (status[STATUS_SNAPSHOT_BUSY] && start_edge >= write_ack_edge + SNAPSHOT_CYCLES)
        fail($sformatf("STATUS[3] still set %0d cycles after the SNAPSHOT write", start_edge - write_ack_edge));
    end while (status[STATUS_SNAPSHOT_BUSY]);
    snapshot_load_words = load_words;
    expected_snapshot_old = 1'b0;
  endtask

  task automatic check_snapshots();
    send_link_loads(3 + random_below(6));
    idle(4);
    register_write(ADDRESS_SNAPSHOT, random_word());
    wait_snapshot();
    check_status();
    check_counters();

    // The second write finds the first copy under way.
    send_link_loads(1 + random_below(6));
    idle(4);
    register_write(ADDRESS_SNAPSHOT, random_word());
    register_write(ADDRESS_SNAPSHOT, random_word(), SNAPSHOT_LATE);
    wait_snapshot();
    check_counters();
  endtask

  // bring-up
  task automatic program_pll(int multiplier);
    register_write(ADDRESS_PLL_CONTROL, 32'h1);
    register_expect(ADDRESS_PLL_CONTROL, 32'h1);
    register_write(ADDRESS_PLL_DIV, 32'(multiplier));
    register_expect(ADDRESS_PLL_DIV, 32'(multiplier));
    register_write(ADDRESS_PLL_CONTROL, 32'h0);
    expected_pll_div = multiplier;
  endtask

  // Each core restart resends the configuration, so a write among these polls may be held by it.
  task automatic wait_ready();
    logic [31:0] status;
    int start_edge;
    start_edge = edge_count;
    forever begin
      repeat (3) begin
        idle(random_below(3));
        config_write(config_addresses[random_below(4)], RESEND_LATE);
      end
      idle(random_below(3));
      status_read(status);
      if (status[STATUS_CORE_READY])
        break;
      if (edge_count - start_edge > 1200)
        fail("STATUS[4] not set within 6 us of the core reset");
    end
    if (!status[STATUS_LOCKED] || status[STATUS_CORE_RESET])
      fail($sformatf("STATUS read %h, ready without lock or in reset", status));
  endtask

  task automatic power_up();
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #30.0;
    reg_rst_n = 1'b1;
    #10.0;
    core_rst_n = 1'b1;
    configuration_reset();
    @(negedge reg_clk);

    // PLL registers take core_rst_n through a two-stage synchronizer
    idle(3);
    if (pll_div != 0)
      program_pll(pll_div);
    wait_ready();
  endtask

  // resets
  task automatic reset_core();
    @(negedge reg_clk);
    #0.1;
    core_rst_n = 1'b0;
    #20.0;
    core_rst_n = 1'b1;
    expected_pll_div = PLL_DIV_RESET;
    expected_snapshot_old = 1'b1;
    load_words = 0;
    @(negedge reg_clk);
    config_write(ADDRESS_HASH_SEED, RESEND_LATE);
    wait_ready();
  endtask

  // The port leaves its reset two cycles after reg_rst_n rises, and the resend that follows can
  // hold a configuration write two cycles more.
  task automatic reset_register_port();
    @(negedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    #10.0;
    reg_rst_n = 1'b1;
    configuration_reset();
    expected_snapshot_old = 1'b1;
    snapshot_load_words = 0;
    @(negedge reg_clk);
    config_write(ADDRESS_ECN_WEIGHT, 2 + RESEND_LATE);
    check_configuration();
    check_status();
    check_counters();
  endtask

  // run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pll_div=%d", pll_div));
    random_state = 32'h2545_f491 ^ 32'(seed * 32'h9e37_79b9);
    fork
      begin
        #40000.0;
        fail("watchdog: run still going after 40 us");
      end
    join_none

    power_up();
    idle(40);
    check_mapped_registers();
    check_write_timing(1'b1);
    check_ignored_writes();
    check_snapshots();

    reset_core();
    idle(40);
    check_mapped_registers();
    check_write_timing(1'b0);

    reset_register_port();
    idle(40);
    check_write_timing(1'b0);
    check_snapshots();
    check_mapped_registers();

    if (!failed) begin
      $display("register port: %0d reg_clk cycles, %0d accesses acknowledged late where allowed", edge_count, late_acks);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
