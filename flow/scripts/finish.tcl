# Ravine-TMX finishing: fill, final checks, and the final database, DEF, netlist and SPEF
set ::clock_tree_built 1
source flow/scripts/load_design.tcl
set report_dir build/flow/reports
file mkdir $report_dir
set failures {}

# Fill
# Plain fillers in both Vt flavors, since a gap takes the implant of its
# neighbours. The decaps carry M1 shapes of their own, which could touch the
# routed M1 once the router is done.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Checks
if {[catch {check_placement -verbose -report_file_name $report_dir/6_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
if {![design_is_routed]} {
  lappend failures "open nets remain"
}
check_antennas -report_file $report_dir/6_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  lappend failures "[ant::antenna_violation_count] antenna violations"
}

# Outputs, written before extraction because extraction drops the router's patches
write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $::env(OUTPUT_VERILOG)

# Extraction and final timing. ASAP7 has one set of extraction rules, so
# both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(OUTPUT_SPEF)
}
source flow/scripts/report.tcl
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {[llength $failures]} {
  foreach failure $failures {
    puts "Finish: FAIL, $failure"
  }
  exit 1
}
puts "Finish: all checks passed"
