# slow corner for setup, fast for hold; the SRAM views are typical only, so they serve both
source flow/libraries.tcl
source flow/constraints.tcl
define_corners ss ff
# named exactly, because the fast RVT view is also linked under a second name
foreach {scene corner} {ss SS ff FF} {
  read_corner_liberty $corner $scene
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# the weak xp cells stay out of repair, as they stayed out of synthesis
set_dont_use $::env(REPAIR_DONT_USE)
