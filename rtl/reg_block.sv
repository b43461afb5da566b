// Register block: register port, configuration, PLL control and counter snapshots.
// It runs on reg_clk, so accesses are served while the core is in reset. Configuration reaches
// the core as held values announced by a toggle, and snapshots come back as held values
// announced by a returned toggle. A configuration write or snapshot request that finds the
// previous transfer unsettled waits in its execute cycle, which delays its reg_ack.
// Everything that mirrors the core's state (the PLL lock, the core's reset and readiness, and
// the snapshot acknowledgment) takes pll_rst_n, the core reset as released on this clock, and
// never the register port reset, so it is valid in the first cycle after a register port reset.
module reg_block
  import hiiumaa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pll_rst_n,
  input  logic                          port_enable,
  input  logic                          scan_en,

  // Register port
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  // PLL control
  output logic                          pll_hold,
  output logic [5:0]                    pll_div,
  input  logic                          pll_lock,

  // Core state
  input  logic                          core_running,
  input  logic                          core_ready,

  // Configuration
  output logic [7:0]                    cfg_bias,
  output logic [15:0]                   cfg_age_interval,
  output logic [6:0]                    cfg_ecn_weight,
  output logic [GROUP_BITS-1:0]         cfg_hash_seed,
  output logic                          cfg_toggle,

  // Counter snapshots
  output logic                          snapshot_request,
  input  logic                          snapshot_ack,
  input  logic [7:0][COUNTER_BITS-1:0]  snapshot
);

  localparam logic [7:0] PLL_CONTROL_ADDRESS = 8'h00;
  localparam logic [7:0] PLL_DIV_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] BIAS_ADDRESS = 8'h04;
  localparam logic [7:0] AGE_INTERVAL_ADDRESS = 8'h05;
  localparam logic [7:0] ECN_WEIGHT_ADDRESS = 8'h06;
  localparam logic [7:0] HASH_SEED_ADDRESS = 8'h07;
  localparam logic [7:0] SNAPSHOT_ADDRESS = 8'h08;
  localparam logic [4:0] COUNTER_PAGE = 5'b00010;

  logic                          request_valid;
  logic                          request_write;
  logic [7:0]                    request_address;
  logic [15:0]                   request_data;
  logic                          acknowledge;
  logic                          settling;
  logic                          access_open;
  logic                          config_write;
  logic                          snapshot_write;
  logic                          stall;
  logic                          execute;
  logic [15:0]                   age_interval_value;
  logic [1:0]                    config_wait;
  logic                          config_send;
  logic                          resend_pending;
  logic                          lock_sync;
  logic                          core_running_sync;
  logic                          core_running_last;
  logic                          core_restarted;
  logic                          core_ready_sync;
  logic                          snapshot_ack_sync;
  logic                          snapshot_settled;
  logic                          snapshot_busy;
  logic                          snapshot_stale;
  logic                          snapshot_done;
  logic                          copy_enable;
  logic                          copy_clk;
  logic [7:0][COUNTER_BITS-1:0]  copies;
  logic [31:0]                   read_value;

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= reg_req;
  end

  always_ff @(posedge clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata[15:0];
  end

  // Access sequencing
  // The requester still holds the finished access at the edge that samples reg_ack, so the
  // request registered at that edge is skipped.
  assign access_open = request_valid & ~acknowledge & ~settling;
  assign config_write = request_write & (request_address[7:2] == 6'b000001);
  assign snapshot_write = request_write & (request_address == SNAPSHOT_ADDRESS);
  assign stall = (config_write & (config_wait != 2'd0)) | (snapshot_write & core_running_sync & ~snapshot_settled);
  assign execute = access_open & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      settling <= 1'b0;
    end else begin
      acknowledge <= execute;
      settling <= acknowledge;
    end
  end

  assign reg_ack = acknowledge & port_enable;

  always_ff @(posedge clk) begin
    if (execute)
      reg_rdata <= read_value;
  end

  // PLL control
  always_ff @(posedge clk) begin
    if (!pll_rst_n) begin
      pll_hold <= 1'b0;
      pll_div <= PLL_DIV_RESET;
    end else if (execute & request_write) begin
      if (request_address == PLL_CONTROL_ADDRESS)
        pll_hold <= request_data[0];
      if ((request_address == PLL_DIV_ADDRESS) & pll_hold)
        pll_div <= request_data[5:0];
    end
  end

  // Configuration registers
  assign age_interval_value = (request_data[15:0] < AGE_INTERVAL_MIN) ? AGE_INTERVAL_MIN : request_data[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_bias <= BIAS_RESET;
      cfg_age_interval <= AGE_INTERVAL_RESET;
      cfg_ecn_weight <= ECN_WEIGHT_RESET;
      cfg_hash_seed <= HASH_SEED_RESET;
    end else if (execute & config_write) begin
      case (request_address[1:0])
        BIAS_ADDRESS[1:0]:         cfg_bias <= request_data[7:0];
        AGE_INTERVAL_ADDRESS[1:0]: cfg_age_interval <= age_interval_value;
        ECN_WEIGHT_ADDRESS[1:0]:   cfg_ecn_weight <= request_data[6:0];
        HASH_SEED_ADDRESS[1:0]:    cfg_hash_seed <= request_data[GROUP_BITS-1:0];
      endcase
    end
  end

  // Configuration transfer
  // The values and the toggle change at one edge and then hold for three cycles, which
  // covers the core's toggle synchronizer and capture. The whole set is sent again after
  // either reset ends, since a core reset clears the core's copy.
  assign config_send = (config_wait == 2'd0) & ((access_open & config_write) | resend_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_toggle <= 1'b0;
      config_wait <= 2'd2;
    end else if (config_send) begin
      cfg_toggle <= ~cfg_toggle;
      config_wait <= 2'd2;
    end else if (config_wait != 2'd0) begin
      config_wait <= config_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      resend_pending <= 1'b1;
    else if (core_restarted)
      resend_pending <= 1'b1;
    else if (config_send)
      resend_pending <= 1'b0;
  end

  // Core state synchronizers
  bit_sync u_lock_sync (
    .clk   (clk),
    .rst_n (pll_rst_n),
    .d     (pll_lock),
    .q     (lock_sync)
  );

  bit_sync u_core_running_sync (
    .clk   (clk),
    .rst_n (pll_rst_n),
    .d     (core_running),
    .q     (core_running_sync)
  );

  bit_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (pll_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  always_ff @(posedge clk) begin
    if (!pll_rst_n)
      core_running_last <= 1'b0;
    else
      core_running_last <= core_running_sync;
  end

  assign core_restarted = core_running_sync & ~core_running_last;

  // Snapshot handshake
  // The acknowledgment has one stage more than the core state, so a core reset is always seen
  // here no later than the acknowledgment change that its clear causes.
  bit_sync #(
    .STAGES (3)
  ) u_snapshot_ack_sync (
    .clk   (clk),
    .rst_n (pll_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_settled = snapshot_ack_sync == snapshot_request;
  assign snapshot_done = snapshot_busy & core_running_sync & snapshot_settled;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_running_sync) begin
      snapshot_request <= 1'b0;
      snapshot_busy <= 1'b0;
    end else if (execute & snapshot_write) begin
      snapshot_request <= ~snapshot_request;
      snapshot_busy <= 1'b1;
    end else if (snapshot_done) begin
      snapshot_busy <= 1'b0;
    end
  end

  // A register port reset clears the copies, so they are stale until the next snapshot.
  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_stale <= 1'b1;
    else if (!core_running_sync)
      snapshot_stale <= 1'b1;
    else if (snapshot_done)
      snapshot_stale <= 1'b0;
  end

  // Snapshot copies
  assign copy_enable = snapshot_done | ~rst_n;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n)
      copies <= '0;
    else
      copies <= snapshot;
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (request_address)
      PLL_CONTROL_ADDRESS:  read_value[0] = pll_hold;
      PLL_DIV_ADDRESS:      read_value[5:0] = pll_div;
      STATUS_ADDRESS:       read_value[4:0] = {core_ready_sync, snapshot_busy, snapshot_stale, ~core_running_sync, lock_sync};
      BIAS_ADDRESS:         read_value[7:0] = cfg_bias;
      AGE_INTERVAL_ADDRESS: read_value[15:0] = cfg_age_interval;
      ECN_WEIGHT_ADDRESS:   read_value[6:0] = cfg_ecn_weight;
      HASH_SEED_ADDRESS:    read_value[GROUP_BITS-1:0] = cfg_hash_seed;
      default: begin
        if (request_address[7:3] == COUNTER_PAGE)
          read_value = copies[request_address[2:0]];
      end
    endcase
  end

  // Invariants
  config_announced: assert property (@(posedge clk) disable iff (!rst_n)
    $changed({cfg_bias, cfg_age_interval, cfg_ecn_weight, cfg_hash_seed}) |-> $changed(cfg_toggle));
  config_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    ($changed(cfg_toggle) | $past($changed(cfg_toggle))) |=> $stable(cfg_toggle));

endmodule
