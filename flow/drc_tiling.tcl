# drt::check_drc reports false end-of-line, width and spacing markers where shapes cross the edge of a worker's
# extension, about 4 um outside its 7 x 7 gcells (928 on the router's 0.57 um gcells). It runs twice on 21 um
# tiles, the second grid half a tile off the first, and only markers that both runs report are kept. The check
# replaces the router's gcell grid, so a stage writes its database before it.
proc drc_run {stage report name origin box} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step 3000
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [expr {[$die xMin] - $origin}] [expr {([$die dx] + $origin) / $step + 1}] $step
  $grid addGridPatternY [expr {[$die yMin] - $origin}] [expr {([$die dy] + $origin) / $step + 1}] $step
  set options [list -output_file $report -marker_name $name]
  if {[llength $box] > 0} {
    lappend options -box $box
  }
  drt::check_drc {*}$options
  set markers {}
  set stream [open $report]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  foreach {type sources bbox} $lines {
    if {![string match "violation type: *" $type] || ![string match "*srcs:*" $sources]
        || ![regexp {bbox = .* on Layer } $bbox]} {
      error "$stage: unparsed marker in $report: $type"
    }
    lappend markers [join [list $type $sources $bbox] \n]
  }
  set count [[$block findMarkerCategory $name] getMarkerCount]
  if {[llength $markers] != $count} {
    error "$stage: $report holds [llength $markers] markers, the checker $count"
  }
  return $markers
}

# the agreed markers go to PREFIX.rpt and each run's own to PREFIX_tiling_a.rpt and PREFIX_tiling_b.rpt.
# Without a box the whole block is checked.
proc drc_tiling {stage prefix {box {}}} {
  set first [drc_run $stage ${prefix}_tiling_a.rpt tiling_a 0 $box]
  set second [drc_run $stage ${prefix}_tiling_b.rpt tiling_b 10500 $box]
  set agreed {}
  set stream [open $prefix.rpt w]
  foreach marker $first {
    if {$marker in $second} {
      lappend agreed $marker
      puts $stream $marker
    }
  }
  close $stream
  puts "$stage: [llength $agreed] DRC markers found at both tilings, of [llength $first] and [llength $second]"
  return $agreed
}
