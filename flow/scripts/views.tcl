# Ravine-TMX hand-off views for chip integration, one corner a session
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS FF}} {
  puts "Views: FAIL, CORNER must be SS or FF, not '$corner'"
  exit 1
}
foreach name {INPUT_ODB OUTPUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Views: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(INPUT_ODB)]} {
  puts "Views: FAIL, cannot read $::env(INPUT_ODB)"
  exit 1
}
set spef_file ""
if {[info exists ::env(INPUT_SPEF)]} {
  set spef_file $::env(INPUT_SPEF)
}

# Libraries of this corner only
# A second corner in the session gives the fast model the slow clock-to-output.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

define_corners $corner
foreach vt {LVT SLVT} {
  foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
    read_liberty -corner $corner $lib_file
  }
}
read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Functional constraints without the input drivers
# write_timing_model counts a port's driving cell into every arc from it, the
# clock ports included, and the chip brings its own drivers. set_drive and
# set_input_transition leave the driving cell in place, so the command is
# stubbed out while the SDC is read and the constraint files stay as they are.
set ::clock_tree_built 1
set undriven 0
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::undriven [llength [lindex $args end]]
}
read_sdc constraints/ravine_tmx_func.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "Views: $corner, driving cells left off $undriven inputs"
source $platform_dir/setRC.tcl

# Parasitics
if {$spef_file ne ""} {
  read_spef -corner $corner $spef_file
} else {
  puts "Views: $corner, no INPUT_SPEF given, parasitics estimated from placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Views
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set lib_file $output_dir/ravine_tmx_$corner.lib
set lef_file $output_dir/ravine_tmx.lef
set outputs [list $lib_file]
if {$corner eq "SS"} {
  lappend outputs $lef_file
}
file delete {*}$outputs

write_timing_model -library_name ravine_tmx_$corner $lib_file

# Setup and hold arcs with the block's derates
# write_timing_model sets the SDC's derates aside, which is right for delay
# arcs, since the chip derates the model like any other cell. A check arc is
# not derated by the chip, and without the block's derates on the data and
# clock paths inside it reads about 5% of those paths optimistic (14 ps of hold
# on a core_clk input). So the cell and net delays are written to an SDF,
# derated there as the SDC asks and read back, and a second model is written
# from them. Its setup, hold, recovery and removal arcs replace those of the
# first model, whose delay arcs stay as they are.
set scratch $output_dir/ravine_tmx_$corner.scratch
file delete $scratch.sdc $scratch.sdf $scratch.derated.sdf $scratch.lib
write_sdc -no_timestamp $scratch.sdc
set derate [dict create cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0]
set stream [open $scratch.sdc r]
while {[gets $stream line] >= 0} {
  if {![string match set_timing_derate* $line]} {
    continue
  }
  if {![regexp {^set_timing_derate((?: -cell_delay| -net_delay)?) -(early|late) (\S+)(?: \[get_lib_cells \{(\S+)\}\])?$} \
          $line -> kind side factor lib_cell]} {
    puts "Views: FAIL, derate not understood: $line"
    exit 1
  }
  set kinds [expr {$kind eq " -cell_delay" ? "cell" : $kind eq " -net_delay" ? "net" : "cell net"}]
  foreach kind $kinds {
    if {$lib_cell ne ""} {
      dict set derate [lindex [split $lib_cell /] end],$side $factor
    } else {
      dict set derate $kind,$side $factor
    }
  }
}
close $stream

write_sdf -digits 5 -no_timestamp $scratch.sdf
set source [open $scratch.sdf r]
set target [open $scratch.derated.sdf w]
set early [dict get $derate cell,early]
set late [dict get $derate cell,late]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
    set early [expr {[dict exists $derate $cell_type,early] ? [dict get $derate $cell_type,early] : [dict get $derate cell,early]}]
    set late [expr {[dict exists $derate $cell_type,late] ? [dict get $derate $cell_type,late] : [dict get $derate cell,late]}]
  } elseif {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line -> kind]} {
    set factors [expr {$kind eq "IOPATH" ? [list $early $late] : [list [dict get $derate net,early] [dict get $derate net,late]]}]
    set mapping {}
    foreach {triple low high} [regexp -all -inline {\(([-0-9.eE]+)::([-0-9.eE]+)\)} $line] {
      lappend mapping $triple [format "(%.5f::%.5f)" [expr {$low * [lindex $factors 0]}] \
        [expr {$high * [lindex $factors 1]}]]
    }
    set line [string map $mapping $line]
  }
  puts $target $line
}
close $source
close $target
read_sdf $scratch.derated.sdf
write_timing_model -library_name ravine_tmx_$corner $scratch.lib

# Timing groups of a model, keyed by pin, related pin, type and occurrence
proc timing_groups {file_name} {
  set stream [open $file_name r]
  set lines [split [read $stream] "\n"]
  close $stream
  set groups [dict create]
  set pin ""
  set group {}
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        set related ""
        regexp {related_pin : "([^"]+)"} [join $group "\n"] -> related
        regexp {timing_type : (\w+)} [join $group "\n"] -> type
        set key $pin,$related,$type
        set index 0
        while {[dict exists $groups $key,$index]} {
          incr index
        }
        dict set groups $key,$index $group
        set group {}
      }
    }
  }
  return [list $lines $groups]
}

lassign [timing_groups $lib_file] lines plain_groups
lassign [timing_groups $scratch.lib] - derated_groups
set replaced 0
set derated_checks [llength [lsearch -all -regexp [dict keys $derated_groups] {,(setup|hold|recovery|removal)_\w+,\d+$}]]
dict for {key group} $plain_groups {
  if {![regexp {,(setup|hold|recovery|removal)_\w+,\d+$} $key]} {
    continue
  }
  if {![dict exists $derated_groups $key]} {
    puts "Views: FAIL, the derated model has no arc $key"
    exit 1
  }
  dict set plain_groups $key [dict get $derated_groups $key]
  incr replaced
}
if {$replaced != $derated_checks} {
  puts "Views: FAIL, the derated model has $derated_checks check arcs and the first one $replaced"
  exit 1
}
set merged {}
set pin ""
set group {}
array unset seen
foreach line $lines {
  regexp {^    pin\("([^"]+)"\)} $line -> pin
  if {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  if {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      set related ""
      regexp {related_pin : "([^"]+)"} [join $group "\n"] -> related
      regexp {timing_type : (\w+)} [join $group "\n"] -> type
      set key $pin,$related,$type
      set index [expr {[info exists seen($key)] ? $seen($key) + 1 : 0}]
      set seen($key) $index
      lappend merged {*}[dict get $plain_groups $key,$index]
      set group {}
    }
    continue
  }
  lappend merged $line
}
set stream [open $lib_file w]
puts -nonewline $stream [join $merged "\n"]
close $stream
file delete $scratch.sdc $scratch.sdf $scratch.derated.sdf $scratch.lib
puts "Views: $corner, derates read from the SDC: $derate"
puts "Views: $corner, $replaced setup, hold, recovery and removal arcs carry the block's derates"

# Abstract, written once
# The M7 blockage over the middle third is kept for the chip's lane buses, so
# it is taken out of the block in memory and the abstract leaves the band open.
# -bloat_occupied_layers is not used because it covers M7 whole, and M4 and M5
# over the pins.
if {$corner eq "SS"} {
  set band_blockages 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {[$obstruction getInstance] eq "NULL" && [$layer getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
      incr band_blockages
    }
  }
  puts "Views: M7 band blockages left out of the abstract: $band_blockages"
  set stock_lef $lef_file.stock
  write_abstract_lef $stock_lef
}

# Pin access in the abstract
# The stock obstructions are the block's shapes bloated and merged, so they run
# over every pin's own wire to within 12 to 84 nm of the die edge, and a router
# outside the block finds no access point. We cut them back to a zone around
# each signal pin, on its layer and the routing layers above and below it.
# Inside a zone other nets' shapes are obstructions as drawn and the pin's own
# net is left out, so the pin ends 60 nm short of any obstruction. That clears
# the 48 nm end-of-line keepout of M4 and M5, which the detailed router flags
# when a pin ends against an obstruction.
if {$corner eq "SS"} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(0.06 * $dbu)}]
  set die [$block getDieArea]
  set die_x [$die xMax]
  set die_y [$die yMax]

  proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
  }

  # Pieces of a rectangle outside another
  proc subtract {rect cut} {
    if {![overlap $rect $cut]} {
      return [list $rect]
    }
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    if {$x0 < $cx0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$y0 < $cy0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
    return $pieces
  }

  proc subtract_all {rects cuts} {
    foreach cut $cuts {
      set left {}
      foreach rect $rects {
        lappend left {*}[subtract $rect $cut]
      }
      set rects $left
    }
    return $rects
  }

  proc clip {rect window} {
    lassign $rect x0 y0 x1 y1
    lassign $window wx0 wy0 wx1 wy1
    list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]
  }

  proc near_edge {rect} {
    lassign $rect x0 y0 x1 y1
    expr {$x0 < $::reach || $y0 < $::reach || $x1 > $::die_x - $::reach || $y1 > $::die_y - $::reach}
  }

  # Layer and rectangle of every metal shape of a via placed with its box at placed_box
  proc via_shapes {via placed_box} {
    set via_box [$via getBBox]
    set dx [expr {[$placed_box xMin] - [$via_box xMin]}]
    set dy [expr {[$placed_box yMin] - [$via_box yMin]}]
    set shapes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      lappend shapes [list [$layer getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
    }
    return $shapes
  }

  # Clearance zones, each pin's own and merged along each edge
  set pin_count 0
  set reach 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $rect x0 y0 x1 y1
        if {$x0 == 0} {
          set edge west
          set span [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
          set extent [expr {$x1 + $clearance}]
        } elseif {$x1 == $die_x} {
          set edge east
          set span [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
          set extent [expr {$die_x - $x0 + $clearance}]
        } elseif {$y0 == 0} {
          set edge south
          set span [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
          set extent [expr {$y1 + $clearance}]
        } elseif {$y1 == $die_y} {
          set edge north
          set span [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
          set extent [expr {$die_y - $y0 + $clearance}]
        } else {
          puts "Views: FAIL, pin [$bterm getName] is not on the die edge"
          exit 1
        }
        set reach [expr {max($reach, $extent)}]
        set zone [clip [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
          [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]] [list 0 0 $die_x $die_y]]
        lappend pin_rects([$layer getName]) $rect
        lappend pin_list [list [$bterm getName] [$layer getName] $rect]
        set net [$bterm getNet]
        set level [$layer getRoutingLevel]
        foreach step {-1 0 1} {
          set zone_layer [$tech findRoutingLayer [expr {$level + $step}]]
          if {$zone_layer eq "NULL"} {
            continue
          }
          set layer_name [$zone_layer getName]
          lappend spans($layer_name,$edge,$extent) $span
          if {$net ne "NULL"} {
            lappend own_zones([$net getName],$layer_name) $zone
          }
        }
        incr pin_count
      }
    }
  }
  set zone_count 0
  foreach key [array names spans] {
    lassign [split $key ,] layer_name edge extent
    set merged {}
    foreach span [lsort -integer -index 0 $spans($key)] {
      lassign $span from to
      if {[llength $merged] && $from <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($to, [lindex $merged end 1])}]
      } else {
        lappend merged [list $from $to]
      }
    }
    foreach span $merged {
      lassign $span from to
      set from [expr {max($from, 0)}]
      switch $edge {
        west  { set zone [list 0 $from $extent [expr {min($to, $die_y)}]] }
        east  { set zone [list [expr {$die_x - $extent}] $from $die_x [expr {min($to, $die_y)}]] }
        south { set zone [list $from 0 [expr {min($to, $die_x)}] $extent] }
        north { set zone [list $from [expr {$die_y - $extent}] [expr {min($to, $die_x)}] $die_y] }
      }
      lappend zones($layer_name) $zone
      incr zone_count
    }
  }

  # Drawn shapes near the die edges: wires with their net, special wires,
  # cells and blockages of the block
  set drawn {}
  set wire_paths [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set net_name [$net getName]
      $wire_paths begin $wire
      while {[$wire_paths getNextPath $wire_path]} {
        while {[$wire_paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box [$shape getBox]
          if {![near_edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            continue
          }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            foreach piece [via_shapes $via $box] {
              lappend drawn [list {*}$piece $net_name]
            }
          } else {
            lappend drawn [list [[$shape getTechLayer] getName] \
              [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $net_name]
          }
        }
      }
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![near_edge $rect]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend drawn {*}[via_shapes $via $box]
        } else {
          lappend drawn [list [[$box getTechLayer] getName] $rect]
        }
      }
    }
  }
  set cells_near 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[near_edge $rect]} {
      foreach layer_name [array names zones] {
        lappend drawn [list $layer_name $rect]
      }
      incr cells_near
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend drawn [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach layer_name [array names zones] {
      lappend drawn [list $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }

  # Obstructions inside the zones. A net's shapes are left out only inside its
  # own pin's zone, so a wire that passes another pin stays in the way there.
  foreach layer_name [array names zones] {
    set inside($layer_name) {}
  }
  set hidden 0
  foreach entry $drawn {
    lassign $entry layer_name rect net_name
    if {![info exists zones($layer_name)]} {
      continue
    }
    foreach zone $zones($layer_name) {
      if {![overlap $rect $zone]} {
        continue
      }
      set pieces [list [clip $rect $zone]]
      if {$net_name ne "" && [info exists own_zones($net_name,$layer_name)]} {
        set left [subtract_all $pieces $own_zones($net_name,$layer_name)]
        if {$left ne $pieces} {
          incr hidden
        }
        set pieces $left
      }
      if {[info exists pin_rects($layer_name)]} {
        set pins_here {}
        foreach pin_rect $pin_rects($layer_name) {
          if {[overlap $pin_rect $zone]} {
            lappend pins_here $pin_rect
          }
        }
        set pieces [subtract_all $pieces $pins_here]
      }
      lappend inside($layer_name) {*}$pieces
    }
  }

  # Stock obstructions outside the zones
  set stream [open $stock_lef r]
  set stock [read $stream]
  close $stream
  set obs_start [string first "\n  OBS\n" $stock]
  set obs_end [string first "\n  END\n" $stock $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    puts "Views: FAIL, no OBS section in $stock_lef"
    exit 1
  }
  set layer_order {}
  set layer_name ""
  foreach line [split [string range $stock $obs_start+7 $obs_end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
      if {$layer_name ni $layer_order} {
        lappend layer_order $layer_name
        set outside($layer_name) {}
      }
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      if {[info exists zones($layer_name)] && [near_edge $rect]} {
        set cuts {}
        foreach zone $zones($layer_name) {
          if {[overlap $rect $zone]} {
            lappend cuts $zone
          }
        }
        lappend outside($layer_name) {*}[subtract_all [list $rect] $cuts]
      } else {
        lappend outside($layer_name) $rect
      }
    }
  }
  foreach layer_name [array names zones] {
    if {$layer_name ni $layer_order} {
      lappend layer_order $layer_name
      set outside($layer_name) {}
    }
  }

  # Abstract with the new obstructions
  set obstruction_count 0
  set lines {}
  foreach layer_name $layer_order {
    set rects $outside($layer_name)
    if {[info exists inside($layer_name)]} {
      lappend rects {*}$inside($layer_name)
    }
    set final($layer_name) $rects
    if {![llength $rects]} {
      continue
    }
    lappend lines "    LAYER $layer_name ;"
    foreach rect $rects {
      lappend lines [format "     RECT  %s ;" [join [lmap value $rect {format %g [expr {$value / double($dbu)}]}] " "]]
      incr obstruction_count
    }
  }
  set stream [open $lef_file w]
  puts -nonewline $stream [string range $stock 0 $obs_start+6]
  puts $stream [join $lines "\n"]
  puts -nonewline $stream [string range $stock $obs_end+1 end]
  close $stream
  file delete $stock_lef

  # Every signal pin must now be clear of obstructions on its own layer
  set covered 0
  foreach pin $pin_list {
    lassign $pin pin_name layer_name pin_rect
    foreach rect $final($layer_name) {
      if {[overlap $rect $pin_rect]} {
        puts "Views: FAIL, obstruction over pin $pin_name on $layer_name"
        incr covered
        break
      }
    }
  }
  puts "Views: abstract, $zone_count clearance zones of [expr {$clearance / double($dbu)}] um on\
    [lsort [array names zones]], $hidden own-net shapes left out, $obstruction_count obstruction\
    rectangles, $cells_near cells near the edges"
  puts "Views: abstract, [expr {$pin_count - $covered}] of $pin_count signal pins clear of obstructions"
  if {$covered} {
    exit 1
  }
}

# Summary
# Every view must carry each port of the block, VDD and VSS included, and the
# abstract the die's size.
set ports [llength [$block getBTerms]]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_size [format "%g by %g" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}]]
set failed 0
foreach file_name $outputs {
  if {![file exists $file_name] || [file size $file_name] == 0} {
    puts "Views: FAIL, $file_name is missing or empty"
    set failed 1
    continue
  }
  set stream [open $file_name r]
  set text [read $stream]
  close $stream
  set size [file size $file_name]
  if {[file extension $file_name] eq ".lib"} {
    set pins [regexp -all -line {^\s*pin\s*\(} $text]
    set arcs [regexp -all -line {^\s*timing\s*\(} $text]
    puts "Views: $file_name, $size bytes, $pins pins, $arcs timing arcs"
  } else {
    set lef_size ""
    regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
    if {[info exists width]} {
      set lef_size [format "%g by %g" $width $height]
    }
    set pins [regexp -all -line {^\s*PIN\s} $text]
    puts "Views: $file_name, $size bytes, $lef_size um, $pins pins"
    if {$lef_size ne $die_size} {
      puts "Views: FAIL, $file_name gives '$lef_size' um for a die of $die_size um"
      set failed 1
    }
  }
  if {$pins != $ports} {
    puts "Views: FAIL, $file_name has $pins pins for $ports ports"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
