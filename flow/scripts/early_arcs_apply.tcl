# Early arcs of the partition's outputs
# The partition's Liberty views hold one table an arc, which follows the late
# path, so hold on a path out of the partition reads up to 27 ps better than
# flat timing (route-7 missed flat hold by 0.8 ps behind a +19.6 ps view
# figure). Each output's arc gets its early delay from the routed partition
# as its minimum, at each corner of the session.

if { [get_cells -quiet u_spray] != "" } {
  set early_arcs 0
  foreach corner $corners {
    set file [open $::env(BUILD_DIR)/../spray_core/abstract/spray_core_${corner}_early.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line name delay
      set_assigned_delay -cell -min -scene $corner -from [get_pins u_spray/clk] -to [get_pins u_spray/$name] $delay
      incr early_arcs
    }
    close $file
  }
  if { $early_arcs == 0 } {
    error "No early partition arc to assign"
  }
  puts "Early partition arcs assigned: $early_arcs"
}
