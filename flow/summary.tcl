# one line of figures for the run records: slack at each corner, cell area and utilization; the cells and their
# area include the spares, which are also given apart
proc write_summary {path stage} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

  set line [format "%-8s cells %6d  spares %4d  cell_area_um2 %8.1f  spare_area_um2 %5.1f  utilization_pct %5.1f" \
    $stage $count $spares $cells $spare_area [expr {100.0 * ($cells + $macros) / $core_area}]]
  foreach scene [sta::scenes] {
    set handle [sta::find_scene $scene]
    append line [format "  %s_wns_ps %7.1f  %s_tns_ps %9.1f  %s_hold_ps %7.1f" \
      $scene [expr {1e12 * [sta::worst_slack_scene $handle max]}] \
      $scene [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
      $scene [expr {1e12 * [sta::worst_slack_scene $handle min]}]]
  }
  set out [open $path a]
  puts $out $line
  close $out
}

# the timing report of a stage: totals, the worst path at each corner, ten paths each way and the electrical misses
proc write_timing_report {path} {
  report_tns > $path
  report_wns >> $path
  report_worst_slack -min >> $path
  foreach scene {ss ff} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $path
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
