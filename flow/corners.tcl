# slow corner for setup, fast for hold; the SRAM views are typical only, so they serve both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss ff
# named exactly, because the fast RVT view is also linked under a second name
foreach {corner suffix} {ss SS ff FF} {
  foreach vt $::env(SYNTH_VT) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_$release
    }
  }
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$::env(SRF_MACRO).lib
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$::env(SCRATCHPAD_MACRO).lib
}

read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# the weak xp cells stay out of repair, as they stayed out of synthesis
set_dont_use $::env(REPAIR_DONT_USE)
