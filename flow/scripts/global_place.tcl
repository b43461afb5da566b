# Global placement stage

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/4_pdn.odb
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl

# Every register and output must be timed
# Scan inputs are open until the chains are stitched, so they are left out.
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
# An endpoint reached only from an asynchronous input has no clock, but a
# set_max_delay bounds it and gives it a finite slack, which counts as timed.
set untimed {}
foreach line [split $setup_report "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin] } {
    set object [get_pins -quiet $pin]
    if { $object eq "" } {
      set object [get_ports -quiet $pin]
    }
    set slack [get_property $object slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      continue
    }
    lappend untimed $pin
    puts $line
  } elseif { [regexp {^Warning} $line] } {
    puts $line
  }
}
if { [llength $untimed] > 0 } {
  error "[llength $untimed] pins or ports of $level fail check_setup, first [lindex $untimed 0]"
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Port buffers
# A port wired straight to a memory pin across the core margin keeps no
# buffer, since the memory has its own behind the pin. A port on a
# partition pin keeps its buffer, in the channel that the top's floorplan
# leaves between the partition and the core's edge.
buffer_ports
set direct_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port_net [$bterm getNet]
  if { $port_net == "NULL" || [$port_net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    foreach buffer_pin [$buffer getITerms] {
      set far_net [$buffer_pin getNet]
      if { $far_net == "NULL" || $far_net == $port_net || [$far_net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach far_pin [$far_net getITerms] {
        set far_master [[$far_pin getInst] getMaster]
        if { [$far_master isBlock] && [string match fake* [$far_master getName]] } {
          lappend direct_buffers [get_cells [$buffer getName]]
        }
      }
    }
  }
}
# remove_buffers strips every buffer of the design when given a single list
# argument, so the names go in one by one.
if { [llength $direct_buffers] > 0 } {
  remove_buffers {*}[lsort -unique $direct_buffers]
}

# Scan enable port buffer
# buffer_ports skips an input held by case analysis, so the scan enable gets
# its buffer here, which drives the partition's pin too.
set scan_en_net [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set scan_en_loads {}
foreach pin [get_pins -quiet -of_objects $scan_en_net -filter "direction == input"] {
  if { [get_full_name $pin] == "scan_en" } {
    continue
  }
  lappend scan_en_loads $pin
}
if { [llength $scan_en_loads] > 0 } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $scan_en_net \
    -load_pins $scan_en_loads -buffer_name scan_en_port_buffer -net_name scan_en_buffered
}

# A tie cell for every tied pin
foreach tie_pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie_pin] 0]
}
global_connect
source $::env(PROJECT_DIR)/flow/scripts/supply_pins.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

write_db $::env(BUILD_DIR)/5_1_global_place.odb
