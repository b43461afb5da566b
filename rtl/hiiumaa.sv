// Hiiumaa-ASE top level: clocking, register block, completion tracker, free list and the spray_core partition.
// The partition takes the command, chunk, acknowledgment and link-load ports unchanged, and
// the completion port is registered here. Unit clock gates close while the tracker, the free
// list and the message state are idle, and they stay open during reset so that synchronous
// resets act.
module hiiumaa
  import hiiumaa_pkg::*;
(
  // Clocks and resets
  input  logic          ref_clk,
  input  logic          reg_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,
  output logic          core_clk_north,
  output logic          core_clk_east,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // Commands
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,

  // Completions
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_data,

  // Chunk descriptors
  output logic          chk_valid,
  input  logic          chk_ready,
  output logic [127:0]  chk_data,

  // Acknowledgments
  input  logic          ack_valid,
  output logic          ack_ready,
  input  logic [63:0]   ack_data,

  // Link loads
  input  logic          ll_valid,
  input  logic [31:0]   ll_data,

  // Register port
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  // Clocks and resets
  logic                                  core_clk;
  logic                                  register_clk;
  logic                                  tracker_clk;
  logic                                  free_list_clk;
  logic                                  message_clk;
  logic                                  pll_lock;
  logic                                  pll_hold;
  logic [5:0]                            pll_div;
  logic                                  core_reset_n;
  logic                                  core_sync_rst_n;
  logic                                  core_running;
  logic                                  port_enable;
  logic                                  reg_sync_rst_n;
  logic                                  reg_port_enable;
  logic                                  pll_control_rst_n;

  // Partition interfaces
  logic                                  trk_valid;
  logic                                  trk_ready;
  track_t                                trk_data;
  logic                                  id_valid;
  logic                                  id_ready;
  free_id_t                              id_data;
  logic                                  ctx_valid;
  logic                                  ctx_ready;
  context_t                              ctx_data;
  logic [7:0]                            cfg_bias;
  logic [15:0]                           cfg_age_interval;
  logic [6:0]                            cfg_ecn_weight;
  logic [GROUP_BITS-1:0]                 cfg_hash_seed;
  logic                                  cfg_toggle;
  logic [COUNTER_BITS-1:0]               st_chunks;
  logic [COUNTER_BITS-1:0]               st_ll_words;
  logic [COUNTER_BITS-1:0]               st_epoch_drops;
  logic                                  st_ready;
  logic [7:0]                            spray_scan_out;

  // Message state
  logic [31:0]                           track_lane;
  logic [31:0]                           track_live;
  logic [31:0][GEN_BITS-1:0]             track_generation;
  logic                                  retire_valid;
  logic [ID_BITS-1:0]                    retire_id;
  logic [GEN_BITS-1:0]                   retire_generation;
  logic [31:0]                           handout_lane;
  logic [31:0][GEN_BITS-1:0]             handout_generation;
  logic                                  handout_valid;
  logic [ID_BITS-1:0]                    handout_id;

  // Tracker and free list
  logic                                  tracker_active;
  logic                                  tracker_enable;
  logic                                  free_list_active;
  logic                                  free_list_enable;
  logic                                  message_enable;
  logic                                  completion_valid;
  logic                                  completion_ready;
  logic [41:0]                           completion_data;
  logic                                  ack_marked;
  logic                                  stale_drop;
  logic                                  duplicate_drop;
  logic                                  malformed_drop;
  logic                                  clear_done;
  logic                                  free_valid;
  logic [ID_BITS-1:0]                    free_id;

  // Completion port
  logic                                  port_valid;
  logic [41:0]                           port_word;
  logic                                  spare_valid;
  logic [41:0]                           spare_word;
  logic                                  port_drain;
  logic                                  port_take;

  // Status and snapshots
  logic                                  core_ready;
  logic                                  snapshot_request;
  logic                                  snapshot_ack;
  logic [7:0][COUNTER_BITS-1:0]          snapshot;

  // Clocking and reset
  clock_reset u_clock_reset (
    .ref_clk           (ref_clk),
    .reg_clk           (reg_clk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .pll_hold          (pll_hold),
    .pll_div           (pll_div),
    .pll_lock          (pll_lock),
    .core_clk          (core_clk),
    .register_clk      (register_clk),
    .core_clk_north    (core_clk_north),
    .core_clk_east     (core_clk_east),
    .core_reset_n      (core_reset_n),
    .core_sync_rst_n   (core_sync_rst_n),
    .core_running      (core_running),
    .port_enable       (port_enable),
    .reg_sync_rst_n    (reg_sync_rst_n),
    .reg_port_enable   (reg_port_enable),
    .pll_control_rst_n (pll_control_rst_n)
  );

  // Register block
  reg_block u_reg_block (
    .clk              (register_clk),
    .rst_n            (reg_sync_rst_n),
    .pll_rst_n        (pll_control_rst_n),
    .port_enable      (reg_port_enable),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .pll_hold         (pll_hold),
    .pll_div          (pll_div),
    .pll_lock         (pll_lock),
    .core_running     (core_running),
    .core_ready       (core_ready),
    .cfg_bias         (cfg_bias),
    .cfg_age_interval (cfg_age_interval),
    .cfg_ecn_weight   (cfg_ecn_weight),
    .cfg_hash_seed    (cfg_hash_seed),
    .cfg_toggle       (cfg_toggle),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // Partition
  spray_core u_spray (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rst_raw_n        (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (spray_scan_out),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .chk_valid        (chk_valid),
    .chk_ready        (chk_ready),
    .chk_data         (chk_data),
    .ack_valid        (ack_valid),
    .ack_ready        (ack_ready),
    .ack_data         (ack_data),
    .ll_valid         (ll_valid),
    .ll_data          (ll_data),
    .trk_valid        (trk_valid),
    .trk_ready        (trk_ready),
    .trk_data         (trk_data),
    .id_valid         (id_valid),
    .id_ready         (id_ready),
    .id_data          (id_data),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_data         (ctx_data),
    .cfg_bias         (cfg_bias),
    .cfg_age_interval (cfg_age_interval),
    .cfg_ecn_weight   (cfg_ecn_weight),
    .cfg_hash_seed    (cfg_hash_seed),
    .cfg_toggle       (cfg_toggle),
    .st_chunks        (st_chunks),
    .st_ll_words      (st_ll_words),
    .st_epoch_drops   (st_epoch_drops),
    .st_ready         (st_ready)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Unit clock gates
  assign tracker_enable = tracker_active | ~core_sync_rst_n;
  assign free_list_enable = free_list_active | ~core_sync_rst_n;
  assign message_enable = handout_valid | retire_valid | ~core_sync_rst_n;

  clock_gate u_tracker_gate (
    .clk         (core_clk),
    .enable      (tracker_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  clock_gate u_free_list_gate (
    .clk         (core_clk),
    .enable      (free_list_enable),
    .test_enable (scan_en),
    .gated_clk   (free_list_clk)
  );

  clock_gate u_message_gate (
    .clk         (core_clk),
    .enable      (message_enable),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  // Completion tracker
  tracker u_tracker (
    .clk               (tracker_clk),
    .rst_n             (core_sync_rst_n),
    .trk_valid         (trk_valid),
    .trk_ready         (trk_ready),
    .trk_data          (trk_data),
    .ctx_valid         (ctx_valid),
    .ctx_ready         (ctx_ready),
    .ctx_data          (ctx_data),
    .track_lane        (track_lane),
    .track_live        (track_live),
    .track_generation  (track_generation),
    .retire_valid      (retire_valid),
    .retire_id         (retire_id),
    .retire_generation (retire_generation),
    .completion_valid  (completion_valid),
    .completion_ready  (completion_ready),
    .completion_data   (completion_data),
    .ack_marked        (ack_marked),
    .stale_drop        (stale_drop),
    .duplicate_drop    (duplicate_drop),
    .malformed_drop    (malformed_drop),
    .clear_done        (clear_done),
    .active            (tracker_active)
  );

  // Live bits and generations
  message_state u_message_state (
    .clk                (message_clk),
    .rst_n              (core_sync_rst_n),
    .scan_en            (scan_en),
    .handout_valid      (handout_valid),
    .handout_id         (handout_id),
    .handout_lane       (handout_lane),
    .handout_generation (handout_generation),
    .track_lane         (track_lane),
    .track_live         (track_live),
    .track_generation   (track_generation),
    .retire_valid       (retire_valid),
    .retire_id          (retire_id),
    .retire_generation  (retire_generation)
  );

  // Free list
  free_list u_free_list (
    .clk                (free_list_clk),
    .rst_n              (core_sync_rst_n),
    .id_valid           (id_valid),
    .id_ready           (id_ready),
    .id_data            (id_data),
    .free_valid         (free_valid),
    .free_id            (free_id),
    .handout_lane       (handout_lane),
    .handout_generation (handout_generation),
    .handout_valid      (handout_valid),
    .handout_id         (handout_id),
    .active             (free_list_active)
  );

  // Completion port
  // A spare register behind the port register lets the tracker see a registered ready, so
  // cpl_ready reaches only these two registers.
  assign completion_ready = ~spare_valid;
  assign port_take = completion_valid & ~spare_valid;
  assign port_drain = ~port_valid | cpl_ready;

  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (port_drain) begin
      port_valid <= spare_valid | port_take;
      spare_valid <= 1'b0;
    end else if (port_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_drain)
      port_word <= spare_valid ? spare_word : completion_data;
    if (~spare_valid)
      spare_word <= completion_data;
  end

  assign cpl_valid = port_valid & port_enable;
  assign cpl_data = {22'd0, port_word};

  // Freed IDs
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= cpl_valid & cpl_ready;
  end

  always_ff @(posedge core_clk) begin
    free_id <= port_word[41:32];
  end

  // Counters
  counter_snapshot u_counters (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .scan_en          (scan_en),
    .ack_marked       (ack_marked),
    .completion       (free_valid),
    .stale_drop       (stale_drop),
    .duplicate_drop   (duplicate_drop),
    .malformed_drop   (malformed_drop),
    .st_chunks        (st_chunks),
    .st_ll_words      (st_ll_words),
    .st_epoch_drops   (st_epoch_drops),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // Core ready
  // It clears as soon as the reset asserts, so STATUS[4] falls even while the core clock is stopped.
  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= st_ready & clear_done;
  end

  // Invariants
  port_hold: assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    (cpl_valid & ~cpl_ready) |=> cpl_valid & $stable(cpl_data));

endmodule
