# Worst slacks of a standalone SDC in plain OpenSTA at one corner, against the
# figures that the SDC's header gives for the committed constraints. Setup at
# SS and hold at FF must agree within the limit, the other two are printed.
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set limit 5.0

# Libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
    read_liberty $lib_file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Netlist, constraints and parasitics
read_verilog $::env(NETLIST)
link_design ravine_tmx
read_sdc $sdc_file
read_spef $::env(SPEF)

# Reference figures from the header
set reference {}
set stream [open $sdc_file r]
while {[gets $stream line] >= 0} {
  if {[regexp {^# (reference|other)_slack (setup|hold) (\S+) (\S+)$} $line -> kind check check_corner slack]
      && $check_corner eq $corner} {
    dict set reference $check [list $kind $slack]
  }
}
close $stream

# Compare
set failed 0
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "SDC check: FAIL, $corner $check: no slack"
    set failed 1
    continue
  }
  if {![dict exists $reference $check]} {
    puts [format "SDC check: FAIL, %s %s: %.2f ps, but the SDC gives no reference figure" $corner $check $slack]
    set failed 1
    continue
  }
  lassign [dict get $reference $check] kind expected
  set difference [expr {$slack - $expected}]
  if {$kind eq "other"} {
    set verdict note
  } else {
    set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
  }
  puts [format "SDC check: %s, %s %s: %.2f ps against %.2f ps, difference %+.2f ps" \
    $verdict $corner $check $slack $expected $difference]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed
