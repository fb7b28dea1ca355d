# Stage report, setup at SS and hold at FF
set stage $::env(STAGE)
set report_dir build/flow/reports
file mkdir $report_dir

proc logic_depth {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set depth 0
  set counting 0
  foreach pin [lreverse [$path pins]] {
    if {$counting && [$pin is_driver] && ![$pin is_top_level_port]} {
      incr depth
    }
    if {$pin eq $start} {
      set counting 1
    }
  }
  return $depth
}

# Slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]

report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format full -fields {fanout} -digits 1 > $report_dir/${stage}_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 \
  -format full -digits 1 > $report_dir/${stage}_hold_paths.rpt

set worst {}
foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 10 \
                    -endpoint_path_count 1] {
  lappend worst [list [$path_end slack] $path_end]
}
set summary [open $report_dir/${stage}_worst10.txt w]
puts $summary [format "%-8s %-6s %-60s %-60s" slack_ps depth startpoint endpoint]
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  set path_end [lindex $entry 1]
  puts $summary [format "%-8.1f %-6d %-60s %-60s" [sta::time_sta_ui [$path_end slack]] \
    [logic_depth $path_end] [get_full_name [[[$path_end path] start_path] pin]] \
    [get_full_name [$path_end pin]]]
}
close $summary

# Size, leaving out taps and fill
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set metrics [open $report_dir/${stage}_metrics.json w]
puts $metrics [format {{"stage": "%s", "wns_ps": %.1f, "tns_ps": %.1f, "hold_ps": %.1f, "cells": %d, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_area_um2": %.1f, "utilization_pct": %.1f}} \
  $stage $setup_wns $setup_tns $hold_wns $cell_count $cell_area $macro_area $core_area $utilization]
close $metrics

puts [format "%s: SS setup WNS %.1f ps, TNS %.1f ps; FF hold WNS %.1f ps; %d cells, %.1f um2, utilization %.1f%%" \
  $stage $setup_wns $setup_tns $hold_wns $cell_count $cell_area $utilization]
