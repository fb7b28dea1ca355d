# Pin and upper strap positions for the integration notes (INPUT_ODB)
if {![info exists ::env(INPUT_ODB)] || ![file readable $::env(INPUT_ODB)]} {
  puts "report_pins: FAIL, INPUT_ODB is not set or not readable"
  exit 1
}
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# Edge, layer and position along the edge of each signal pin
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + 1000} {
    set edge west
    set along $y
  } elseif {$x >= [$die xMax] - 1000} {
    set edge east
    set along $y
  } elseif {$y >= [$die yMax] - 1000} {
    set edge north
    set along $x
  } else {
    set edge south
    set along $x
  }
  lappend pins [list [$bterm getName] $edge [$layer getName] $along]
}
puts "signal pins: [llength $pins]"

# Groups: count, edges and span of pin centres, with the gaps above 2 um as clusters
set groups {
  lane0 {lane_rx0_* lane_tx0_* rst_rx0_n} lane1 {lane_rx1_* lane_tx1_* rst_rx1_n}
  lane2 {lane_rx2_* lane_tx2_* rst_rx2_n} lane3 {lane_rx3_* lane_tx3_* rst_rx3_n}
  fab_tx {fab_tx_*} fab_rx {fab_rx_*} probe {probe_* } apb {apb_* pclk rst_apb_n trig_in}
  scan {scan_*}
}
foreach {group patterns} $groups {
  set members {}
  foreach pin $pins {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $pin 0]]} {
        lappend members $pin
        break
      }
    }
  }
  set members [lsort -integer -index 3 $members]
  set edges [lsort -unique [lmap pin $members {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $members {lindex $pin 2}]]
  set clusters {}
  set start [lindex $members 0 3]
  set last $start
  set count 0
  foreach pin $members {
    set at [lindex $pin 3]
    if {$at - $last > 2 * $dbu} {
      lappend clusters "[um $start] to [um $last] ($count)"
      set start $at
      set count 0
    }
    set last $at
    incr count
  }
  lappend clusters "[um $start] to [um $last] ($count)"
  puts "group $group: [llength $members] pins, $edges $layers, [join $clusters {, }]"
}

# Single pins
foreach name {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_apb_n trig_in} {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  puts "pin $name: x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]]"
}

# Upper straps by layer and net: width, pitch, first low edge, count and extent
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  foreach layer_name {M7 M8 M9} {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
    if {![llength $shapes]} {
      puts "straps $layer_name $net_name: none"
      continue
    }
    set first [lindex $shapes 0]
    set vertical [expr {[lindex $first 3] - [lindex $first 1] > [lindex $first 2] - [lindex $first 0]}]
    set low_index [expr {$vertical ? 0 : 1}]
    set starts [lsort -integer -unique [lmap shape $shapes {lindex $shape $low_index}]]
    set width [expr {$vertical ? [lindex $first 2] - [lindex $first 0] : [lindex $first 3] - [lindex $first 1]}]
    set pitch [expr {[llength $starts] > 1 ? [lindex $starts 1] - [lindex $starts 0] : 0}]
    set along_low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape [expr {$vertical ? 1 : 0}]}]]
    set along_high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape [expr {$vertical ? 3 : 2}]}]]
    puts "straps $layer_name $net_name: [expr {$vertical ? {vertical} : {horizontal}}], width [um $width],\
      pitch [um $pitch], first [um [lindex $starts 0]], last [um [lindex $starts end]], count [llength $starts],\
      extent [um $along_low] to [um $along_high]"
  }
}
