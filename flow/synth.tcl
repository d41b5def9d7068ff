yosys -import

set out $::env(FLOW_DIR)
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
set macro_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/$::env(SRF_MACRO).lib \
  $::env(PLATFORM_DIR)/lib/NLDM/$::env(SCRATCHPAD_MACRO).lib]

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

read_slang --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# slang names each module copy MODULE$TOP.PATH; keep the pairs so that later stages find units by module
set hierarchy [open $out/synth_hierarchy.txt w]
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp {^\s*(\w+)\$(\S+)\s*$} $line -> module path]} {
    puts $hierarchy "$module [string range $path [string length $::env(DESIGN).] end]"
  }
}
close $hierarchy

# the stock carry map is slower than the kogge-stone one at this period
synth -top $::env(DESIGN) -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# keep register names on the flops
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# DFFHQx4 is the only flop with Q and it has no scan twin, so flops map to DFFHQN
dfflibmap -liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]VT_SS_nldm_*.lib] 0] {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(CLOCK_PERIOD_PS) \
  {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/synth_check.txt check -mapped
set statistics [tee -q -s result.string stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]]
set summary [open $out/synth_stat.txt w]
puts $summary [join [lsearch -all -inline -not [split $statistics "\n"] {Found gzip magic*}] "\n"]
close $summary

# standard cells alone, and their threshold voltage mix
set cells [tee -q -s result.string stat {*}$liberty_args t:*_ASAP7_75t_*]
regexp {Chip area for [^:]*: ([0-9.]+)} $cells -> cell_area
set total [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set summary [open $out/synth_stat.txt a]
puts $summary [format "\nStandard cells: %d cells, %.1f um2 (macros excluded)" $total $cell_area]
puts $summary "\nThreshold voltage mix (standard cells)"
foreach vt $::env(SYNTH_VT) {
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$vt]]
  puts $summary [format "  %-5s %7d cells  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
if {100.0 * $slvt / $total > $::env(SLVT_MAX_PCT)} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $total}]]% of the standard cells, above $::env(SLVT_MAX_PCT)%"
}
