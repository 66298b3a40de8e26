# Stage summary: slack by corner, size and utilization

proc report_stage { stage } {
  set report [open $::env(REPORTS_DIR)/$stage.summary.txt w]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      # One path comes back for each group, so the worst is the least of them
      set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        $path slack
      }]
      if { [llength $slacks] == 0 } {
        utl::error FLW 914 "No $kind path at the $corner corner."
      }
      set slack [tcl::mathfunc::min {*}$slacks]
      puts $report [format "%s_%s_worst_ps %.1f" $kind $corner [expr { $slack * 1e12 }]]
    }
  }
  puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

  # Utilization as the floorplan defines it: cells over the core less the macros
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![$master isFiller] && ![regexp {^(FILLER|DECAP)} [$master getName]] } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "utilization_pct %.1f" [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
  close $report
  puts [exec cat $::env(REPORTS_DIR)/$stage.summary.txt]
}
