# Stops on a stage's negative setup or hold slack, as its figures file gives it

proc check_stage_slack { figures_file } {
  set file [open $figures_file]
  set figures [read $file]
  close $file
  foreach key {setup_wns_ps hold_wns_ps} {
    if { ![regexp "$key (\\S+)" $figures -> slack] || ![string is double -strict $slack] } {
      error "No $key in $figures_file"
    }
    # A slack printed as -0.0 is a miss of under 0.05 ps.
    if { [string match -* $slack] } {
      error "[file tail $figures_file] gives $key $slack"
    }
  }
  puts "[file tail $figures_file]: no negative slack"
}

# Standalone: tclsh slack_check.tcl FIGURES_FILE
if { [info exists ::argv0] && [file tail $::argv0] eq "slack_check.tcl" } {
  check_stage_slack [lindex $::argv 0]
}
