# Deliberate test bug: turns the first ring macro to R180 in place, so its pins face away from its channel
#   FAULT_ODB=DB openroad -exit tests/faults/flip_macro.tcl
set odb_file $::env(FAULT_ODB)
read_db $odb_file
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    write_db $odb_file
    puts "flip_macro: [$inst getName] turned to R180 in $odb_file"
    exit 0
  }
}
puts "flip_macro: no fakeram_256x64 in $odb_file"
exit 1
