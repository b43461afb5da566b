# Kit and macro Liberty of one corner, for sta or openroad

proc need_file { path } {
  if { ![file readable $path] } {
    puts "FAIL $::check: cannot read $path"
    exit 1
  }
}

set corner [string tolower $::env(CORNER)]
if { $corner ni {ss tt ff} } {
  puts "FAIL $::check: unknown corner '$::env(CORNER)', expected ss, tt or ff"
  exit 1
}
set kit_corner [string toupper $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ASAP7 writes an output-pin timing group that sta warns about on every read.
if { [info commands suppress_message] != "" } {
  suppress_message STA 1212
} elseif { [info commands suppress_msg] != "" } {
  suppress_msg 1212
}

foreach vt {LVT RVT SLVT} {
  foreach file [list \
      AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
      OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
    need_file $libraries/asap7sc7p5t_$file
    read_liberty $libraries/asap7sc7p5t_$file
  }
}

# Macro views
# The memories have a typical view only, which serves every corner as in the flow.
foreach path [string map [list %corner% $corner] $::env(MACRO_LIBS)] {
  need_file $path
  read_liberty $path
}
