# Deliberate test bug: swaps standard cells to their SLVT twins until 30% of the cells are SLVT
#   FAULT_ODB=DB openroad -exit tests/faults/slvt_swap.tcl
set odb_file $::env(FAULT_ODB)
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

# Cells as report_vt counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL $name]} {
    incr slvt
  }
}

set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    continue
  }
  incr slvt
  incr swapped
}
if {$slvt < $wanted} {
  puts "slvt_swap: only $slvt of [llength $cells] cells could be made SLVT"
  exit 1
}

write_db $odb_file
puts "slvt_swap: $swapped cells swapped, $slvt of [llength $cells] now SLVT in $odb_file"
