# Deliberate test bug: ties the scan enable of the middle flop of chain 8 low, so the chain captures there during shift
#   FAULT_ODB=DB openroad -exit tests/faults/scan_enable_tie.tcl
set ::scan_report_procs_only 1
source scripts/scan_report.tcl

set odb_file $::env(FAULT_ODB)
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

set flops [dict get [scan::trace_chain $block 8] flops]
if {[llength $flops] < 3} {
  puts "scan_enable_tie: chain 8 has [llength $flops] flops in $odb_file"
  exit 1
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
set net [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $net

write_db $odb_file
puts "scan_enable_tie: SE of [scan::plain_name $flop] tied low in $odb_file"
