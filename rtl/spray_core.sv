// The partition holds the transport side of the engine: chunker, path
// selector, link loads, the eight cost bank slices, acknowledgment input and
// tagger. It also keeps its own reset release, the reset epoch, the
// configuration crossing, the post-reset cost clear, the aging pacer and the
// unit clock gates.
module spray_core
  import hiiumaa_pkg::*;
  import spray_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_raw_n,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  output logic chk_valid,
  input  logic chk_ready,
  output logic [127:0] chk_data,

  input  logic ack_valid,
  output logic ack_ready,
  input  logic [63:0] ack_data,

  input  logic ll_valid,
  input  logic [31:0] ll_data,

  output logic trk_valid,
  input  logic trk_ready,
  output logic [25:0] trk_data,

  input  logic id_valid,
  output logic id_ready,
  input  logic [13:0] id_data,

  output logic ctx_valid,
  input  logic ctx_ready,
  output logic [41:0] ctx_data,

  input  logic [7:0] cfg_bias,
  input  logic [15:0] cfg_age_interval,
  input  logic [6:0] cfg_ecn_weight,
  input  logic [9:0] cfg_hash_seed,
  input  logic cfg_toggle,

  output logic [31:0] st_chunks,
  output logic [31:0] st_ll_words,
  output logic [31:0] st_epoch_drops,
  output logic st_ready,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int BANK_BITS = $clog2(COST_BANKS);
  localparam int ROW_BITS = $clog2(COST_ROWS);

  logic reset_n;
  logic lock_reset_n;
  logic raw_reset_n;
  logic reset;
  logic command_port_enable;
  logic ack_port_enable;
  logic chunk_port_enable;
  logic reset_seen;
  logic [EPOCH_BITS-1:0] epoch;

  logic toggle_synced;
  logic toggle_last;
  logic config_load;
  logic config_seen;
  logic [7:0] bias;
  logic [15:0] age_last;
  logic [6:0] ecn_weight;
  logic [GROUP_BITS-1:0] hash_seed;

  logic clear_active;
  logic clear_done;
  logic [ROW_BITS-1:0] clear_row;
  logic ready_next;

  logic [15:0] age_count;
  logic [15:0] age_count_next;
  logic [COST_BANKS-1:0] age_turn;

  logic command_ready;
  logic chunker_active;
  logic chunk_valid;
  chunk_t chunk;
  logic chunk_grant;
  context_t context_data;
  logic context_behind_valid;
  context_t context_behind;
  logic track_valid;
  logic track_held;

  logic [LINKS-1:0][LOAD_BITS-1:0] loads;
  logic load_write;
  logic [LINK_BITS-1:0] load_link;
  logic [LOAD_BITS-1:0] load_value;

  logic selector_busy;
  logic decision_valid;
  chunk_t decision_chunk;
  logic [SLOT_BITS-1:0] decision_slot;
  logic [GROUP_BITS-1:0] decision_seed;

  logic credit;
  logic chunk_out_valid;
  descriptor_t descriptor;

  logic ack_ready_unit;
  logic ack_active;
  logic feedback_valid;
  feedback_t feedback;
  logic feedback_grant;
  track_t track;

  logic [COST_BANKS-1:0] select_request;
  logic [COST_BANKS-1:0] select_grant;
  logic [COST_BANKS-1:0] feedback_request;
  logic [COST_BANKS-1:0] feedback_bank_grant;
  logic [COST_BANKS-1:0] slice_busy;
  logic [COST_BANKS-1:0][63:0] bank_words;

  logic chunker_clk;
  logic selector_clk;
  logic tagger_clk;
  logic ack_clk;

  // Reset release
  // rst_n also falls on loss of lock, while rst_raw_n is the port reset alone and always falls
  // when the core reset is applied. Each has its own synchronizer, so the logic's reset is low
  // before the first clock edge even where lock was already low as the port reset fell.
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(lock_reset_n)
  );

  reset_sync u_raw_reset_sync (
    .clk(clk),
    .rst_n_in(rst_raw_n),
    .rst_n_out(raw_reset_n)
  );

  assign reset_n = lock_reset_n & raw_reset_n;

  assign reset = !reset_n;

  // Port enables
  // These are cleared by the raw reset so that the handshake outputs fall
  // even while the PLL is unlocked and no clock edge comes. They follow the
  // lock-qualified synchronizer, which is always released last, and so stay
  // a stage of its chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_port_enable <= 1'b0;
    end else begin
      command_port_enable <= lock_reset_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_port_enable <= 1'b0;
    end else begin
      ack_port_enable <= lock_reset_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_port_enable <= 1'b0;
    end else begin
      chunk_port_enable <= lock_reset_n;
    end
  end

  assign cmd_ready = command_ready && command_port_enable;
  assign ack_ready = ack_ready_unit && ack_port_enable;
  assign chk_valid = chunk_out_valid && chunk_port_enable;

  // Reset epoch
  // The epoch has no reset because it counts core resets. It steps at the
  // first edge after each release.
  always_ff @(posedge clk) begin
    reset_seen <= reset;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      epoch <= epoch + 1'b1;
    end
  end

  // Configuration crossing
  // The register side holds the values steady for three reg_clk cycles after
  // each toggle, which covers the synchronizer and the load.
  bit_sync #(
    .STAGES(2)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_toggle),
    .q(toggle_synced)
  );

  always_ff @(posedge clk) begin
    toggle_last <= toggle_synced;
  end

  assign config_load = !reset && (toggle_synced != toggle_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      config_seen <= 1'b0;
    end else if (config_load) begin
      config_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      bias <= cfg_bias;
      ecn_weight <= cfg_ecn_weight;
      hash_seed <= cfg_hash_seed;
      age_last <= cfg_age_interval - 1'b1;
    end
  end

  // Cost clear and core ready
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_done <= 1'b0;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == ROW_BITS'(COST_ROWS - 1)) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  assign ready_next = clear_done && config_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      st_ready <= 1'b0;
    end else begin
      st_ready <= ready_next;
    end
  end

  // Aging pacer
  always_comb begin
    if (!st_ready || (age_count >= age_last)) begin
      age_count_next = '0;
    end else begin
      age_count_next = age_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_count <= '0;
      age_turn <= '0;
    end else begin
      age_count <= age_count_next;
      for (int b = 0; b < COST_BANKS; b++) begin
        age_turn[b] <= ready_next && (age_count_next == 16'(b));
      end
    end
  end

  // Unit clock gates
  clock_gate u_chunker_gate (
    .clk(clk),
    .enable(reset || chunker_active),
    .test_enable(scan_en),
    .gated_clk(chunker_clk)
  );

  clock_gate u_selector_gate (
    .clk(clk),
    .enable(reset || chunk_valid || selector_busy),
    .test_enable(scan_en),
    .gated_clk(selector_clk)
  );

  clock_gate u_tagger_gate (
    .clk(clk),
    .enable(reset || chunk_valid || selector_busy || chunk_out_valid),
    .test_enable(scan_en),
    .gated_clk(tagger_clk)
  );

  clock_gate u_ack_gate (
    .clk(clk),
    .enable(reset || ack_active),
    .test_enable(scan_en),
    .gated_clk(ack_clk)
  );

  // Chunker
  chunker u_chunker (
    .clk(chunker_clk),
    .reset(reset),
    .core_ready(st_ready),
    .command_valid(cmd_valid),
    .command_ready(command_ready),
    .command_data(command_t'(cmd_data)),
    .id_valid(id_valid),
    .id_ready(id_ready),
    .id_data(free_id_t'(id_data)),
    .context_valid(ctx_valid),
    .context_ready(ctx_ready),
    .context_data(context_data),
    .context_behind_valid(context_behind_valid),
    .context_behind(context_behind),
    .chunk_valid(chunk_valid),
    .chunk(chunk),
    .chunk_grant(chunk_grant),
    .active(chunker_active)
  );

  assign ctx_data = context_data;

  // Link loads
  link_loads u_link_loads (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .ll_valid(ll_valid),
    .ll_data(link_load_t'(ll_data)),
    .loads(loads),
    .write_valid(load_write),
    .write_link(load_link),
    .write_load(load_value),
    .word_count(st_ll_words)
  );

  // Cost bank requests
  for (genvar b = 0; b < COST_BANKS; b++) begin : g_request
    assign select_request[b] = chunk_valid && credit && (chunk.group[BANK_BITS-1:0] == BANK_BITS'(b));
    assign feedback_request[b] = feedback_valid && (feedback.group[BANK_BITS-1:0] == BANK_BITS'(b));
  end

  assign chunk_grant = |select_grant;
  assign feedback_grant = |feedback_bank_grant;

  // Cost bank slices
  for (genvar b = 0; b < COST_BANKS; b++) begin : g_slice
    logic slice_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset || clear_active || age_turn[b] || select_request[b] || feedback_request[b] || slice_busy[b]),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    cost_slice u_slice (
      .clk(slice_clk),
      .reset(reset),
      .clear_active(clear_active),
      .clear_row(clear_row),
      .age_turn(age_turn[b]),
      .select_request(select_request[b]),
      .select_row(chunk.group[GROUP_BITS-1:BANK_BITS]),
      .select_grant(select_grant[b]),
      .feedback_request(feedback_request[b]),
      .feedback_row(feedback.group[GROUP_BITS-1:BANK_BITS]),
      .feedback_slots(feedback.slot_select),
      .feedback_delta(feedback.delta),
      .feedback_decrement(feedback.decrement),
      .feedback_grant(feedback_bank_grant[b]),
      .read_word(bank_words[b]),
      .busy(slice_busy[b])
    );
  end

  // Selector
  selector u_selector (
    .clk(selector_clk),
    .reset(reset),
    .chunk_grant(chunk_grant),
    .chunk(chunk),
    .hash_seed(hash_seed),
    .bias(bias),
    .loads(loads),
    .load_write(load_write),
    .load_link(load_link),
    .load_value(load_value),
    .bank_words(bank_words),
    .decision_valid(decision_valid),
    .decision_chunk(decision_chunk),
    .decision_slot(decision_slot),
    .decision_seed(decision_seed),
    .busy(selector_busy)
  );

  // Tagger
  tagger u_tagger (
    .clk(tagger_clk),
    .reset(reset),
    .epoch(epoch),
    .decision_valid(decision_valid),
    .decision_chunk(decision_chunk),
    .decision_slot(decision_slot),
    .decision_seed(decision_seed),
    .chunk_grant(chunk_grant),
    .credit(credit),
    .chk_valid(chunk_out_valid),
    .chk_ready(chk_ready),
    .chk_data(descriptor),
    .chunk_count(st_chunks)
  );

  assign chk_data = descriptor;

  // Acknowledgment input
  ack_input u_ack_input (
    .clk(ack_clk),
    .reset(reset),
    .core_ready(st_ready),
    .epoch(epoch),
    .ecn_weight(ecn_weight),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready_unit),
    .ack_data(ack_t'(ack_data)),
    .feedback_valid(feedback_valid),
    .feedback(feedback),
    .feedback_grant(feedback_grant),
    .trk_valid(track_valid),
    .trk_ready(trk_ready && !track_held),
    .trk_data(track),
    .epoch_drops(st_epoch_drops),
    .active(ack_active)
  );

  assign trk_data = track;

  // Context before acknowledgment
  // A fast fabric can return an acknowledgment while the message's context
  // post still waits for ctx_ready. We hold it back until the post has left,
  // because the tracker may then complete the message and read the context.
  assign track_held = (ctx_valid && (context_data.id == track.id)) || (context_behind_valid && (context_behind.id == track.id));
  assign trk_valid = track_valid && !track_held;

  // Scan chain segment, filled in by scan insertion
  assign scan_out = '0;

endmodule
