// Posted-write queues of the context store under any writer and any tracker

module context_store_check (
  input wire        clk,
  input wire        rst_n,
  input wire        ctx_valid,
  input wire [41:0] ctx_data,
  input wire        retire_push,
  input wire [9:0]  retire_id,
  input wire        completion_ready
);

  wire        ctx_ready;
  wire        retire_pop;
  wire        completion_valid;
  wire [41:0] completion_data;
  wire        busy;
  wire [3:0]  write_push;
  wire [3:0]  write_pop;
  wire [1:0]  write_valid [0:3];
  wire [7:0]  retire_valid;
  wire [2:0]  completion_queue_valid;
  wire        completion_push;
  wire        completion_pop;
  reg         ready_seen;

  // The queue ports below are internal signals that the script exposes on
  // the flattened store.
  context_store u_store (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .ctx_valid                          (ctx_valid),
    .ctx_ready                          (ctx_ready),
    .ctx_data                           (ctx_data),
    .retire_push                        (retire_push),
    .retire_id                          (retire_id),
    .retire_pop                         (retire_pop),
    .completion_valid                   (completion_valid),
    .completion_ready                   (completion_ready),
    .completion_data                    (completion_data),
    .busy                               (busy),
    .\gen_bank[0].u_write_queue.push    (write_push[0]),
    .\gen_bank[1].u_write_queue.push    (write_push[1]),
    .\gen_bank[2].u_write_queue.push    (write_push[2]),
    .\gen_bank[3].u_write_queue.push    (write_push[3]),
    .\gen_bank[0].u_write_queue.pop     (write_pop[0]),
    .\gen_bank[1].u_write_queue.pop     (write_pop[1]),
    .\gen_bank[2].u_write_queue.pop     (write_pop[2]),
    .\gen_bank[3].u_write_queue.pop     (write_pop[3]),
    .\gen_bank[0].u_write_queue.valid   (write_valid[0]),
    .\gen_bank[1].u_write_queue.valid   (write_valid[1]),
    .\gen_bank[2].u_write_queue.valid   (write_valid[2]),
    .\gen_bank[3].u_write_queue.valid   (write_valid[3]),
    .\u_retire_queue.valid              (retire_valid),
    .\u_completion_queue.valid          (completion_queue_valid),
    .\u_completion_queue.push           (completion_push),
    .\u_completion_queue.pop            (completion_pop)
  );

  // The store starts in reset.
  initial assume (!rst_n);

  // The tracker never pushes into a full retirement queue.
  always @* begin
    if (rst_n)
      assume (!retire_push || !retire_valid[7] || retire_pop);
  end

  // Queues
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      always @(posedge clk) begin
        if (rst_n) begin
          assert (!write_push[b] || !write_valid[b][1] || write_pop[b]);
          assert (!write_valid[b][1] || write_valid[b][0]);
`ifdef WRONG_BOUND
          // a bound that the store does not meet: a bank holds one write at most
          assert (!write_valid[b][1]);
`endif
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n)
      completion_room: assert (!completion_push || !completion_queue_valid[2] || completion_pop);
  end

  always @(posedge clk) begin
    if (!rst_n)
      ready_seen <= 1'b0;
    else if (ctx_ready)
      ready_seen <= 1'b1;
  end

`ifdef COVER_FILL
  // a bank queue fills, and ctx_ready falls
  always @(posedge clk) begin
    if (rst_n)
      queue_full: cover (ready_seen && !ctx_ready);
  end
`endif

`ifdef COVER_PUSH_FULL
  // with ctx_ready free, a write arrives at a full bank queue
  always @(posedge clk) begin
    if (rst_n)
      push_full: cover (|(write_push & {write_valid[3][1], write_valid[2][1], write_valid[1][1], write_valid[0][1]}));
  end
`endif

endmodule
