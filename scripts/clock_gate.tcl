# the clock gate whose output clocks a cell, through the tree's buffers, or the clock port of an ungated one, as
# clock_gate of flow/scan.py finds it for the stitch. An OpenROAD Tcl session cannot call Python, so a Python
# session lists every clocked cell of the database once, beside the database.
proc read_clock_gates {database} {
  set path [file rootname $database]_clock_gates.txt
  file delete $path
  exec -ignorestderr openroad -python -exit -no_init scripts/clock_gates.py $database $path > /dev/null
  set ::clock_gates [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> name gate]} {
      dict set ::clock_gates $name $gate
    } elseif {$line ne ""} {
      error "cannot read '$line' in $path"
    }
  }
  close $file
}

proc clock_gate {inst} {
  set name [$inst getName]
  if {![dict exists $::clock_gates $name]} {
    error "$name has no clock pin"
  }
  set gate [dict get $::clock_gates $name]
  if {$gate eq "-"} {
    error "$name is clocked through neither a gate nor a port"
  }
  return $gate
}
