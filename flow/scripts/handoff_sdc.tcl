# Hand-off SDC of one level and mode, with every port delay resolved

# All three corners are loaded, so that each port delay takes the reference
# pin nearest the mean arrival at every corner, as in the flow.
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

# Derates on library cells
# write_sdc names a library cell with its library, which differs by corner for
# the PLL (pll800_ss), writes them in no fixed order, and left the memories'
# and the PLL's derates out of the top's shift SDC. We record each derate on
# library cells as it is read and write it ourselves, by cell name.
set cell_derates {}
rename set_timing_derate project_set_timing_derate
proc set_timing_derate { args } {
  set cells {}
  foreach object [lindex $args end] {
    if { [catch { sta::object_type $object } type] || $type != "LibertyCell" } {
      set cells {}
      break
    }
    lappend cells [get_name $object]
  }
  foreach cell $cells {
    lappend ::cell_derates "set_timing_derate [lrange $args 0 end-1] \[get_lib_cells {*/$cell}\]"
  }
  uplevel 1 [list project_set_timing_derate {*}$args]
}

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
if { [regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_log line] } {
  error "$::env(SDC_FILE) names an object that does not exist: $line"
}

set written $::env(HANDOFF_SDC).new
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
file delete $written

# Library cell derates in place of write_sdc's
set kept {}
foreach line $lines {
  if { [regexp {^set_timing_derate .*\[get_lib_cells } $line] } {
    if { ![info exists derates_placed] } {
      lappend kept {*}[lsort -unique $cell_derates]
      set derates_placed 1
    }
    continue
  }
  lappend kept $line
}
if { [llength $cell_derates] && ![info exists derates_placed] } {
  lappend kept {*}[lsort -unique $cell_derates]
}

# The file goes to chip integration, which has neither our sources nor our paths.
set text "[join $kept "\n"]\n"
if { [regexp -line {^\s*source\s.*$} $text line] } {
  error "write_sdc left a source line: $line"
}
if { [string first $::env(PROJECT_DIR) $text] >= 0 } {
  error "write_sdc left a path of the build in the SDC"
}
set channel [open $::env(HANDOFF_SDC) w]
puts -nonewline $channel $text
close $channel
puts "[llength [lsort -unique $cell_derates]] library cell derates and [llength [regexp -all -inline -line {^set_(input|output)_delay .*-reference_pin} $text]] port delays with a reference pin written to $::env(HANDOFF_SDC)"
