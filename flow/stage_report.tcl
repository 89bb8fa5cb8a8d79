set stage_start [clock seconds]

# worst paths, slack by corner, cells and threshold flavors, one line to figures.txt
proc stage_report {stage} {
  set reports $::env(BUILD)/reports
  set path $reports/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_paths.rpt

  set report [open $path w]
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold worst %.1f ps, TNS %.1f ps" \
      $corner $setup $setup_tns $hold $hold_tns]
    lappend figures [format "%s WNS %.1f TNS %.1f hold %.1f" $corner $setup $setup_tns $hold]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  set buffers 0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match BUF* $name]} { incr buffers }
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
  }
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts $report [format "cells %d, area %.1f um2, SLVT %.1f%%, buffers %d, of them hold buffers %d" \
    $cells $area $slvt_share $buffers $hold_buffers]
  puts $report "run time [expr {[clock seconds] - $::stage_start}] s"
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts [exec cat $path]

  set figure_file [open $::env(BUILD)/figures.txt a]
  puts $figure_file [format "%s %s: %s; cells %d, area %.1f um2, SLVT %.1f%%, hold buffers %d, %d s" \
    [clock format [clock seconds] -format %H:%M] $stage [join $figures "; "] $cells $area $slvt_share \
    $hold_buffers [expr {[clock seconds] - $::stage_start}]]
  close $figure_file
}
