# the cell views of one corner (SS, TT or FF) and the SRAM views, which are typical only and so serve every
# corner; with a scene name, they are read for that scene of a session with several
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
proc read_corner_liberty {corner {scene ""}} {
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $::env(SYNTH_VT) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty {*}$option $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  read_liberty {*}$option $::env(PLATFORM_DIR)/lib/NLDM/$::env(SRF_MACRO).lib
  read_liberty {*}$option $::env(PLATFORM_DIR)/lib/NLDM/$::env(SCRATCHPAD_MACRO).lib
}
