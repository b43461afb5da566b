# Long clock wires, after the clock tree stage
# Sourced by the shift-mode hold stage of the top, with parasitics
# estimated; it takes its procedures from clock_drive.tcl.
#
# Two kinds of clock net kept long wires in route-4 of the top: the register
# clock's drive buffer at its port reached the clock mux 136 um away (61.5 ps
# at the typical corner, limit 60), and leaf splits left upstream nets whose
# new buffers lay up to 150 um apart (89 ps). On every clock net whose loads
# see more than clock_feed_slew at the slow corner, the loads are gathered
# into clusters at most clock_feed_reach across. Where a cluster lies further
# than clock_feed_reach from the driver, every cluster of the net gets the
# same number of BUFx12 repeaters, spread evenly on its way from the driver,
# so that every load keeps the same number of stages.

# Routed clock wires came out slower than their placement estimates: in the
# first top build with this step, leaf buffers 45 um from their driver, on a
# net estimated under 55 ps, saw 80 ps at the typical corner once routed.
# Repeaters on every net over 40 ps, in 35 um clusters, gave 50 of them and a
# shift-mode hold repair that ran out of buffers, since each fed net moves
# against its siblings. So repeaters go only on nets over clock_feed_slew,
# and buffers are upsized from the lower clock_upsize_slew, which moves no
# branch by a stage.
set clock_feed_slew 55.0
set clock_feed_reach 50.0
set clock_upsize_slew 45.0
set clock_feed_index 0

# Recursive halving along the longer side at the median pin, until a group
# is at most 'span' across
proc clock_clusters { entries span } {
  if { [llength $entries] < 2 || [clock_span $entries] <= $span } {
    return [list $entries]
  }
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $index $entries]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clock_clusters [lrange $sorted 0 [expr { $half - 1 }]] $span] \
            [clock_clusters [lrange $sorted $half end] $span]]
}

proc clock_cluster_centre { group } {
  set x 0.0
  set y 0.0
  foreach entry $group {
    set x [expr { $x + [lindex $entry 1] / [llength $group] }]
    set y [expr { $y + [lindex $entry 2] / [llength $group] }]
  }
  return [list $x $y]
}

foreach net [clock_nets] {
  lassign [clock_net_pins $net] driver loads
  if { $driver == {} || [llength $loads] == 0 } {
    continue
  }
  set worst 0.0
  foreach pin [load_pins_of $loads] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  if { $worst <= $clock_feed_slew } {
    continue
  }
  lassign $driver - driver_x driver_y
  set clusters {}
  set stages 0
  foreach group [clock_clusters $loads $clock_feed_reach] {
    lassign [clock_cluster_centre $group] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    set stages [expr { max($stages, int($distance / $clock_feed_reach)) }]
    lappend clusters [list $group $x $y]
  }
  if { $stages == 0 } {
    continue
  }
  foreach cluster $clusters {
    lassign $cluster group x y
    set pins [load_pins_of $group]
    for { set stage $stages } { $stage >= 1 } { incr stage -1 } {
      set fraction [expr { double($stage) / ($stages + 1) }]
      insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr { $driver_x + $fraction * ($x - $driver_x) }] \
                        [expr { $driver_y + $fraction * ($y - $driver_y) }]] \
        -buffer_name clock_feed_$clock_feed_index -net_name clock_feed_net_$clock_feed_index
      incr clock_feed_index
      set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
      set pins [get_pins [get_full_name [get_cells -of_objects $new_driver]]/A]
    }
  }
  puts [format "Clock feed: %s, %.1f ps at the slow corner, %d loads in %d clusters, %d repeaters on each way" \
    [$net getName] $worst [llength $loads] [llength $clusters] $stages]
}
estimate_parasitics -placement
puts "Clock feed repeaters: $clock_feed_index"
