# One routing round of an ECO: the nets it changed, or every signal net
#
# ROUTE_NETS names the nets whose wires are taken out, ROUTE_PINS the pins
# that an earlier round's DRT-1231 named, whose nets are taken out too. With
# ROUTE_ALL=1 every signal wire goes, as in the 1.0 ECO stage. The round
# writes its database only when it ends with no violation and no open net.
set ::clock_tree_built 1
source flow/scripts/load_design.tcl
set report_dir [file dirname $::env(OUTPUT_ODB)]

proc read_list {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set file [open $::env($variable)]
  set names [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
  close $file
  return $names
}

set_routing_layers -signal M2-M7 -clock M4-M7

set route_all [expr {[info exists ::env(ROUTE_ALL)] && $::env(ROUTE_ALL) eq "1"}]
if {$route_all} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20
  global_route -start_incremental -resistance_aware
  set taken 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  global_route -end_incremental -resistance_aware
  puts "ECO route: every signal net, $taken wires taken out"
} else {
  set nets {}
  foreach name [read_list ROUTE_NETS] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    lappend nets $net
  }
  foreach name [read_list ROUTE_PINS] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $name is not connected"
    }
    lappend nets [$iterm getNet]
  }
  set nets [lsort -unique $nets]

  # Each net keeps the incremental global route's guides, which the router follows
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has no route guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO route: [llength $nets] nets taken out: [join [lmap net $nets {$net getName}] { }]"
}

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $report_dir/route_antennas.rpt
set antennas [ant::antenna_violation_count]
set routed [design_is_routed]
puts "ECO route: $violations violations, $antennas antenna violations, [expr {$routed ? {no} : {some}}] open nets"

if {$violations > 0 || $antennas > 0 || !$routed} {
  puts "ECO route: FAIL, the round did not end clean"
  exit 1
}
write_db $::env(OUTPUT_ODB)
