// Scan shift and capture testbench for the final netlist of either level

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 32768;
  localparam real PERIOD_NS = 10.0;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Design
  // Every functional input is held low, so a capture acts on the logic
  // with the loaded state only.
`ifdef TOP
  hiiumaa dut (
    .ref_clk        (1'b0),
    .reg_clk        (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (reset_n),
    .reg_rst_n      (reset_n),
    .core_clk_north (),
    .core_clk_east  (),
    .scan_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       ('0),
    .cpl_valid      (),
    .cpl_ready      (1'b0),
    .cpl_data       (),
    .chk_valid      (),
    .chk_ready      (1'b0),
    .chk_data       (),
    .ack_valid      (1'b0),
    .ack_ready      (),
    .ack_data       ('0),
    .ll_valid       (1'b0),
    .ll_data        ('0),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (),
    .reg_rdata      ()
  );
`else
  spray_core dut (
    .clk              (scan_clk),
    .rst_n            (reset_n),
    .rst_raw_n        (reset_n),
    .cmd_valid        (1'b0),
    .cmd_ready        (),
    .cmd_data         ('0),
    .chk_valid        (),
    .chk_ready        (1'b0),
    .chk_data         (),
    .ack_valid        (1'b0),
    .ack_ready        (),
    .ack_data         ('0),
    .ll_valid         (1'b0),
    .ll_data          ('0),
    .trk_valid        (),
    .trk_ready        (1'b0),
    .trk_data         (),
    .id_valid         (1'b0),
    .id_ready         (),
    .id_data          ('0),
    .ctx_valid        (),
    .ctx_ready        (1'b0),
    .ctx_data         (),
    .cfg_bias         ('0),
    .cfg_age_interval ('0),
    .cfg_ecn_weight   ('0),
    .cfg_hash_seed    ('0),
    .cfg_toggle       (1'b0),
    .st_chunks        (),
    .st_ll_words      (),
    .st_epoch_drops   (),
    .st_ready         (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Chain lengths and streams
  int                length [CHAINS];
  bit                inverted [CHAINS];
  int                longest;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int                cycle = 0;
  int                failures = 0;
  logic [31:0]       state = 32'h2545_f491;

  // One shift cycle: scan_out is read and scan_in driven while the clock is
  // low, so received[t] holds what the chains show before rising edge t.
  task automatic shift(input logic [CHAINS-1:0] bits);
    received[cycle] = scan_out;
    sent[cycle] = bits;
    scan_in = bits;
    @(posedge scan_clk);
    @(negedge scan_clk);
    cycle++;
  endtask

  // Patterns
  // A lone one every 61 cycles, alternating bits and a pseudo-random
  // stream, each longer than the longest chain. The chains get different
  // phases, so a crossed pair of chains shows up.
  function automatic logic [CHAINS-1:0] pattern(input int t, input int span);
    logic [CHAINS-1:0] bits;
    for (int i = 0; i < CHAINS; i++) begin
      if (t < span)
        bits[i] = (t % 61) == (7 * i + 3);
      else if (t < 2 * span)
        bits[i] = t[0] ^ i[0] ^ i[1];
      else begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        bits[i] = state[11];
      end
    end
    return bits;
  endfunction

  function automatic string polarity_name(input bit flipped);
    if (flipped)
      return "inverted";
    return "true";
  endfunction

  // Where a broken chain's pattern went
  function automatic string diagnose(input int chain, input int first, input int last);
    for (int delay = 1; delay < first; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        int matched = 1;
        for (int t = first; t < last && matched; t++)
          if (received[t][chain] !== (sent[t - delay][chain] ^ polarity[0]))
            matched = 0;
        if (matched)
          return $sformatf("the pattern arrives after %0d cycles, %s", delay, polarity_name(polarity[0]));
      end
    return "no shifted copy of the pattern arrives";
  endfunction

  int span;
  int unload_start [4];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("FAIL: no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), value)) begin
        $display("FAIL: no polarity for chain %0d", i);
        $finish;
      end
      inverted[i] = value[0];
      if (length[i] > longest)
        longest = length[i];
    end
    span = longest + MARGIN;
    if (3 * span + 6 * longest > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Reset
    // The reset synchronizers are not scanned and start at random, so the
    // resets are pulsed once before the shift.
    repeat (4)
      @(negedge scan_clk);
    reset_n = 1'b1;
    repeat (4)
      @(negedge scan_clk);

    // Flush
    for (int t = 0; t < 3 * span + longest; t++)
      shift(pattern(t, span));
    for (int i = 0; i < CHAINS; i++) begin
      int checked;
      int mismatched;
      int first_bad;
      checked = 0;
      mismatched = 0;
      first_bad = -1;
      for (int t = length[i]; t < cycle; t++) begin
        checked++;
        if (received[t][i] !== (sent[t - length[i]][i] ^ inverted[i])) begin
          mismatched++;
          if (first_bad < 0)
            first_bad = t;
        end
      end
      if (mismatched == 0)
        $display("PASS chain %0d: %0d flops, scan_out %s, %0d bits checked", i, length[i],
                 polarity_name(inverted[i]), checked);
      else begin
        failures++;
        $display("FAIL chain %0d: %0d flops expected, scan_out %s, %0d of %0d bits wrong from cycle %0d, %s",
                 i, length[i], polarity_name(inverted[i]), mismatched, checked, first_bad,
                 diagnose(i, span, cycle));
      end
    end

    // Capture
    // Four different loads are each followed by one capture edge with
    // scan_en low and unloaded while the next load goes in, the last two
    // with the resets asserted. Bits that differ from the load show that
    // the flops took their D inputs. Bits that differ between the first two
    // captures but not between the last two are registers that the reset
    // clears and that took logic values with the reset released.
    for (int load = 0; load < 4; load++) begin
      for (int t = 0; t < longest; t++)
        shift(pattern(2 * span + t, span));
      scan_en = 1'b0;
      reset_n = load < 2;
      @(posedge scan_clk);
      @(negedge scan_clk);
      scan_en = 1'b1;
      reset_n = 1'b1;
      unload_start[load] = cycle;
    end
    for (int t = 0; t < longest; t++)
      shift(pattern(2 * span + t, span));
    begin
      int changed;
      int released;
      changed = 0;
      released = 0;
      for (int i = 0; i < CHAINS; i++) begin
        int chain_changed;
        int chain_released;
        chain_changed = 0;
        chain_released = 0;
        for (int k = 0; k < length[i]; k++) begin
          logic image [4];
          for (int load = 0; load < 4; load++)
            image[load] = received[unload_start[load] + k][i];
          if (image[0] !== (sent[unload_start[0] + k - length[i]][i] ^ inverted[i]))
            chain_changed++;
          if (image[0] !== image[1] && image[2] === image[3])
            chain_released++;
        end
        $display("capture chain %0d: %0d bits changed by the capture, %0d follow the load only out of reset",
                 i, chain_changed, chain_released);
        changed += chain_changed;
        released += chain_released;
      end
      if (changed > 0 && released > 0)
        $display("PASS capture: %0d bits changed, %0d follow the load only out of reset", changed, released);
      else begin
        failures++;
        $display("FAIL capture: %0d bits changed, %0d follow the load only out of reset", changed, released);
      end
    end

    if (failures == 0)
      $display("PASS: %0d chains flushed and captured in %0d shift cycles", CHAINS, cycle);
    else
      $display("FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
