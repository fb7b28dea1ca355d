# Verilog netlist and chain report of a scan-stitched database
set ::scan_report_procs_only 1
source [file join [file dirname [info script]] ../../scripts/scan_report.tcl]

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)

set problems [scan::report [ord::get_db_block]]
if { $problems > 0 } {
  puts "Scan report: $problems chain problems"
  exit 1
}
