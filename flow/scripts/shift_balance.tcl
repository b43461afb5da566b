# Shift-mode balance of the register clock against the core clock
# Sourced by the clock tree stage of the top, after the core clock is
# balanced against the partition, with the functional SDC loaded.
#
# In shift, scan_clk reaches the core clock's registers through the core
# clock mux and the register clock's registers through the register clock
# mux. The core clock's tree carries the partition's latency, so in route-2
# the register clock's registers were clocked about 400 ps before the core
# clock's at the slow corner: 14 scan hops between the two missed hold by up
# to 462 ps and 33 reg_rdata outputs missed output hold by 173 ps. BUFx12
# stages on the register clock mux's scan input delay the register clock in
# shift only, until its registers' mean latency is within 10 ps of the core
# clock's at the slow corner. The functional clocks do not pass these stages.

set shift_mux [[ord::get_db_block] findInst u_clock_reset.u_register_clock_mux.u_mux]
if { $shift_mux == "NULL" } {
  error "shift balance: the register clock mux u_clock_reset.u_register_clock_mux.u_mux is missing"
}
# clock_mux puts its clk1 input, scan_clk, on B1.
set shift_pin_name u_clock_reset.u_register_clock_mux.u_mux/B1
lassign [$shift_mux getLocation] shift_x shift_y
set shift_units [[ord::get_db_tech] getDbUnitsPerMicron]
set shift_location [list [expr { double($shift_x) / $shift_units }] [expr { double($shift_y) / $shift_units }]]

# The registers of each functional clock
set functional [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk reg_clk} {
  if { ![dict exists $functional $clock] } {
    error "shift balance: no register is clocked by $clock"
  }
  set shift_registers($clock) [dict keys [dict get $functional $clock]]
}

# Shift mode's clocking, for the measurement only
set_case_analysis 1 [get_ports scan_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

proc shift_means {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] scan_clk]
  set means {}
  foreach clock {core_clk reg_clk} {
    set sum 0.0
    set count 0
    foreach pin $::shift_registers($clock) {
      if { [dict exists $latencies $pin ss] } {
        set sum [expr { $sum + [dict get $latencies $pin ss] }]
        incr count
      }
    }
    if { $count == 0 } {
      error "shift balance: scan_clk reaches none of the $clock registers"
    }
    dict set means $clock [expr { 1e12 * $sum / $count }]
  }
  return $means
}

set shift_stages 0
set shift_stage_delay 25.0
for { set round 0 } { 1 } { incr round } {
  set means [shift_means]
  set short [expr { [dict get $means core_clk] - [dict get $means reg_clk] }]
  puts [format "Shift balance round %d: %d stages, core clock registers %.1f ps, register clock registers %.1f ps, %.1f ps short" \
    $round $shift_stages [dict get $means core_clk] [dict get $means reg_clk] $short]
  if { $short < 10.0 } {
    break
  }
  if { $round == 6 || $shift_stages >= 40 } {
    error "shift balance: still $short ps short after $shift_stages stages"
  }
  # The first round assumes 25 ps a stage; later rounds use the measured gain.
  if { $round > 0 && $added > 0 } {
    set shift_stage_delay [expr { max(5.0, ($last_short - $short) / $added) }]
  }
  set added [expr { max(1, int(($short - 5.0) / $shift_stage_delay)) }]
  for { set stage 0 } { $stage < $added } { incr stage } {
    set pin [sta::find_pin $shift_pin_name]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location $shift_location -buffer_name shift_balance_$shift_stages -net_name shift_balance_net_$shift_stages
    incr shift_stages
  }
  set last_short $short
  estimate_parasitics -placement
}

# Back to the functional mode
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports scan_mode]
