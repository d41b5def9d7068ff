# the clock gate whose output clocks a flop, through the tree's buffers, or the clock port of an ungated one
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] \
      {expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ""]
    if {[llength $driver] != 1} {
      error "clock net [$net getName] of [$inst getName] has [llength $driver] drivers"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inputs [lsearch -inline -all -not -exact [lmap iterm [$driver getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    set net [[lindex $inputs 0] getNet]
  }
  error "[$inst getName] has no clock source"
}
