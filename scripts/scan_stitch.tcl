# Scan stitching in clock-tree order, after global placement
set ::scan_report_procs_only 1
source [file join [file dirname [info script]] scan_report.tcl]

foreach setting {SCAN_IN_ODB SCAN_OUT_ODB} {
  if { ![info exists ::env($setting)] } {
    puts "Error: $setting is not set"
    exit 1
  }
}

read_db $::env(SCAN_IN_ODB)
set block [ord::get_db_block]

proc port_location { block name } {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [scan::center $box]
    }
  }
  set core [$block getCoreArea]
  return [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [$core yMin]]
}

proc unit_weight { units } {
  set weight 0
  foreach unit $units {
    incr weight [llength [dict get $unit flops]]
  }
  return $weight
}

proc bounding_box { units } {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [dict get $unit x]
    lappend ys [dict get $unit y]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc sort_units { units axis } {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [dict get $unit $axis] $unit]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Bisection by flop count
proc split_units { units parts } {
  if { $parts == 1 } {
    return [list $units]
  }
  lassign [bounding_box $units] x_min y_min x_max y_max
  set axis [expr { $x_max - $x_min >= $y_max - $y_min ? "x" : "y" }]
  set sorted [sort_units $units $axis]

  set left_parts [expr { $parts / 2 }]
  set target [expr { round(double([unit_weight $units]) * $left_parts / $parts) }]
  set cumulative 0
  set cut 0
  foreach unit $sorted {
    set weight [llength [dict get $unit flops]]
    if { abs($cumulative + $weight - $target) > abs($cumulative - $target) } {
      break
    }
    incr cumulative $weight
    incr cut
  }
  return [concat [split_units [lrange $sorted 0 [expr { $cut - 1 }]] $left_parts] \
            [split_units [lrange $sorted $cut end] [expr { $parts - $left_parts }]]]
}

# Serpentine through an even number of columns of equal count, so that the
# walk starts and ends on the side of in_point and heads for out_point
proc serpentine { items columns in_point out_point } {
  lassign [bounding_box $items] x_min y_min x_max y_max
  set columns [expr { max(2, $columns + $columns % 2) }]
  set columns [expr { min($columns, max(1, [llength $items])) }]

  set from_west [expr { [lindex $in_point 0] <= [lindex $out_point 0] }]
  set from_south [expr { [lindex $in_point 1] <= ($y_min + $y_max) / 2 }]
  set by_x [sort_units $items x]
  if { !$from_west } {
    set by_x [lreverse $by_x]
  }

  set ordered {}
  set total [llength $by_x]
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $column * $total / $columns }]
    set last [expr { ($column + 1) * $total / $columns - 1 }]
    set slice [sort_units [lrange $by_x $first $last] y]
    if { ($column % 2 == 0) != $from_south } {
      set slice [lreverse $slice]
    }
    lappend ordered {*}$slice
  }
  return $ordered
}

# Flops of one group
proc snake_units { units in_point out_point } {
  lassign [bounding_box $units] x_min y_min x_max y_max
  set width [expr { max($x_max - $x_min, 1000) }]
  set height [expr { max($y_max - $y_min, 1000) }]
  set columns [expr { int(round(sqrt(double([unit_weight $units]) * $width / (3.0 * $height)))) }]
  return [serpentine $units $columns $in_point $out_point]
}

# Groups of one chain, by their centres
proc walk_groups { groups in_point out_point } {
  lassign [bounding_box $groups] x_min y_min x_max y_max
  set width [expr { max($x_max - $x_min, 1000) }]
  set height [expr { max($y_max - $y_min, 1000) }]
  set columns [expr { int(round(sqrt(double([llength $groups]) * $width / $height))) }]
  return [serpentine $groups $columns $in_point $out_point]
}

# Clock branch of a flop: the nearest clock gate above its clock pin, or the
# clock port for the ungated part of the tree
proc clock_branch { inst } {
  set net [[scan::clock_iterm $inst] getNet]
  while { $net ne "NULL" && $net ne "" } {
    lassign [scan::driver $net] type source
    if { $type eq "port" } {
      return [$source getName]
    }
    if { $type ne "pin" } {
      break
    }
    set driver [$source getInst]
    switch [scan::kind [$driver getMaster]] {
      clock_gate {
        return [scan::plain_name $driver]
      }
      buffer {
        set net [[scan::input_iterm $driver] getNet]
      }
      default {
        break
      }
    }
  }
  return ""
}

# Group of units on one branch, placed at their flops' mean location
proc make_group { units } {
  set weight 0
  set sum_x 0
  set sum_y 0
  foreach unit $units {
    set count [llength [dict get $unit flops]]
    incr weight $count
    incr sum_x [expr { $count * [dict get $unit x] }]
    incr sum_y [expr { $count * [dict get $unit y] }]
  }
  return [dict create units $units weight $weight x [expr { $sum_x / $weight }] y [expr { $sum_y / $weight }]]
}

# Bisection of whole groups by flop count. Only the group that straddles a
# cut is divided, along the cut axis, so chain lengths stay balanced to a flop.
proc split_groups { groups parts } {
  if { $parts == 1 } {
    return [list $groups]
  }
  lassign [bounding_box $groups] x_min y_min x_max y_max
  set axis [expr { $x_max - $x_min >= $y_max - $y_min ? "x" : "y" }]
  set sorted [sort_units $groups $axis]

  set left_parts [expr { $parts / 2 }]
  set total 0
  foreach group $sorted {
    incr total [dict get $group weight]
  }
  set target [expr { round(double($total) * $left_parts / $parts) }]
  set left {}
  set right {}
  set cumulative 0
  set cut_done 0
  foreach group $sorted {
    set weight [dict get $group weight]
    if { $cut_done } {
      lappend right $group
    } elseif { $cumulative + $weight <= $target } {
      lappend left $group
      incr cumulative $weight
      set cut_done [expr { $cumulative == $target }]
    } else {
      set head {}
      set tail {}
      foreach unit [sort_units [dict get $group units] $axis] {
        set count [llength [dict get $unit flops]]
        if { $tail eq {} && abs($cumulative + $count - $target) <= abs($cumulative - $target) } {
          lappend head $unit
          incr cumulative $count
        } else {
          lappend tail $unit
        }
      }
      if { $head ne {} } {
        lappend left [make_group $head]
      }
      if { $tail ne {} } {
        lappend right [make_group $tail]
      }
      set cut_done 1
    }
  }
  return [concat [split_groups $left $left_parts] [split_groups $right [expr { $parts - $left_parts }]]]
}

# Chain end rule
proc fix_chain_end { units domain } {
  for { set index [expr { [llength $units] - 1 }] } { $index >= 0 } { incr index -1 } {
    set last [lindex [dict get [lindex $units $index] flops] end]
    if { [scan::chain_end_problem $last $domain] eq "" } {
      set unit [lindex $units $index]
      return [concat [lreplace $units $index $index] [list $unit]]
    }
  }
  return ""
}

# Dead constant removal
proc sweep_constant { net } {
  if { $net eq "NULL" || $net eq "" } {
    return 0
  }
  if { [$net getBTerms] ne {} } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      return 0
    }
  }
  lassign [scan::driver $net] type source
  odb::dbNet_destroy $net
  if { $type ne "pin" } {
    return 0
  }
  set inst [$source getInst]
  switch [scan::kind [$inst getMaster]] {
    tie {
      odb::dbInst_destroy $inst
      return 1
    }
    buffer {
      set input_net [[scan::input_iterm $inst] getNet]
      odb::dbInst_destroy $inst
      return [expr { 1 + [sweep_constant $input_net] }]
    }
  }
  return 0
}

proc unique_net { block name } {
  set candidate $name
  set index 0
  while { [$block findNet $candidate] ne "NULL" } {
    set candidate "${name}_[incr index]"
  }
  return [odb::dbNet_create $block $candidate]
}

# Port buffer near the port
proc port_buffer { block name port flop } {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$flop getMaster] getName] -> flavour
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] $name]
  foreach pin {VDD VSS} {
    set net [[scan::iterm $flop $pin] getNet]
    if { $net ne "NULL" } {
      [scan::iterm $buffer $pin] connect $net
      [scan::iterm $buffer $pin] setSpecial
    }
  }
  lassign [port_location $block [$port getName]] x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan flops by domain
set errors {}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  switch [scan::kind [$inst getMaster]] {
    flop {
      lappend errors "[scan::plain_name $inst] ([[$inst getMaster] getName]) is not a scan flop"
    }
    scan_flop {
      lassign [scan::domain $inst] root reason
      if { $root eq "" || [scan::domain_chains $root] eq {} } {
        lappend errors "[scan::plain_name $inst] has no scan domain: [expr { $root eq {} ? $reason : "clocked by $root" }]"
      } elseif { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
        lappend errors "[scan::plain_name $inst] is not placed"
      } elseif { ![scan::is_constant [[scan::iterm $inst SI] getNet]] && [[scan::iterm $inst SI] getNet] ne "NULL" } {
        lappend errors "[scan::plain_name $inst] SI is already connected"
      } else {
        dict lappend domain_flops $root $inst
      }
    }
  }
}
for { set chain 0 } { $chain < [scan::chain_count] } { incr chain } {
  foreach name [list [scan::scan_in_name $chain] [scan::scan_out_name $chain]] {
    if { [$block findBTerm $name] eq "NULL" } {
      lappend errors "port $name missing"
    }
  }
}
foreach domain [lsort -unique [set scan::chain_domains]] {
  if { ![dict exists $domain_flops $domain] } {
    lappend errors "no scan flops in domain $domain"
  }
}

# Units. A first stage shifts straight into its own second stage, so that it
# still drives no flop but the next stage, as the crossing check requires.
set units [dict create]
set partnered [dict create]
set first_stage_count 0
dict for {domain flops} $domain_flops {
  foreach inst $flops {
    if { ![scan::is_first_stage_name [scan::plain_name $inst]] } {
      continue
    }
    incr first_stage_count
    set partner [scan::sync_partner $inst]
    if { $partner ne "" && [lindex [scan::domain $partner] 0] eq $domain
         && ![dict exists $partnered [$partner getId]]
         && ![scan::is_first_stage_name [scan::plain_name $partner]] } {
      dict set partnered [$partner getId] 1
      dict set partnered [$inst getId] 1
      lassign [scan::center [$inst getBBox]] x y
      dict lappend units $domain [dict create flops [list $inst $partner] x $x y $y]
    } else {
      puts "Warning: no second stage found for [scan::plain_name $inst]"
    }
  }
  foreach inst $flops {
    if { ![dict exists $partnered [$inst getId]] } {
      lassign [scan::center [$inst getBBox]] x y
      dict lappend units $domain [dict create flops [list $inst] x $x y $y]
    }
  }
}

if { $errors ne {} } {
  foreach error [lrange $errors 0 49] {
    puts "Error: $error"
  }
  if { [llength $errors] > 50 } {
    puts "Error: [expr { [llength $errors] - 50 }] more"
  }
  puts "Scan stitch failed, nothing written"
  exit 1
}

# Chain order. Flops of one clock gate, or of one piece of the ungated
# branch, follow each other, so that nearly every scan hop stays within one
# branch of the clock tree. A hop between branches sees the difference of
# their insertion delays as skew and needs hold buffers. Gate membership comes
# from the netlist, so the stitch stays ahead of the place stage, which then
# buffers and legalizes the new scan nets.
set piece_limit 128
set chain_units [dict create]
set branch_changes [dict create]
dict for {domain domain_units} $units {
  set branches [dict create]
  foreach unit $domain_units {
    dict lappend branches [clock_branch [lindex [dict get $unit flops] 0]] $unit
  }

  # The ungated branch spans the die, so it is cut into pieces the size of a
  # gate's group that the walk visits like groups.
  set groups {}
  dict for {branch members} $branches {
    if { $branch eq $domain } {
      set pieces [expr { int(ceil([unit_weight $members] / double($piece_limit))) }]
      foreach piece [split_units $members $pieces] {
        lappend groups [make_group $piece]
      }
    } else {
      lappend groups [make_group $members]
    }
  }

  set chains [scan::domain_chains $domain]
  foreach chain $chains part [split_groups $groups [llength $chains]] {
    set in_point [port_location $block [scan::scan_in_name $chain]]
    set out_point [port_location $block [scan::scan_out_name $chain]]
    set walk [walk_groups $part $in_point $out_point]

    set ordered {}
    set entry $in_point
    foreach group $walk next [lrange $walk 1 end] {
      set exit [expr { $next eq {} ? $out_point : [list [dict get $next x] [dict get $next y]] }]
      set run [snake_units [dict get $group units] $entry $exit]
      lappend ordered {*}$run
      set entry [list [dict get [lindex $run end] x] [dict get [lindex $run end] y]]
    }
    set ordered [fix_chain_end $ordered $domain]
    if { $ordered eq "" } {
      puts "Error: chain $chain has no flop that may end it"
      exit 1
    }
    dict set chain_units $chain $ordered

    set changes 0
    set previous ""
    foreach unit $ordered {
      foreach inst [dict get $unit flops] {
        set branch [clock_branch $inst]
        if { $previous ne "" && $branch ne $previous } {
          incr changes
        }
        set previous $branch
      }
    }
    dict set branch_changes $chain [list [llength $walk] $changes]
  }
}
dict for {chain entry} [lsort -integer -stride 2 -index 0 $branch_changes] {
  lassign $entry group_count changes
  puts "Scan stitch: chain $chain walks $group_count groups with $changes clock branch changes"
}

# Connections. Scan ports get a port buffer here only if the flow has
# buffered its ports already (scan_en then drives a single buffer).
set scan_en [$block findBTerm scan_en]
set scan_en_net [expr { $scan_en eq "NULL" ? "NULL" : [$scan_en getNet] }]
set buffer_ports [expr { $scan_en_net ne "NULL" && [llength [$scan_en_net getITerms]] == 1
                         && [scan::kind [[[lindex [$scan_en_net getITerms] 0] getInst] getMaster]] eq "buffer" }]
set removed 0
set added 0
dict for {chain ordered} $chain_units {
  set flops {}
  foreach unit $ordered {
    lappend flops {*}[dict get $unit flops]
  }

  set in_port [$block findBTerm [scan::scan_in_name $chain]]
  set port_net [$in_port getNet]
  if { $port_net eq "NULL" } {
    set port_net [unique_net $block [scan::scan_in_name $chain]]
    $in_port connect $port_net
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  if { $loads eq {} && $buffer_ports } {
    set buffer [port_buffer $block scan_in_buffer_$chain $in_port [lindex $flops 0]]
    incr added
    [scan::input_iterm $buffer] connect $port_net
    set net [unique_net $block scan_in_buffered_$chain]
    [scan::output_iterm $buffer] connect $net
  } elseif { $loads eq {} } {
    set net $port_net
  } elseif { [llength $loads] == 1 && [scan::kind [[[lindex $loads 0] getInst] getMaster]] eq "buffer" } {
    set output [scan::output_iterm [[lindex $loads 0] getInst]]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [unique_net $block scan_in_buffered_$chain]
      $output connect $net
    }
  } else {
    puts "Error: [scan::scan_in_name $chain] already drives [scan::plain_name [[lindex $loads 0] getInst]]"
    exit 1
  }

  foreach inst $flops {
    set si [scan::iterm $inst SI]
    set old_net [$si getNet]
    if { $old_net ne "NULL" } {
      $si disconnect
      incr removed [sweep_constant $old_net]
    }
    $si connect $net

    set qn [scan::iterm $inst QN]
    set net [$qn getNet]
    if { $net eq "NULL" } {
      set net [unique_net $block "[scan::plain_name $inst]_qn"]
      $qn connect $net
    }
  }

  # Constant driver of scan_out
  set out_port [$block findBTerm [scan::scan_out_name $chain]]
  set port_net [$out_port getNet]
  set source_net $port_net
  set buffer ""
  set tie_net ""
  while { $source_net ne "NULL" && $source_net ne "" } {
    lassign [scan::driver $source_net] type source
    if { $type ne "pin" } {
      break
    }
    set inst [$source getInst]
    set kind [scan::kind [$inst getMaster]]
    if { $kind eq "tie" } {
      set tie_net $source_net
      break
    }
    if { $kind ne "buffer" } {
      break
    }
    set buffer $inst
    set source_net [[scan::input_iterm $inst] getNet]
  }
  if { $port_net ne "NULL" && $tie_net eq "" } {
    puts "Error: [scan::scan_out_name $chain] is not driven by a constant"
    exit 1
  }
  if { $buffer ne "" } {
    set input [scan::input_iterm $buffer]
    $input disconnect
    $input connect $net
    if { $tie_net ne "" } {
      incr removed [sweep_constant $tie_net]
    }
  } else {
    if { $port_net ne "NULL" } {
      $out_port disconnect
      incr removed [sweep_constant $port_net]
    }
    if { $buffer_ports } {
      set port_net [unique_net $block [scan::scan_out_name $chain]]
      $out_port connect $port_net
      set buffer [port_buffer $block scan_out_buffer_$chain $out_port [lindex $flops end]]
      incr added
      [scan::input_iterm $buffer] connect $net
      [scan::output_iterm $buffer] connect $port_net
    } else {
      $out_port connect $net
    }
  }
}

# Report and write
puts "Scan stitch: $first_stage_count synchronizer first stages kept ahead of their second stage,\
  $removed tie and buffer cells removed, $added port buffers added"
set problems [scan::report $block]
if { $problems > 0 } {
  puts "Scan stitch failed with $problems chain problems, nothing written"
  exit 1
}
write_db $::env(SCAN_OUT_ODB)
