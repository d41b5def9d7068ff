# slow corner for setup; the SRAM views are typical only
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$::env(SRF_MACRO).lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$::env(SCRATCHPAD_MACRO).lib

source flow/constraints.tcl
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's clock wire estimate is far above M5, where the tree will run
set_wire_rc -clock -layer M5
