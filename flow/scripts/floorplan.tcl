# Ravine-TMX floorplan stage
source flow/scripts/load_design.tcl
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc microns {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# ABC leaves about one buffer in nine cells. They go now, once the outline
# is sized from the synthesized area, and repair_design puts back only the
# ones that slew, load and fanout need.
remove_buffers

# The outline was frozen at RTL freeze, sized then for the starting
# utilization of 52% at an aspect of 1.5. Later RTL changes keep it, and the
# utilization they give is printed below.
set core_width 157.68
set core_height 237.60

# The core margin of 2.16 um is a whole number of rows (0.27 um) and of M4
# tracks (0.048 um), so macros flush with the core edge land on both grids.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: %d cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_count $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros
# Pins of a fakeram are all on its west edge (M4). Each pair is MY then N,
# so both pin edges face the channel between them. A channel is 18 um, which
# leaves rows of 14 um between the 2 um halos; shorter rows get no taps.
set site_width 0.054
set track_y 0.048
set channel 18.0
set halo 2.0

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set ring_macros [macros_of fakeram_256x64]
set table_macros [macros_of fakeram_256x128]
if {[llength $ring_macros] != 8 || [llength $table_macros] != 2} {
  error "expected 8 fakeram_256x64 and 2 fakeram_256x128, found [llength $ring_macros] and [llength $table_macros]"
}

# Ring: north band, two rows of four from the west edge, top row flush with
# the core. Sorted by name, each pair holds the high and low halves of one bank.
lassign [master_size fakeram_256x64] ring_width ring_height

# The rows stand 1 um apart. Abutted, the bottom pin of each lower macro lay
# against the upper macro's M4 obstruction, and route-02 kept four M4 spacing
# violations there.
set ring_row_gap 1.0
set ring_rows [list [expr {$core_uy - $ring_height}] \
                 [expr {$core_uy - 2 * $ring_height - $ring_row_gap}]]
set ring_offsets [list 0 [expr {$ring_width + $channel}] \
                    [expr {2 * $ring_width + $channel}] [expr {3 * $ring_width + 2 * $channel}]]
set ring_orients {MY R0 MY R0}
set index 0
foreach row_y $ring_rows {
  foreach offset $ring_offsets orient $ring_orients {
    set x [snap [expr {$core_lx + $offset}] $site_width]
    set y [expr {floor($row_y / $track_y + 1e-9) * $track_y}]
    place_macro -macro_name [lindex $ring_macros $index] -location [list $x $y] -orientation $orient
    incr index
  }
}

# Tables: facing pair at the middle of the south edge, flush with the core
lassign [master_size fakeram_256x128] table_width table_height
set west_table_x [snap [expr {($core_lx + $core_ux) / 2 - $table_width - $channel / 2}] $site_width]
set east_table_x [snap [expr {$west_table_x + $table_width + $channel}] $site_width]
place_macro -macro_name [lindex $table_macros 0] -location [list $west_table_x $core_ly] -orientation MY
place_macro -macro_name [lindex $table_macros 1] -location [list $east_table_x $core_ly] -orientation R0

# Pins
source flow/scripts/pins.tcl

# Taps, with rows cut 2 um around every macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# M7 blockage over the middle third of the die, kept for the chip's lane
# buses. The die is 2,531 M7 tracks wide, and the band holds 844 of them.
set m7 [$tech findLayer M7]
set band_lx [expr {$die_width / 3}]
set band_ux [expr {2 * $die_width / 3}]
odb::dbObstruction_create $block $m7 \
  [expr {round($band_lx * $dbu)}] 0 [expr {round($band_ux * $dbu)}] [expr {round($die_height * $dbu)}]

set die_tracks 0
set band_tracks 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  incr die_tracks
  if {$x >= round($band_lx * $dbu) && $x <= round($band_ux * $dbu)} {
    incr band_tracks
  }
}
puts [format "Floorplan: M7 band %.2f to %.2f um, %d of %d tracks" $band_lx $band_ux $band_tracks $die_tracks]
if {3 * $band_tracks < $die_tracks} {
  error "the M7 band holds $band_tracks of $die_tracks tracks, less than one third"
}

# Power grid
source flow/scripts/pdn.tcl

write_db $::env(OUTPUT_ODB)
