# Pin regions by interface and edge, in um from the die's south-west corner.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc macro_east_edge {master_name} {
  set east 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  return [expr {$east / double([$::block getDbUnitsPerMicron])}]
}

set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die_width [expr {[$die_box dx] / double($dbu)}]
set die_height [expr {[$die_box dy] / double($dbu)}]
set ring_east [macro_east_edge fakeram_256x64]
set table_east [macro_east_edge fakeram_256x128]
set pin_size {0.024 0.024}

# West: one group of 31 um per lane from the south. Each lane clock sits a
# third of the way up its group, which keeps rx_clk3 clear of core_clk at
# mid-height.
set lane_span 31.0
foreach lane {0 1 2 3} {
  set low [expr {$lane * $lane_span + 1.0}]
  set high [expr {($lane + 1) * $lane_span - 1.0}]
  place_pin -pin_name rx_clk$lane -layer M4 -pin_size $pin_size -force_to_die_boundary \
    -location [list 0 [expr {$low + $lane_span / 3}]]
  set_io_pin_constraint -region left:$low-$high -pin_names [port_names [list \
    lane_rx${lane}_data* lane_rx${lane}_ctrl lane_tx${lane}_data* lane_tx${lane}_ctrl rst_rx${lane}_n]]
}
place_pin -pin_name core_clk -layer M4 -pin_size $pin_size -force_to_die_boundary \
  -location [list 0 [expr {$die_height / 2}]]
set_io_pin_constraint -region left:[expr {$die_height / 2 + 1}]-[expr {$die_height / 2 + 5}] \
  -pin_names [port_names rst_core_n]

# East: fab_tx, fab_rx and probe from south to north, spans in proportion to pin count
set east_groups [list \
  [port_names {fab_tx_data* fab_tx_ready fab_tx_slot*}] \
  [port_names {fab_rx_data* fab_rx_valid* fab_rx_slot*}] \
  [port_names {probe_data* probe_valid}]]
set east_total 0
foreach group $east_groups {
  incr east_total [llength $group]
}
set east_low 2.0
set east_span [expr {$die_height - 4.0}]
foreach group $east_groups {
  set east_high [expr {$east_low + $east_span * [llength $group] / $east_total}]
  set_io_pin_constraint -region right:[expr {$east_low + 0.5}]-[expr {$east_high - 0.5}] -pin_names $group
  set east_low $east_high
}

# North, east of the ring: APB and the trigger
set_io_pin_constraint -region top:[expr {$ring_east + 4.0}]-[expr {$die_width - 2.0}] \
  -pin_names [port_names {apb_* pclk rst_apb_n trig_in}]

# South, east of the tables: scan
set_io_pin_constraint -region bottom:[expr {$table_east + 4.0}]-[expr {$die_width - 2.0}] \
  -pin_names [port_names {scan_en scan_in* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
