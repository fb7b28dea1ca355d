# Ravine-TMX clock trees, one per clock, and timing repair after the tree
source flow/scripts/load_design.tcl

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max

# Clock arrival at a pin, in ps, for one scene and side
proc clock_arrival {pin scene side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_scene clock]
        && $path_scene eq $scene} {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

proc clock_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set clock ""
  while {[$paths has_next]} {
    regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [[$paths next] tag] -> clock
  }
  $paths finish
  return $clock
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins of the flops of a clock, leaving out the SRAMs
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Nets from a tree net up to the root net through buffers only, nearest
# first, so that a gate never lands behind another gate. Empty when the root
# is not reached that way.
proc tree_path {net root} {
  set path {}
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    lappend path $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock gates off the tree
# The tree builder puts macro sinks, and gates that clock only macros, on a
# tree of their own whose arrival lies far from the registers' (hundreds of
# ps on this block). Such gates are taken off before the tree is built and
# hung on the register tree afterwards.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gated_net [[$inst findITerm clk] getNet]
  set gate [[$gated_net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      error "clock gate [$gate getName] drives [[$load getInst] getName] besides SRAMs"
    }
  }
  if {[dict exists $sram_gates [$gate getName]]} {
    continue
  }
  set gate_pin [$gate findITerm CLK]
  set clock [clock_of [sta_pin $gate_pin]]
  if {$clock eq ""} {
    error "no clock reaches [$gate getName]"
  }
  dict set sram_gates [$gate getName] [list $gate $gate_pin $clock $gated_net [$gate_pin getNet]]
  $gate_pin disconnect
}
puts "CTS: [dict size $sram_gates] SRAM clock gates taken off the tree"

# Trees
# BUFx16f at the roots and BUFx12 or BUFx16f below, all LVT, for the
# strongest drive of the kit's buffers at a moderate input capacitance.
# Without -no_obstruction_aware, the builder set some branch buffers on the
# far side of the table macros from their loads, which nearly doubled the
# skew.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# SRAM clock gates back on the register tree
# Each SRAM clock pin loads 25 fF, far too much for an ICGx1 at a distance.
# So every gate moves beside its SRAMs' clock pins, a BUFx16f there
# takes their load, and a tap buffer feeds the gate from the tree. The tap
# buffer sits beside the driver of one of the nets between the nearest
# ungated register and the root, the one whose arrival plus the delay
# through tap, gate and buffer best meets the mean register arrival at SS.
# The tree then sees only the tap buffer's input. A second pass corrects for
# the new wiring.
set dbu [$block getDbUnitsPerMicron]

proc place_beside_driver {inst net} {
  lassign [centre [[$net getFirstOutput] getInst]] x y
  set dbu [$::block getDbUnitsPerMicron]
  place_inst -name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set index 0
dict for {name entry} $sram_gates {
  lassign $entry gate gate_pin clock gated_net root_net
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend loads [sta_pin $load]
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set pins_x [expr {$sum_x / [llength $loads]}]
  set pins_y [expr {$sum_y / [llength $loads]}]
  set location [list [expr {$pins_x / double($dbu)}] [expr {$pins_y / double($dbu)}]]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [sta::find_net [$gated_net getName]] \
    -load_pins $loads -location $location -buffer_name sram_clkbuf_$index -net_name sram_clk_$index
  place_inst -name [$gate getName] -location $location

  set path {}
  set best_distance inf
  foreach pin [register_clock_pins $clock] {
    lassign [centre [[sta::sta_to_db_pin $pin] getInst]] x y
    set distance [expr {abs($x - $pins_x) + abs($y - $pins_y)}]
    if {$distance < $best_distance} {
      set register_path [tree_path [[sta::sta_to_db_pin $pin] getNet] $root_net]
      if {[llength $register_path]} {
        set best_distance $distance
        set path $register_path
      }
    }
  }
  if {![llength $path]} {
    error "no register of $clock hangs on the tree of [$root_net getName] through buffers only"
  }
  $gate_pin connect [lindex $path 0]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [sta::find_net [[lindex $path 0] getName]] \
    -load_pins [list [sta_pin $gate_pin]] -location $location \
    -buffer_name sram_tapbuf_$index -net_name sram_tap_$index
  set tap [[[$gate_pin getNet] getFirstOutput] getInst]
  place_beside_driver $tap [lindex $path 0]
  dict set sram_gates $name [list [$tap findITerm A] $clock $loads $path]
  incr index
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach clock [lsort -unique [lmap entry [dict values $sram_gates] {lindex $entry 1}]] {
  set times {}
  foreach pin [register_clock_pins $clock] {
    lappend times [clock_arrival $pin SS max]
  }
  set register_mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc net_arrival {net} {
  return [clock_arrival [sta_pin [$net getFirstOutput]] SS max]
}

proc latest_sram {loads} {
  set latest 0.0
  foreach pin $loads {
    set latest [expr {max($latest, [clock_arrival $pin SS max])}]
  }
  return $latest
}

foreach pass {first second} {
  dict for {name entry} $sram_gates {
    lassign $entry tap_pin clock loads path
    set tap_net [$tap_pin getNet]
    set latest [latest_sram $loads]
    if {$pass eq "first"} {
      set behind($name) [expr {$latest - [clock_arrival [sta_pin $tap_pin] SS max]}]
      set correction 0.0
    } else {
      set correction [expr {$latest - [net_arrival $tap_net] - $behind($name)}]
    }

    set choice $tap_net
    set best_offset inf
    foreach net $path {
      set offset [expr {abs([net_arrival $net] + $behind($name) + $correction - $register_mean($clock))}]
      if {$offset < $best_offset} {
        set best_offset $offset
        set choice $net
      }
    }
    if {$choice ne $tap_net} {
      $tap_pin disconnect
      $tap_pin connect $choice
      place_beside_driver [$tap_pin getInst] $choice
    }
    puts [format "CTS: %s, %s pass: tap on %s, %.1f ps from tap to SRAM, expected %.1f ps from the mean register arrival" \
      $name $pass [$choice getName] $behind($name) $best_offset]
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

dict for {name entry} $sram_gates {
  lassign $entry tap_pin clock loads path
  foreach pin $loads {
    puts [format "CTS: %s clock at SS %+.1f ps from the mean register arrival" \
      [get_full_name $pin] [expr {[clock_arrival $pin SS max] - $register_mean($clock)}]]
  }
}

# Constraints again with the tree built, so that the port budgets count from
# each clock's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Setup and hold repair over SS and FF
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/scripts/report.tcl

write_db $::env(OUTPUT_ODB)
