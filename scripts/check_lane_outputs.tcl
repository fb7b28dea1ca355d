# Lane transmit ports against their own lane's output registers (INPUT_ODB or NETLIST)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

set failures 0

proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

proc finish {} {
  if { $::failures > 0 } {
    puts "lane outputs: $::failures failures"
    exit 1
  }
  puts "lane outputs: pass"
  exit 0
}

# Libraries
foreach vt {LVT SLVT} {
  foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
    read_liberty $lib_file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Design, from a database or a netlist
if { [info exists ::env(INPUT_ODB)] && $::env(INPUT_ODB) ne "" } {
  set source $::env(INPUT_ODB)
  if { [catch { read_db $source } message] } {
    fail "cannot read $source: $message"
    finish
  }
} elseif { [info exists ::env(NETLIST)] && $::env(NETLIST) ne "" } {
  set source $::env(NETLIST)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  if { [catch { read_verilog $source; link_design ravine_tmx } message] } {
    fail "cannot read $source: $message"
    finish
  }
} else {
  fail "set INPUT_ODB to a database or NETLIST to a Verilog netlist"
  finish
}
puts "design: $source"
set block [ord::get_db_block]

# Cell classes
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set cell_kind [dict create]
proc master_kind { master } {
  set name [$master getName]
  if { ![dict exists $::cell_kind $name] } {
    set kind other
    set lib_cell [get_lib_cells -quiet */$name]
    if { [llength $lib_cell] == 1 } {
      if { [$lib_cell is_buffer] } {
        set kind buffer
      } elseif { [$lib_cell is_inverter] } {
        set kind inverter
      }
    }
    dict set ::cell_kind $name $kind
  }
  return [dict get $::cell_kind $name]
}

proc is_repeater { inst } {
  return [expr { [master_kind [$inst getMaster]] in {buffer inverter} }]
}

proc signal_iterms { inst direction } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  return {none {}}
}

# Walk back through buffers and inverters to the first other cell
proc port_source { bterm } {
  set net [$bterm getNet]
  set through 0
  while { $net ne "NULL" && $through < 64 } {
    lassign [net_driver $net] kind object
    if { $kind ne "inst" } {
      return [list $kind $object $through]
    }
    if { ![is_repeater $object] } {
      return [list inst $object $through]
    }
    set net [[lindex [signal_iterms $object INPUT] 0] getNet]
    incr through
  }
  return [list none {} $through]
}

# Every port that a register reaches through buffers and inverters
proc register_ports { inst } {
  set ports {}
  set nets {}
  foreach iterm [signal_iterms $inst OUTPUT] {
    if { [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm getIoType] eq "INPUT" && [is_repeater $load] } {
        foreach output [signal_iterms $load OUTPUT] {
          if { [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $ports
}

proc port_lane { name } {
  if { [regexp {^lane_tx([0-3])_(?:data\[([0-9]+)\]|ctrl)$} $name -> lane bit] } {
    if { $bit eq "" || $bit < 32 } {
      return $lane
    }
  }
  return ""
}

proc register_lane { name } {
  if { [regexp {^g_lane_tx\\?\[([0-3])\\?\]\.u_lane_tx\.} $name -> lane] } {
    return $lane
  }
  return ""
}

# Ports of the four lanes
set lane_ports [dict create]
foreach bterm [$block getBTerms] {
  set lane [port_lane [$bterm getName]]
  if { $lane ne "" } {
    dict lappend lane_ports $lane $bterm
  }
}
set port_count 0
for {set lane 0} {$lane < 4} {incr lane} {
  set count [expr { [dict exists $lane_ports $lane] ? [llength [dict get $lane_ports $lane]] : 0 }]
  incr port_count $count
  if { $count != 33 } {
    fail "lane $lane has $count transmit ports, expected 33"
  }
}

# Span of a lane's pins, receive and transmit, in database units
proc lane_group_span { block lane } {
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if { ![regexp "^(lane_(rx|tx)${lane}_|rst_rx${lane}_n$|rx_clk${lane}$)" [$bterm getName]] } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set low [expr { $low eq "" ? [$box yMin] : min($low, [$box yMin]) }]
      set high [expr { $high eq "" ? [$box yMax] : max($high, [$box yMax]) }]
    }
  }
  return [list $low $high]
}

proc pin_center { bterm } {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return {}
}

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# Source of every port
set dbu [$block getDbUnitsPerMicron]
set placement {}
for {set lane 0} {$lane < 4} {incr lane} {
  if { ![dict exists $lane_ports $lane] } {
    continue
  }
  set lane_registers [dict create]
  set lane_failures $failures
  set deepest 0

  foreach bterm [dict get $lane_ports $lane] {
    set port [$bterm getName]
    lassign [port_source $bterm] kind object through
    set deepest [expr { max($deepest, $through) }]

    if { $kind eq "port" } {
      fail "$port is fed from input port $object"
      continue
    }
    if { $kind ne "inst" } {
      fail "$port has no driver"
      continue
    }
    set name [$object getName]
    if { ![dict exists $registers $name] } {
      fail "$port is driven by $name ([[$object getMaster] getName]), which is not a register"
      continue
    }
    set source_lane [register_lane $name]
    if { $source_lane ne $lane } {
      fail "$port is driven by $name, outside lane $lane"
      continue
    }

    set others {}
    foreach reached [register_ports $object] {
      set reached_lane [port_lane $reached]
      if { $reached_lane ne "" && $reached_lane ne $lane } {
        lappend others $reached
      }
    }
    if { [llength $others] > 0 } {
      fail "$port register $name also drives [join [lsort $others] {, }]"
      continue
    }
    dict lappend lane_registers $name $bterm
  }

  if { $failures == $lane_failures } {
    puts [format "PASS lane %d: 33 ports from %d registers of g_lane_tx\[%d\], up to %d buffers or inverters" \
      $lane [dict size $lane_registers] $lane $deepest]
  }

  # Placed registers against the lane's pin group
  lassign [lane_group_span $block $lane] group_low group_high
  if { $group_low eq "" } {
    continue
  }
  set x_high {}
  set y_low {}
  set y_high {}
  set outside 0
  set farthest 0
  dict for {name ports} $lane_registers {
    set inst [$block findInst $name]
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set x_high [expr { $x_high eq "" ? [$box xMax] : max($x_high, [$box xMax]) }]
    set y_low [expr { $y_low eq "" ? [$box yMin] : min($y_low, [$box yMin]) }]
    set y_high [expr { $y_high eq "" ? [$box yMax] : max($y_high, [$box yMax]) }]
    if { [$box yMax] < $group_low || [$box yMin] > $group_high } {
      incr outside
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach bterm $ports {
      lassign [pin_center $bterm] pin_x pin_y
      if { $pin_x ne "" } {
        set farthest [expr { max($farthest, abs($x - $pin_x) + abs($y - $pin_y)) }]
      }
    }
  }
  if { $y_low ne "" } {
    lappend placement [format "lane %d  %6.2f to %6.2f  %6.2f to %6.2f  %6.2f  %8d  %6.2f" \
      $lane [microns $group_low] [microns $group_high] [microns $y_low] [microns $y_high] \
      [microns $x_high] $outside [microns $farthest]]
  }
}

if { [llength $placement] > 0 } {
  puts "\nPlaced output registers (um)"
  puts "        pin group y       registers y       x max   outside  farthest"
  puts [join $placement "\n"]
}

puts "\nports checked: $port_count"
finish
