# Release 1.1 software trigger, edited into the release 1.0 final database
#
# CTRL bit 5 joins trig_in ahead of the synchronous reset gate of
# u_probe_compress.trig_a, so that the register's next state is
# rst & (trig_in | ctrl_write & wdata[5]) exactly as in the patched RTL. The
# gate stays in front because an OR after it would let a write decoded in the
# cycle that core reset asserts set the register against the RTL. Two cells
# are added, and no 1.0 cell is moved or removed.
set ::clock_tree_built 1
source flow/scripts/load_design.tcl

proc fail {text} {
  puts "ECO soft trigger: FAIL, $text"
  exit 1
}

# Netlist queries
proc db_inst {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    fail "[llength $cells] cells match $pattern, expected one"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output pin"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

# The net that a port reaches through input buffers alone
proc buffered_port_net {port net} {
  set source $net
  while {1} {
    if {[llength [$source getBTerms]] && [[lindex [$source getBTerms] 0] getName] eq $port} {
      return 1
    }
    set driver [net_driver $source]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set source [[$driver findITerm A] getNet]
  }
}

# Cone evaluation from the Liberty functions. The cone below a net stops at
# the nets given values.
proc cell_function {inst} {
  set master [[$inst getMaster] getName]
  set pin [[[output_iterm $inst] getMTerm] getName]
  set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
  set function [$lib_pin function]
  if {$function eq ""} {
    fail "no function for $master/$pin"
  }
  return $function
}

proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
    fail "the cone reaches $name, which has no value"
  }
  set pins [dict create]
  foreach {pin input} [input_nets $driver] {
    dict set pins $pin [net_value $input $values]
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [cell_function $driver] {[dict get $pins &]}]
  set expression [string map {* && + ||} $expression]
  return [expr [subst $expression] ? 1 : 0]
}

# Every assignment of the leaves against a Tcl expression over variables of the same names
proc cone_matches {net leaves expected} {
  set count [llength $leaves]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values [dict create]
    set index 0
    foreach {variable leaf} $leaves {
      set bit [expr {($code >> $index) & 1}]
      dict set values [$leaf getName] $bit
      set $variable $bit
      incr index
    }
    if {[net_value $net $values] != [expr $expected]} {
      return 0
    }
  }
  return 1
}

# Trigger register and its reset gate
set trig_flop [db_inst {u_probe_compress.trig_a*}]
set trig_d [[$trig_flop findITerm D] getNet]
set reset_gate [net_driver $trig_d]
if {$reset_gate eq "NULL" || [llength [input_nets $reset_gate]] != 4} {
  fail "the D input of [$trig_flop getName] is not driven by a two-input gate"
}
set trig_pin ""
foreach {pin net} [input_nets $reset_gate] {
  if {[buffered_port_net trig_in $net]} {
    set trig_pin $pin
    set trig_net $net
  } else {
    set reset_net $net
  }
}
if {$trig_pin eq ""} {
  fail "no input of [$reset_gate getName] comes from trig_in"
}
if {![cone_matches $trig_d [list t $trig_net r $reset_net] {$t && $r}]} {
  fail "[$reset_gate getName] is not the AND of trig_in and the reset"
}
puts "ECO soft trigger: [$trig_flop getName] D from [$reset_gate getName], trig_in on $trig_pin ([$trig_net getName]), reset [$reset_net getName]"

# Load roles of an enabled register
# The D cone of a register with a synchronous reset and a load enable is
# rst & (hold ? Q : data). Its leaves are the D cell's inputs, with a
# single-load gate below it opened up and buffers passed, and every assignment of the roles
# (hold, data and its polarity, reset) is tried against that function.
proc load_roles {flop} {
  set d_net [[$flop findITerm D] getNet]
  set qn_net [[$flop findITerm QN] getNet]
  set leaves {}
  foreach {pin net} [input_nets [net_driver $d_net]] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![[$driver getMaster] isSequential] && [llength [$net getITerms]] == 2} {
      foreach {inner_pin inner} [input_nets $driver] {
        lappend leaves $inner
      }
    } else {
      lappend leaves $net
    }
  }
  set sources {}
  foreach leaf $leaves {
    while {[set driver [net_driver $leaf]] ne "NULL" && [is_buffer $driver]} {
      set leaf [[$driver findITerm A] getNet]
    }
    lappend sources $leaf
  }
  set leaves [lsearch -all -inline -not -exact [lsort -unique $sources] $qn_net]
  set found {}
  foreach hold $leaves {
    foreach data $leaves {
      foreach reset $leaves {
        if {[llength [lsort -unique [list $hold $data $reset]]] < 3} {
          continue
        }
        foreach {polarity expected} {1 {$r && ($h ? !$q : $v)} 0 {$r && ($h ? !$q : !$v)}} {
          if {[cone_matches $d_net [list h $hold q $qn_net v $data r $reset] $expected]} {
            lappend found [list $hold $data $polarity $reset]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] role assignments fit the D input of [$flop getName], expected one"
  }
  return [lindex $found 0]
}

# CTRL write decode
# The five CTRL flops load on one enable, low while CTRL is written
set hold_net ""
foreach field {rx_enable tx_enable capture forward probe_enable} {
  set flop [db_inst "u_csr.${field}*"]
  set hold [lindex [load_roles $flop] 0]
  if {$hold_net ne "" && $hold ne $hold_net} {
    fail "[$flop getName] loads on [$hold getName], not on [$hold_net getName]"
  }
  set hold_net $hold
}
puts "ECO soft trigger: CTRL write decode [$hold_net getName], low while CTRL is written"

# Write data bit 5
# POST_COUNT[5] loads it. The gate needs its inverse, which is the input of
# the inverter that drives it.
lassign [load_roles [db_inst {u_csr.post_count?5?*}]] post_hold post_data polarity
set inverter [net_driver $post_data]
if {$polarity != 1 || $inverter eq "NULL" || ![regexp {^INVx} [[$inverter getMaster] getName]]} {
  fail "POST_COUNT\[5\] does not load an inverter's output"
}
set wdata_inverse [[$inverter findITerm A] getNet]
puts "ECO soft trigger: write data bit 5 is [$post_data getName], its inverse [$wdata_inverse getName]"

# Nets and cells before the change
set old_nets [list $trig_net $hold_net $wdata_inverse]
remove_fillers
global_route -start_incremental -resistance_aware

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# New cells
# The decode gate sits by the register file and drives the 80 um to the
# compressor, hence its x2 drive.
proc add_cell {master_name name nets} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Median of the pins on the cell's nets, which is where a rectilinear tree
# of those nets is shortest
proc pins_median {nets skip} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $skip} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set soft_net [odb::dbNet_create $block soft_trigger]
set request_net [odb::dbNet_create $block trigger_request]
set decode [add_cell NOR2x2_ASAP7_75t_L soft_trigger_decode \
  [list A $hold_net B $wdata_inverse Y $soft_net]]
[$reset_gate findITerm $trig_pin] disconnect
[$reset_gate findITerm $trig_pin] connect $request_net
set merge [add_cell OR2x2_ASAP7_75t_L soft_trigger_merge \
  [list A $trig_net B $soft_net Y $request_net]]

$decode setLocation {*}[pins_median [list $hold_net $wdata_inverse] [list $decode]]
$merge setLocation {*}[pins_median [list $trig_net $request_net $soft_net] [list $merge]]
foreach inst [list $decode $merge] {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells {soft_trigger_decode soft_trigger_merge}] -left 2 -right 2
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

# The new next state of the trigger register, over its four sources
if {![cone_matches $trig_d [list t $trig_net h $hold_net w $wdata_inverse r $reset_net] \
        {$r && ($t || (!$h && !$w))}]} {
  fail "the trigger register's new D input is not rst & (trig_in | ctrl_write & wdata\[5\])"
}
foreach inst [list $decode $merge] {
  puts [format "ECO soft trigger: added %s (%s) at %.3f %.3f um" [$inst getName] \
          [[$inst getMaster] getName] {*}[lmap c [$inst getLocation] {expr {$c / 1000.0}}]]
}

# Wires of the nets whose pins changed are taken out, and the incremental
# global route gives them and the new nets their guides
set changed_nets [concat $old_nets [list $soft_net $request_net]]
foreach net $old_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -resistance_aware -allow_congestion

set names [lmap net $changed_nets {$net getName}]
set list_file [open $::env(OUTPUT_NETS) w]
puts $list_file [join $names "\n"]
close $list_file
puts "ECO soft trigger: nets to route, [llength $names]: [join $names { }]"

write_db $::env(OUTPUT_ODB)
