# Trial route of the abstract: a top that holds only the block, each signal pin
# wired to a port of its own on the top's edge. Fails on a pin without access,
# a router violation, or a pin that its route does not reach.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set work_dir $::env(WORK_DIR)
file mkdir $work_dir
set start [clock seconds]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
read_liberty $::env(LIB)

# Top netlist, one port per block port, written from the abstract's pins
set master [[ord::get_db] findMaster ravine_tmx]
if {$master eq "NULL"} {
  puts "Trial route: FAIL, no macro ravine_tmx in $::env(LEF)"
  exit 1
}
set directions {}
set msb {}
set lsb {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict set directions $base $direction
    dict set msb $base [expr {[dict exists $msb $base] ? max([dict get $msb $base], $index) : $index}]
    dict set lsb $base [expr {[dict exists $lsb $base] ? min([dict get $lsb $base], $index) : $index}]
  } else {
    dict set directions $name $direction
  }
}
set names [lsort [dict keys $directions]]
set verilog_file $work_dir/ravine_tmx_trial.v
set stream [open $verilog_file w]
puts $stream "module ravine_tmx_trial ([join $names {, }]);"
foreach name $names {
  set range [expr {[dict exists $msb $name] ? "\[[dict get $msb $name]:[dict get $lsb $name]\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
puts $stream "  ravine_tmx u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $verilog_file
link_design ravine_tmx_trial
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Floorplan: the block with a margin all round. The margin is a whole number
# of the M2 to M7 pitches, so the block's tracks continue outside it.
set margin [expr {round(8.64 * $dbu)}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
# The block stays unrotated, so its pins are offset by the margin alone
set inst [$block findInst u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Routes
set_routing_layers -signal M2-M7
set route_start [clock seconds]
global_route -verbose
set global_time [expr {[clock seconds] - $route_start}]
if {[catch {detailed_route -output_drc $work_dir/trial_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "Trial route: FAIL, detailed route stopped: $message"
  exit 1
}
set detailed_time [expr {[clock seconds] - $route_start - $global_time}]
set violations [drt::detailed_route_num_drvs]
write_db $work_dir/ravine_tmx_trial.odb

# Layer and rectangle of every metal shape of a via placed with its box at placed_box
proc via_shapes {via placed_box} {
  set via_box [$via getBBox]
  set dx [expr {[$placed_box xMin] - [$via_box xMin]}]
  set dy [expr {[$placed_box yMin] - [$via_box yMin]}]
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend shapes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $shapes
}

proc touch {a b} {
  lassign $a al ax0 ay0 ax1 ay1
  lassign $b bl bx0 by0 bx1 by1
  expr {$al eq $bl && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc root {node} {
  while {$::parent($node) != $node} {
    set node $::parent($node)
  }
  return $node
}

# Connectivity: on each net, the wire's shapes must join the block pin to the
# top port. A via is one node with a shape on each of its metal layers.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set reached 0
set unreached {}
set pin_count 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unreached [$mterm getName]
    continue
  }

  # Nodes: the block pin, the top port, then the wire
  set nodes {}
  set pin_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $margin}] \
        [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  lappend nodes $pin_shapes
  set port_shapes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend nodes $port_shapes
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend nodes [via_shapes $via $box]
      } else {
        lappend nodes [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }

  # Union of touching nodes
  array unset ::parent
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set ::parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[root $i] == [root $j]} {
        continue
      }
      foreach a [lindex $nodes $i] {
        set joined 0
        foreach b [lindex $nodes $j] {
          if {[touch $a $b]} {
            set ::parent([root $j]) [root $i]
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
    }
  }
  if {[llength $port_shapes] && [root 0] == [root 1]} {
    incr reached
  } else {
    lappend unreached [$mterm getName]
  }
}

# Summary
set total [expr {[clock seconds] - $start}]
puts "Trial route: $pin_count signal pins, $reached reached from the top's ports,\
  [llength $unreached] not reached, $violations router violations"
puts "Trial route: global route $global_time s, detailed route $detailed_time s, $total s in all, $threads threads"
foreach name [lrange $unreached 0 19] {
  puts "Trial route: not reached: $name"
}
if {$pin_count == 0 || [llength $unreached] || $violations} {
  puts "Trial route: FAIL"
  exit 1
}
puts "Trial route: PASS"
