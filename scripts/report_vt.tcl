# SLVT share of the standard cells and utilization, stage by stage; the limit binds the last database
#   [DATABASES="A.odb B.odb ..."] [MAX_SLVT_PCT=28] [REPORT=FILE] openroad -exit scripts/report_vt.tcl
set max_slvt 28.0
if {[info exists ::env(MAX_SLVT_PCT)]} {
  set max_slvt $::env(MAX_SLVT_PCT)
}
set databases {build/flow/3_1_global_place.odb build/flow/3_3_place.odb build/flow/results/6_final.odb}
if {[info exists ::env(DATABASES)]} {
  set databases $::env(DATABASES)
}

# Report lines go to the log and, with REPORT, to a file of their own
set report_channel ""
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set report_channel [open $::env(REPORT) w]
}
proc say {line} {
  puts $line
  if {$::report_channel ne ""} {
    puts $::report_channel $line
  }
}

set failures {}
set final_share ""
say "Utilization counts standard cells, taps and macros over the core; fill and decap are left out"
say [format "%-40s %8s %8s %8s %10s %10s %8s" database cells slvt slvt_pct cell_um2 macro_um2 util_pct]
foreach path $databases {
  if {![file exists $path]} {
    lappend failures "no database $path"
    set final_share ""
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  say [format "%-40s %8d %8d %8.1f %10.1f %10.1f %8.1f" \
    $path $cells $slvt $share $cell_area $macro_area $utilization]
  set final_share $share
  odb::dbDatabase_destroy $db
}

say [format "Limit: SLVT at most %.1f%% of the cells in the last database" $max_slvt]
if {$final_share ne "" && $final_share > $max_slvt} {
  lappend failures [format "SLVT share %.1f%% over %.1f%%" $final_share $max_slvt]
}
foreach failure $failures {
  say "report_vt: FAIL, $failure"
}
if {![llength $failures]} {
  say "report_vt: SLVT share within the limit"
}
if {$report_channel ne ""} {
  close $report_channel
}
exit [expr {[llength $failures] > 0}]
