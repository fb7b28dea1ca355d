# Deliberate test bug: lane_tx1_ctrl is fed from lane 0's control net, as a merged register would do
#   FAULT_ODB=DB openroad -exit tests/faults/lane_port_swap.tcl
set odb_file $::env(FAULT_ODB)
read_db $odb_file
set block [ord::get_db_block]

set victim [$block findBTerm lane_tx1_ctrl]
set source [$block findBTerm lane_tx0_ctrl]
if {$victim eq "NULL" || $source eq "NULL"} {
  puts "lane_port_swap: lane control ports not found in $odb_file"
  exit 1
}
set net [$source getNet]
$victim disconnect
$victim connect $net
write_db $odb_file
puts "lane_port_swap: lane_tx1_ctrl now on [$net getName] in $odb_file"
