# Kit and macro views of one level, for the corners in $::env(CORNERS)

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
source $::env(PROJECT_DIR)/flow/$level/views.tcl
foreach lef $macro_lefs {
  read_lef $lef
}

# Timing views
source $platform/liberty_suppressions.tcl
# ss is the slow corner (0.63 V, 100 C), tt the typical one (0.7 V, 25 C) and
# ff the fast one (0.77 V, 0 C).
set corners $::env(CORNERS)
set corner_option {}
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}
foreach corner $corners {
  if { [llength $corners] > 1 } {
    set corner_option [list -corner $corner]
  }
  set kit [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
      AO_${vt}_${kit}_nldm_211120.lib.gz \
      OA_${vt}_${kit}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
      INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
      SEQ_${vt}_${kit}_nldm_220123.lib] {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach lib $macro_libs($corner) {
    read_liberty {*}$corner_option $lib
  }
}
