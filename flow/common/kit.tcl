# ASAP7 views

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {RVT R LVT L SLVT SL}

# Physical views
proc read_kit_lefs {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach lef [env_list FLOW_MACRO_LEFS] {
    read_lef $lef
  }
}

# Liberty of one corner: SS, TT or FF
proc kit_libs {corner} {
  global platform
  set dir $platform/lib/NLDM
  set libs {}
  foreach vt $::env(FLOW_VT) {
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Timing views, slow and fast
# Macros list one Liberty file per corner in FLOW_MACRO_LIBS_SLOW and _FAST.
proc read_kit_libs {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set kit [dict get {slow SS typical TT fast FF} $corner]
    set upper [string toupper $corner]
    foreach lib [concat [kit_libs $kit] [env_list FLOW_MACRO_LIBS_$upper]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}
