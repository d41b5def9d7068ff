# the pins of a report_check_types -max_slew -violators report; a line that does not parse, or a pin count that
# differs from the checker's own count, is an error
proc slew_report_pins {path count} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "ECO: unread line in [file tail $path]: $line"
    }
    lappend pins $pin
  }
  if {[llength $pins] != $count} {
    error "ECO: [file tail $path] names [llength $pins] pins, the checker counts $count"
  }
  return $pins
}
