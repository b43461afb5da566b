// PLL, clock selection, reset synchronizers and port enables of the top level
module clock_reset (
  input  logic       ref_clk,
  input  logic       reg_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       pll_hold,
  input  logic [5:0] pll_div,
  output logic       pll_lock,
  output logic       core_clk,
  output logic       register_clk,
  output logic       core_clk_north,
  output logic       core_clk_east,
  output logic       core_reset_n,
  output logic       core_sync_rst_n,
  output logic       core_running,
  output logic       port_enable,
  output logic       reg_sync_rst_n,
  output logic       reg_port_enable,
  output logic       pll_control_rst_n
);

  logic pll_reset;
  logic pll_clk;
  logic core_port_rst_n;

  // PLL
  // Scan mode holds the PLL in reset, so shifting through PLL_CONTROL and PLL_DIV never disturbs it.
  assign pll_reset = ~core_rst_n | pll_hold | scan_mode;

  pll800 u_pll (
    .ref_clk (ref_clk),
    .rst     (pll_reset),
    .div     (pll_div),
    .lock    (pll_lock),
    .clk_out (pll_clk)
  );

  // Clock selection
  clock_mux u_core_clock_mux (
    .clk0    (pll_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  clock_mux u_register_clock_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (register_clk)
  );

  // Forwarded clocks
  clock_buffer u_north_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (core_clk_north)
  );

  clock_buffer u_east_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (core_clk_east)
  );

  // Core reset
  // The port reset has a synchronizer of its own, which clears on every fall of core_rst_n even
  // where lock is already low. It holds the core reset until the PLL clock has run two edges,
  // and the port half of core_sync_rst_n is low before the first edge. Loss of lock reaches the
  // core through the second synchronizer. Lock is ignored in scan mode, where the PLL is held in
  // reset, so capture cycles act on the logic.
  reset_sync u_core_port_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_port_rst_n)
  );

  assign core_reset_n = core_port_rst_n & (pll_lock | scan_mode);

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (core_running)
  );

  assign core_sync_rst_n = core_port_rst_n & core_running;

  // Completion port enable
  // It clears as soon as the reset asserts, because the core clock is stopped while the PLL is
  // in reset, and rises one edge after the synchronous reset has cleared the port registers.
  always_ff @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n)
      port_enable <= 1'b0;
    else
      port_enable <= 1'b1;
  end

  // Register port reset
  reset_sync u_register_reset_sync (
    .clk       (register_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_sync_rst_n)
  );

  always_ff @(posedge register_clk or negedge reg_sync_rst_n) begin
    if (!reg_sync_rst_n)
      reg_port_enable <= 1'b0;
    else
      reg_port_enable <= 1'b1;
  end

  // PLL control reset
  // PLL_CONTROL and PLL_DIV follow core_rst_n alone, never reg_rst_n or loss of lock, and so do
  // the register block's synchronizers of the core's state.
  reset_sync u_pll_control_reset_sync (
    .clk       (register_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (pll_control_rst_n)
  );

endmodule
