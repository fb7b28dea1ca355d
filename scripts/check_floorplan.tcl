# Floorplan and scan targets of the placed database, for CI
set ::scan_report_procs_only 1
source [file join [file dirname [info script]] scan_report.tcl]

set failures 0
set checks 0

proc result { class item passed text } {
  incr ::checks
  if { !$passed } {
    incr ::failures
  }
  puts [format "%-4s %-8s %-22s %s" [expr { $passed ? "PASS" : "FAIL" }] $class $item $text]
}

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc list_some { items } {
  set text [join [lrange $items 0 4] ", "]
  if { [llength $items] > 5 } {
    append text " and [expr { [llength $items] - 5 }] more"
  }
  return $text
}

# Make assignments, without conditionals or includes
proc read_settings { path } {
  set settings [dict create]
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    regsub {#.*$} $line "" line
    if { ![regexp {^\s*(?:export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*?)\s*$} $line -> key operator value] } {
      continue
    }
    switch $operator {
      "?=" {
        if { ![dict exists $settings $key] } {
          dict set settings $key $value
        }
      }
      "+=" {
        set old [expr { [dict exists $settings $key] ? [dict get $settings $key] : "" }]
        dict set settings $key [string trim "$old $value"]
      }
      default {
        dict set settings $key $value
      }
    }
  }
  return $settings
}

# Inputs
if { ![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)] } {
  puts "FAIL input   PLACED_ODB             not set or not readable"
  exit 1
}
if { [catch { read_db $::env(PLACED_ODB) } message] } {
  puts "FAIL input   PLACED_ODB             $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pre_stitch [expr { [info exists ::env(SCAN_PRE_STITCH)] && $::env(SCAN_PRE_STITCH) eq "1" }]

set settings ""
if { ![info exists ::env(FLOW_CONFIG)] || ![file readable $::env(FLOW_CONFIG)] } {
  result input FLOW_CONFIG 0 "not set or not readable, so the flow settings are not checked"
} else {
  set settings [read_settings $::env(FLOW_CONFIG)]
}
set platform_settings ""
if { [info exists ::env(FLOW_HOME)] && [file readable $::env(FLOW_HOME)/platforms/asap7/config.mk] } {
  set platform_settings [read_settings $::env(FLOW_HOME)/platforms/asap7/config.mk]
}

# Flow setting or platform default
proc setting { key } {
  if { $::settings ne "" && [dict exists $::settings $key] } {
    return [list [dict get $::settings $key] "flow settings"]
  }
  if { $::platform_settings ne "" && [dict exists $::platform_settings $key] } {
    return [list [dict get $::platform_settings $key] "platform default"]
  }
  return [list "" "not set"]
}

puts "Checking $::env(PLACED_ODB)[expr { $pre_stitch ? " (pre-stitch)" : "" }]"

set core [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Utilization. The specification's 52% holds at first placement. Scan flops
# add about 2.5 points to a netlist sized without them, and port and repair
# buffers move it by about a point, so 3 points are allowed either way.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [string match BLOCK* $type] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master isFiller] || [$master isEndCap]
             || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
    continue
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / (double($core_width) * $core_height) }]
result floorplan utilization [expr { abs($utilization - 52.0) <= 3.0 }] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target 52 +/- 3" \
     $utilization [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }]]

# Outline
set die [box_list [$block getDieArea]]
set die_width [expr { [lindex $die 2] - [lindex $die 0] }]
set die_height [expr { [lindex $die 3] - [lindex $die 1] }]
set ratio [expr { double($die_height) / $die_width }]
result floorplan outline [expr { abs($ratio / 1.5 - 1.0) <= 0.01 }] \
  [format "die %.2f x %.2f um, height/width %.3f, target 1.5 +/- 1%%" \
     [microns $die_width] [microns $die_height] $ratio]

# Macros
set counts [dict create fakeram_256x64 0 fakeram_256x128 0]
set others {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if { [dict exists $counts $name] } {
    dict incr counts $name
  } else {
    lappend others "[scan::plain_name $inst] ($name)"
  }
}
result macros count [expr { [dict get $counts fakeram_256x64] == 8 && [dict get $counts fakeram_256x128] == 2 && $others eq {} }] \
  "[dict get $counts fakeram_256x64] fakeram_256x64 (8 planned), [dict get $counts fakeram_256x128] fakeram_256x128 (2 planned)[expr { $others eq {} ? "" : ", others: [list_some $others]" }]"

set outside {}
set unplaced {}
set wrong_orient {}
foreach inst $macros {
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    lappend unplaced [scan::plain_name $inst]
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if { $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 } {
    lappend outside [scan::plain_name $inst]
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend wrong_orient "[scan::plain_name $inst] ([$inst getOrient])"
  }
}
result macros placed [expr { $unplaced eq {} && $macros ne {} }] \
  [expr { $macros eq {} ? "no macros" : $unplaced eq {} ? "all [llength $macros] placed" : "unplaced: [list_some $unplaced]" }]
result macros inside_core [expr { $outside eq {} }] \
  [expr { $outside eq {} ? "all inside the core" : "outside the core: [list_some $outside]" }]
result macros orientation [expr { $wrong_orient eq {} }] \
  [expr { $wrong_orient eq {} ? "all N (R0) or MY" : "not N or MY: [list_some $wrong_orient]" }]

set overlapping {}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if { [overlaps [box_list [$a getBBox]] [box_list [$b getBBox]]] } {
      lappend overlapping "[scan::plain_name $a] and [scan::plain_name $b]"
    }
  }
}
result macros overlap [expr { $overlapping eq {} }] \
  [expr { $overlapping eq {} ? "none overlap" : "overlapping: [list_some $overlapping]" }]

# Origins on the manufacturing grid, pins on tracks
set grid [$tech getManufacturingGrid]
set off_grid {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend off_grid "[scan::plain_name $inst] origin"
    continue
  }
  set missed 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set geometries [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    set layer [[lindex $geometries 0] getTechLayer]
    set track_grid [$block findTrackGrid $layer]
    incr pins
    if { $track_grid eq "NULL" } {
      incr missed
      continue
    }
    set shape [$iterm getBBox]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set position [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
      set patterns [$track_grid getNumGridPatternsY]
      set getter getGridPatternY
    } else {
      set position [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
      set patterns [$track_grid getNumGridPatternsX]
      set getter getGridPatternX
    }
    set on_track 0
    for { set pattern 0 } { $pattern < $patterns } { incr pattern } {
      lassign [$track_grid $getter $pattern] origin count step
      set offset [expr { $position - $origin }]
      if { $offset >= 0 && $offset % $step == 0 && $offset / $step < $count } {
        set on_track 1
        break
      }
    }
    if { !$on_track } {
      incr missed
    }
  }
  if { $missed > 0 } {
    lappend off_grid "[scan::plain_name $inst] ($missed of $pins pins off track)"
  }
}
result macros on_grid [expr { $off_grid eq {} && $macros ne {} }] \
  [expr { $off_grid eq {} ? "origins on the manufacturing grid, signal pins on their tracks" : "off grid: [list_some $off_grid]" }]

# Keep-out around each macro: the instance's halo, else the rows' halo of
# the flow settings or the platform (2 um, as its macro power grid uses)
lassign [setting MACRO_ROWS_HALO_X] halo_x_setting halo_x_source
lassign [setting MACRO_ROWS_HALO_Y] halo_y_setting halo_y_source
set clearances [dict create]
foreach inst $macros {
  dict set clearances [$inst getId] ""
}
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  foreach inst $macros {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set gap [expr { max($row_x0 - $x1, $x0 - $row_x1, $row_y0 - $y1, $y0 - $row_y1) }]
    set clearance [dict get $clearances [$inst getId]]
    if { $clearance eq "" || $gap < $clearance } {
      dict set clearances [$inst getId] $gap
    }
  }
}

set keepouts {}
set narrow {}
set halo_text ""
foreach inst $macros {
  set halo [$inst getHalo]
  set clearance [dict get $clearances [$inst getId]]
  if { $halo ne "NULL" } {
    lassign [box_list $halo] left bottom right top
    set halo_x [expr { min($left, $right) }]
    set halo_y [expr { min($bottom, $top) }]
    set halo_text "instance halo"
  } elseif { [string is double -strict $halo_x_setting] && [string is double -strict $halo_y_setting] } {
    set halo_x [expr { round($halo_x_setting * $dbu) }]
    set halo_y [expr { round($halo_y_setting * $dbu) }]
    set halo_text [format "halo %s x %s um, %s" $halo_x_setting $halo_y_setting $halo_x_source]
  } else {
    set halo_x 0
    set halo_y 0
    set halo_text "no halo set"
  }
  if { $halo_x <= 0 || $halo_y <= 0 } {
    lappend narrow "[scan::plain_name $inst] (no halo)"
  } elseif { $clearance ne "" && $clearance < min($halo_x, $halo_y) } {
    if { $clearance <= 0 } {
      lappend narrow "[scan::plain_name $inst] (rows reach the macro)"
    } else {
      lappend narrow [format "%s (rows %.2f um away)" [scan::plain_name $inst] [microns $clearance]]
    }
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list $inst [list [expr { $x0 - $halo_x }] [expr { $y0 - $halo_y }] \
                                  [expr { $x1 + $halo_x }] [expr { $y1 + $halo_y }]]]
}

set intruders [dict create]
foreach inst [$block getInsts] {
  if { [string match BLOCK* [[$inst getMaster] getType]] || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach keepout $keepouts {
    if { [overlaps $box [lindex $keepout 1]] } {
      dict lappend intruders [scan::plain_name [lindex $keepout 0]] [scan::plain_name $inst]
    }
  }
}

set nearest [tcl::mathfunc::min {*}[lmap value [dict values $clearances] { expr { $value eq "" ? 1e9 : $value } }]]
if { $macros eq {} } {
  result macros keepout 0 "no macros"
} elseif { $narrow ne {} } {
  result macros keepout 0 "keep-out missing or entered by rows ($halo_text): [list_some $narrow]"
} elseif { [dict size $intruders] > 0 } {
  set text {}
  dict for {name list} $intruders {
    lappend text "$name: [list_some $list]"
  }
  result macros keepout 0 "cells inside the keep-out ($halo_text): [join [lrange $text 0 2] {; }]"
} else {
  result macros keepout 1 [format "nearest row %.2f um from a macro, no cell closer (%s)" \
                             [microns $nearest] $halo_text]
}

# Planned regions: the ring in the north band of 86 um, the tables flush
# with the south edge and centred. Less than a row height counts as flush,
# since no row fits in the gap.
set band_bottom [expr { $core_y1 - round(86 * $dbu) }]
set ring_misplaced {}
set table_misplaced {}
set table_centres {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if { $y0 < $band_bottom } {
        lappend ring_misplaced [format "%s (south edge %.2f um below the band)" [scan::plain_name $inst] [microns [expr { $band_bottom - $y0 }]]]
      }
    }
    fakeram_256x128 {
      if { $y0 - $core_y0 >= $row_height } {
        lappend table_misplaced [format "%s (%.2f um above the core edge)" [scan::plain_name $inst] [microns [expr { $y0 - $core_y0 }]]]
      }
      lappend table_centres [expr { ($x0 + $x1) / 2.0 }]
    }
  }
}
result macros ring_region [expr { $ring_misplaced eq {} && [dict get $counts fakeram_256x64] > 0 }] \
  [expr { $ring_misplaced eq {} ? "[dict get $counts fakeram_256x64] ring macros in the north band" : "outside the north band: [list_some $ring_misplaced]" }]
if { $table_centres ne {} } {
  set pair_centre [expr { ([tcl::mathfunc::min {*}$table_centres] + [tcl::mathfunc::max {*}$table_centres]) / 2.0 }]
  if { $pair_centre < $core_x0 + $core_width / 3.0 || $pair_centre > $core_x0 + 2.0 * $core_width / 3.0 } {
    lappend table_misplaced [format "pair centred at %.2f um, outside the middle third" [microns [expr { $pair_centre - $core_x0 }]]]
  }
}
result macros table_region [expr { $table_misplaced eq {} && $table_centres ne {} }] \
  [expr { $table_centres eq {} ? "no table macros" : $table_misplaced eq {} ? "table macros flush with the south edge, centred" : "misplaced: [list_some $table_misplaced]" }]

# Pin sides
set side_rules {
  west  {lane_* rx_clk* core_clk rst_core_n rst_rx*}
  east  {fab_* probe_*}
  north {apb_* pclk rst_apb_n trig_in}
  south {scan_*}
}
lassign $die die_x0 die_y0 die_x1 die_y1
set wrong [dict create west {} east {} north {} south {} none {}]
set counted [dict create west 0 east 0 north 0 south 0 none 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set planned none
  dict for {side patterns} $side_rules {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set planned $side
        break
      }
    }
    if { $planned ne "none" } {
      break
    }
  }
  dict incr counted $planned
  set sides {}
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      lassign [box_list $box] x0 y0 x1 y1
      if { $x0 <= $die_x0 } { lappend sides west }
      if { $x1 >= $die_x1 } { lappend sides east }
      if { $y1 >= $die_y1 } { lappend sides north }
      if { $y0 <= $die_y0 } { lappend sides south }
    }
  }
  if { $planned eq "none" } {
    dict lappend wrong none $name
  } elseif { [lsort -unique $sides] ne [list $planned] } {
    set found [expr { $shapes == 0 ? "unplaced" : $sides eq {} ? "off the die edge" : [join [lsort -unique $sides] /] }]
    dict lappend wrong $planned "$name ($found)"
  }
}
foreach side {west east north south} {
  set bad [dict get $wrong $side]
  result pins $side [expr { $bad eq {} && [dict get $counted $side] > 0 }] \
    [expr { [dict get $counted $side] == 0 ? "no ports planned on this edge were found" : $bad eq {} ? "[dict get $counted $side] ports on the $side edge" : "[llength $bad] of [dict get $counted $side] misplaced: [list_some $bad]" }]
}
result pins unassigned [expr { [dict get $wrong none] eq {} }] \
  [expr { [dict get $wrong none] eq {} ? "every port has a planned edge" : "no planned edge: [list_some [dict get $wrong none]]" }]

# Routing layers
lassign [setting MAX_ROUTING_LAYER] max_layer max_layer_source
result routing max_layer [expr { $max_layer eq "M7" }] \
  "MAX_ROUTING_LAYER [expr { $max_layer eq {} ? "unset" : $max_layer }] ($max_layer_source)"

# The band must hold at least a third of the die's M7 tracks over the full
# die height, and no M7 obstruction may reach more than one pitch outside the
# middle third of the die
set m7 [$tech findLayer M7]
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m7 } {
    lappend blockages [box_list $box]
  }
}

proc m7_blocked { x y } {
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

set die_tracks 0
set band_tracks 0
set step [expr { round(0.5 * $dbu) }]
set grid [$block findTrackGrid $m7]
set track_xs [expr { $grid eq "NULL" ? {} : [$grid getGridX] }]
foreach x $track_xs {
  incr die_tracks
  set blocked 1
  for { set y $die_y0 } { $y <= $die_y1 } { incr y $step } {
    if { ![m7_blocked $x $y] } {
      set blocked 0
      break
    }
  }
  incr band_tracks $blocked
}

set pitch [expr { [llength $track_xs] > 1 ? [lindex $track_xs 1] - [lindex $track_xs 0] : 0 }]
set band_x0 [expr { $die_x0 + ($die_x1 - $die_x0) / 3.0 }]
set band_x1 [expr { $die_x0 + 2.0 * ($die_x1 - $die_x0) / 3.0 }]
set stray 0
foreach box $blockages {
  lassign $box x0 y0 x1 y1
  if { $x0 < $band_x0 - $pitch || $x1 > $band_x1 + $pitch } {
    incr stray
  }
}
result routing m7_band [expr { $die_tracks > 0 && 3 * $band_tracks >= $die_tracks && $stray == 0 }] \
  [format "%d M7 obstructions, %d of %d M7 tracks blocked over the full die height (one third is %.1f), %d obstructions outside the middle third %.2f to %.2f um" \
     [llength $blockages] $band_tracks $die_tracks [expr { $die_tracks / 3.0 }] $stray \
     [microns $band_x0] [microns $band_x1]]

# Scan
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  switch [scan::kind [$inst getMaster]] {
    flop { lappend plain_flops "[scan::plain_name $inst] ([[$inst getMaster] getName])" }
    scan_flop { lappend scan_flops $inst }
  }
}
result scan flops [expr { $plain_flops eq {} && $scan_flops ne {} }] \
  [expr { $plain_flops eq {} ? "[llength $scan_flops] scan flops, no other flops" : "[llength $plain_flops] flops without scan: [list_some $plain_flops]" }]

set scan_en [$block findBTerm scan_en]
set enable_problems {}
foreach inst $scan_flops {
  set net [[scan::iterm $inst SE] getNet]
  set reached 0
  while { $net ne "NULL" && $net ne "" } {
    lassign [scan::driver $net] type source
    if { $type eq "port" } {
      set reached [expr { [$source getName] eq "scan_en" }]
      break
    }
    if { $type ne "pin" || [scan::kind [[$source getInst] getMaster]] ne "buffer"
         || [scan::is_inverter [[$source getInst] getMaster]] } {
      break
    }
    set net [[scan::input_iterm [$source getInst]] getNet]
  }
  if { !$reached } {
    lappend enable_problems [scan::plain_name $inst]
  }
}
result scan scan_en [expr { $enable_problems eq {} && $scan_en ne "NULL" }] \
  [expr { $enable_problems eq {} ? "SE of every scan flop driven from scan_en" : "SE not from scan_en: [list_some $enable_problems]" }]

set first_stages {}
foreach inst $scan_flops {
  if { [scan::is_first_stage_name [scan::plain_name $inst]] } {
    lappend first_stages $inst
  }
}
result scan synchronizers [expr { $first_stages ne {} }] \
  "[llength $first_stages] synchronizer first stages (stage1 of u_sync_* and u_rst_sync_*)"

# Chains
set traces [dict create]
set states [dict create stitched 0 unstitched 0 broken 0]
for { set chain 0 } { $chain < [scan::chain_count] } { incr chain } {
  set trace [scan::trace_chain $block $chain]
  dict set traces $chain $trace
  dict incr states [dict get $trace status]
}

if { $pre_stitch } {
  set tied {}
  foreach inst $scan_flops {
    if { ![scan::is_constant [[scan::iterm $inst SI] getNet]] } {
      lappend tied [scan::plain_name $inst]
    }
  }
  result scan chains [expr { [dict get $states unstitched] == [scan::chain_count] && $tied eq {} }] \
    [expr { [dict get $states unstitched] == [scan::chain_count] && $tied eq {} ? "pre-stitch database: chains not yet stitched, every SI tied low" : "pre-stitch expected, but [dict get $states stitched] chains stitched and [llength $tied] SI pins not tied" }]
} elseif { [dict get $states unstitched] == [scan::chain_count] } {
  result scan chains 0 "chains not yet stitched (set SCAN_PRE_STITCH=1 for a database before stitching)"
} else {
  set seen [dict create]
  set duplicates 0
  set lengths [dict create]
  for { set chain 0 } { $chain < [scan::chain_count] } { incr chain } {
    set trace [dict get $traces $chain]
    set flops [dict get $trace flops]
    set planned [scan::chain_domain $chain]
    set domains {}
    set handoff {}
    for { set index 0 } { $index < [llength $flops] } { incr index } {
      set inst [lindex $flops $index]
      if { [dict exists $seen [$inst getId]] } {
        incr duplicates
      }
      dict set seen [$inst getId] 1
      set root [lindex [scan::domain $inst] 0]
      if { $root ni $domains } {
        lappend domains $root
      }
      if { [scan::is_first_stage_name [scan::plain_name $inst]] && $index < [llength $flops] - 1 } {
        set partner [scan::sync_partner $inst]
        if { $partner eq "" || $partner ne [lindex $flops [expr { $index + 1 }]] } {
          lappend handoff [scan::plain_name $inst]
        }
      }
    }
    dict lappend lengths $planned [llength $flops]

    set problems {}
    if { [dict get $trace status] ne "stitched" } {
      lappend problems "[dict get $trace status]: [dict get $trace message]"
    }
    if { $domains ne [list $planned] } {
      lappend problems "domains [join $domains ,] where $planned is planned"
    }
    if { $flops ne {} } {
      set end_problem [scan::chain_end_problem [lindex $flops end] $planned]
      if { $end_problem ne "" } {
        lappend problems "ends on [scan::plain_name [lindex $flops end]], $end_problem"
      }
    }
    if { $handoff ne {} } {
      lappend problems "first stage not followed by its second stage: [list_some $handoff]"
    }
    set last [expr { $flops eq {} ? "-" : [scan::plain_name [lindex $flops end]] }]
    result scan chain_$chain [expr { $problems eq {} }] \
      [expr { $problems eq {} ? "$planned, [llength $flops] flops, scan_in\[$chain\] to scan_out\[$chain\], ends on $last" : [join $problems "; "] }]
  }

  set missing [expr { [llength $scan_flops] - [dict size $seen] }]
  result scan coverage [expr { $missing == 0 && $duplicates == 0 }] \
    "[dict size $seen] of [llength $scan_flops] scan flops on a chain, $duplicates on two"

  set spread {}
  dict for {domain list} $lengths {
    set range [expr { [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] }]
    if { $range > 2 } {
      lappend spread "$domain [join $list /]"
    }
  }
  result scan balance [expr { $spread eq {} }] \
    [expr { $spread eq {} ? "chains of each domain within 2 flops: core_clk [join [dict get $lengths core_clk] /]" : "unbalanced: [join $spread {; }]" }]
}

puts "Floorplan and scan check: $failures of $checks failed"
if { $failures > 0 } {
  exit 1
}
