# Timing arcs of the hand-off Liberty models against the flow's own timing of the final database
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set script [file normalize [info script]]

# Ports compared
set input_ports {lane_rx0_data[3] lane_rx1_data[3] lane_rx2_data[3] lane_rx3_data[3] fab_tx_data[0] trig_in
  apb_pwdata[0]}
set output_ports {lane_tx0_ctrl fab_rx_data[0] fab_tx_ready apb_prdata[0]}
set ports [concat $input_ports $output_ports]

# Flow timing of one corner, in a session of its own
# The session is loaded as views.tcl loads it, with the corner's libraries
# only, the SDC's derates on and the input driving cells left out. Results go
# to the log as lines, which the main session reads.
if {[info exists ::env(LIBERTY_ARCS_CORNER)]} {
  set corner $::env(LIBERTY_ARCS_CORNER)
  set_thread_count $threads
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

  set ::clock_tree_built 1
  rename ::set_driving_cell ::flow_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc constraints/ravine_tmx_func.sdc
  rename ::set_driving_cell {}
  rename ::flow_set_driving_cell ::set_driving_cell
  source $platform_dir/setRC.tcl
  read_spef -corner $corner $::env(INPUT_SPEF)
  set_propagated_clock [all_clocks]

  # Without CRPR the worst slack at an endpoint is also its latest or earliest
  # data, which is what write_timing_model takes. CRPR moves slacks only.
  set ::sta_crpr_enabled 0

  # Clock edges by their source ports, as the model's related pins name them
  set clock_ports {}
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [$clock sources] 0]]
    dict set clock_ports [get_name $clock] $source
    foreach rf {rise fall} {
      foreach side {max min} {
        puts "Flow slew: $source $rf $side [get_property [get_ports $source] slew_${side}_$rf]"
      }
    }
  }

  # Setup and hold of each input, from the worst path to every endpoint
  # The figure is the one write_timing_model puts in the model, data delay
  # from the port less the capture clock's latency plus the library's check,
  # and the largest over the endpoints of each clock edge.
  foreach port_name $input_ports {
    set port [get_ports -quiet $port_name]
    if {$port eq ""} {
      puts "Flow missing: $port_name"
      continue
    }
    foreach rf {rise fall} {
      foreach side {max min} {
        puts "Flow slew: $port_name $rf $side [get_property $port slew_${side}_$rf]"
      }
    }
    foreach rf {rise fall} {
      foreach {check side} {setup max hold min} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000 \
                       -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set path [$end path]
          set data_delay [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$check eq "setup"} {
            set value [expr {$data_delay - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $data_delay + [$end margin]}]
          }
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set key [list [dict get $clock_ports [get_name [$end target_clk]]] $edge]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        dict for {key value} $worst {
          puts [format "Flow arc: %s %s %s %s %s %.4f" $port_name $check {*}$key $rf [expr {$value * 1e12}]]
        }
      }
    }
  }

  # Clock to output, the latest arrival from each clock edge
  foreach port_name $output_ports {
    set port [get_ports -quiet $port_name]
    if {$port eq ""} {
      puts "Flow missing: $port_name"
      continue
    }
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    puts [format "Flow load: %s %.4f" $port_name $load]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach rf {rise fall} {
          foreach end [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay max \
                         -group_path_count 1 -endpoint_path_count 1] {
            set delay [expr {[$end data_arrival_time] - [$clock time $edge]}]
            puts [format "Flow arc: %s delay %s %s %s %.4f" $port_name [dict get $clock_ports [get_name $clock]] \
              $edge $rf [expr {$delay * 1e12}]]
          }
        }
      }
    }
  }
  puts "Flow done: $corner"
  exit 0
}

# Inputs
set start [clock seconds]
set failures {}
foreach name {VIEWS INPUT_ODB INPUT_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Liberty arcs: FAIL, $name is not set"
    exit 1
  }
}
set views [file normalize $::env(VIEWS)]
set odb_file [file normalize $::env(INPUT_ODB)]
set spef_file [file normalize $::env(INPUT_SPEF)]
set report_file [file normalize $::env(REPORT)]
set corners {SS FF}
set missing 0
foreach file_name [list $odb_file $spef_file {*}[lmap corner $corners {format %s/ravine_tmx_%s.lib $views $corner}]] {
  if {![file readable $file_name] || [file size $file_name] == 0} {
    puts "Liberty arcs: FAIL, cannot read $file_name"
    set missing 1
  }
}
if {$missing} {
  exit 1
}
file mkdir [file dirname $report_file]
cd [file dirname $script]/../..

# Flow sessions, both corners at once on half the threads each
set logs {}
set sessions {}
foreach corner $corners {
  set log_file [file rootname $report_file]_$corner.log
  dict set logs $corner $log_file
  set ::env(LIBERTY_ARCS_CORNER) $corner
  set ::env(THREADS) [expr {max(1, $threads / [llength $corners])}]
  set ::env(INPUT_ODB) $odb_file
  set ::env(INPUT_SPEF) $spef_file
  if {[catch {open [list | openroad -no_init -no_splash -exit $script >& $log_file] w} session]} {
    lappend failures "$corner flow session did not start: $session"
    continue
  }
  dict set sessions $corner $session
}
unset ::env(LIBERTY_ARCS_CORNER)
set ::env(THREADS) $threads
dict for {corner session} $sessions {
  if {[catch {close $session} message]} {
    lappend failures "$corner flow session ended with an error (log in [dict get $logs $corner])"
  }
}
set flow_seconds [expr {[clock seconds] - $start}]

# Flow figures
set flow {}
set slews {}
set loads {}
foreach corner [dict keys $sessions] {
  set stream [open [dict get $logs $corner] r]
  set done 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^Flow arc: (\S+) (\w+) (\S+) (\w+) (\w+) (\S+)$} $line -> port kind clock edge rf value]} {
      dict set flow [list $port $kind $clock $edge $rf $corner] $value
    } elseif {[regexp {^Flow slew: (\S+) (\w+) (\w+) (\S+)$} $line -> port rf side value]} {
      dict set slews $corner,$port,$rf,$side $value
    } elseif {[regexp {^Flow load: (\S+) (\S+)$} $line -> port value]} {
      dict set loads $corner,$port $value
    } elseif {[regexp {^Flow missing: (\S+)$} $line -> port]} {
      lappend failures "$corner flow has no port $port"
    } elseif {[regexp {^Flow done: } $line]} {
      set done 1
    }
  }
  close $stream
  if {!$done} {
    lappend failures "$corner flow session did not finish (log in [dict get $logs $corner])"
  }
}

# Index of x on a table axis and its fraction to the next point
# Outside the axis the end segment is extended, as OpenSTA extrapolates tables.
proc axis_position {axis x} {
  set count [llength $axis]
  if {$count == 1} {
    return {0 0.0}
  }
  set index 0
  while {$index < $count - 2 && $x >= [lindex $axis $index+1]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis $index+1]
  return [list $index [expr {($x - $low) / double($high - $low)}]]
}

# Index of the brace that closes the group opened at or after start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index >= 0 && $index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  return -1
}

# Model figures
# The chip derates the model's delay arcs as it derates any cell, so a
# clock-to-output table is multiplied by the late derate before comparing.
# Setup and hold arcs already carry the block's own derates.
set chip_late_derate 1.05
set model {}
set indices {}
foreach corner $corners {
  set lib_file $views/ravine_tmx_$corner.lib
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
    lappend failures "$lib_file is not in ps and fF"
    continue
  }

  set templates {}
  foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    set variables {}
    foreach number {1 2 3} {
      if {[regexp "variable_$number\\s*:\\s*(\\w+)" $body -> variable]} {
        lappend variables $variable
      }
    }
    dict set templates $name $variables
  }

  foreach port $ports {
    set pin_start [string first "pin(\"$port\")" $text]
    if {$pin_start < 0} {
      lappend failures "$corner model has no pin $port"
      continue
    }
    set pin_text [string range $text $pin_start [group_end $text $pin_start]]
    set arcs 0
    foreach match [regexp -all -indices -inline {timing\(\)\s*\{} $pin_text] {
      set group [string range $pin_text [lindex $match 0] [group_end $pin_text [lindex $match 0]]]
      if {![regexp {related_pin\s*:\s*"([^"]+)"} $group -> clock]
          || ![regexp {timing_type\s*:\s*(\w+)} $group -> timing_type]} {
        lappend failures "$corner model, $port: timing group without related pin or type"
        continue
      }
      if {![regexp {^(setup|hold)_(rising|falling)$|^(rising|falling)_edge$} $timing_type -> check check_edge edge]} {
        lappend failures "$corner model, $port: $timing_type arc from $clock not compared"
        continue
      }
      set kind [expr {$check ne "" ? $check : "delay"}]
      set edge [expr {[string match rising* $check_edge$edge] ? "rise" : "fall"}]
      set table_names [expr {$kind eq "delay" ? {rise cell_rise fall cell_fall} \
                               : {rise rise_constraint fall fall_constraint}}]
      foreach {rf table_name} $table_names {
        set key [list $port $kind $clock $edge $rf $corner]
        if {![regexp [format {%s\((\w+)\)\s*\{([^\}]*)\}} $table_name] $group -> template body]} {
          lappend failures "$corner model, $port: no $table_name table in the $timing_type arc from $clock"
          continue
        }

        # Axis values where the flow's own path reads the table
        set side [expr {$kind eq "hold" ? "min" : "max"}]
        set variables {}
        set parsed [expr {$template eq "scalar" || [dict exists $templates $template]}]
        if {$template ne "scalar" && $parsed} {
          set variables [dict get $templates $template]
        }
        set axes {}
        set points {}
        foreach variable $variables number {1 2 3} {
          if {$variable eq ""} {
            continue
          }
          switch -- $variable {
            constrained_pin_transition { set lookup $corner,$port,$rf,$side }
            related_pin_transition -
            input_net_transition { set lookup $corner,$clock,$edge,$side }
            total_output_net_capacitance { set lookup $corner,$port }
            default { set lookup "" }
          }
          set source [expr {$variable eq "total_output_net_capacitance" ? $loads : $slews}]
          if {![dict exists $source $lookup]
              || ![regexp "index_$number\\(\\s*\"(\[^\"\]*)\"\\s*\\)" $body -> axis]} {
            set parsed 0
            break
          }
          lappend axes [lmap value [split $axis ,] {string trim $value}]
          lappend points [dict get $source $lookup]
        }
        set rows {}
        if {$parsed && [regexp {values\(((?:\s|\\|"[^"]*"|,)*)\)} $body -> values]} {
          set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {
            lmap value [split [string trim $row \"] ,] {string trim $value}
          }]
        }
        set columns [expr {[llength $axes] == 2 ? [llength [lindex $axes 1]] : [llength [lindex $axes 0]]}]
        set row_count [expr {[llength $axes] == 2 ? [llength [lindex $axes 0]] : 1}]
        if {!$parsed || [llength $rows] != $row_count || [llength $axes] > 2
            || [lsearch -not [lmap row $rows {expr {[llength $row] == max($columns, 1)}}] 1] >= 0
            || [lsearch -not [lmap value [concat {*}$rows {*}$axes] {string is double -strict $value}] 1] >= 0} {
          lappend failures "$corner model, $port: $table_name table of the $timing_type arc from $clock not understood"
          continue
        }

        # Linear in each axis, so a two-axis table is read bilinearly
        switch [llength $axes] {
          0 {
            set value [lindex $rows 0 0]
            set index scalar
          }
          1 {
            lassign [axis_position [lindex $axes 0] [lindex $points 0]] column fraction
            set row [lindex $rows 0]
            set value [expr {[lindex $row $column] * (1 - $fraction)
                             + ($fraction == 0 ? 0 : [lindex $row $column+1] * $fraction)}]
            set index [format "%.2f" [lindex $points 0]]
          }
          2 {
            lassign [axis_position [lindex $axes 0] [lindex $points 0]] row fraction_row
            lassign [axis_position [lindex $axes 1] [lindex $points 1]] column fraction_column
            set value 0.0
            foreach step_row {0 1} weight_row [list [expr {1 - $fraction_row}] $fraction_row] {
              foreach step_column {0 1} weight_column [list [expr {1 - $fraction_column}] $fraction_column] {
                if {$weight_row != 0 && $weight_column != 0} {
                  set corner_value [lindex $rows [expr {$row + $step_row}] [expr {$column + $step_column}]]
                  set value [expr {$value + $weight_row * $weight_column * $corner_value}]
                }
              }
            }
            set index [format "%.2f/%.2f" {*}$points]
          }
        }
        if {$kind eq "delay"} {
          set value [expr {$value * $chip_late_derate}]
        }
        dict set model $key $value
        dict set indices $key $index
        incr arcs
      }
    }
    if {$arcs == 0} {
      lappend failures "$corner model has no setup, hold or clock-to-output arc on $port"
    }
  }
}

# Comparison
# views-01 (Liberty models) found setup exact, hold within 0.7 ps and clock to output 0.8 to 1.5 ps low
set check_limit 1.0
set delay_limit 2.0
set lines {}
lappend lines "Liberty arcs of $views against $odb_file and $spef_file"
lappend lines "Clock-to-output tables are read at the port's load and multiplied by $chip_late_derate."
lappend lines "The difference is the model's figure less the flow's."
lappend lines ""
lappend lines [format "%-18s %-6s %-5s %-10s %-5s %-6s %10s %10s %10s %6s %12s" Port Arc Data Clock Edge Corner \
  "Flow (ps)" "Model (ps)" "Diff (ps)" Limit "Index (fF)"]
set order [lmap key [lsort -unique [concat [dict keys $flow] [dict keys $model]]] {
  lassign $key port kind clock edge rf corner
  list [format "%02d %d %d %d %s %s" [lsearch -exact $ports $port] [lsearch {setup hold delay} $kind] \
    [lsearch $corners $corner] [lsearch {rise fall} $rf] $clock $edge] $key
}]
set compared 0
set outside 0
foreach key [lmap entry [lsort -index 0 $order] {lindex $entry 1}] {
  lassign $key port kind clock edge rf corner
  set arc "$port $kind $rf from $clock $edge at $corner"
  if {![dict exists $model $key]} {
    lappend failures "$arc: the flow has a path but the model no arc"
    continue
  }
  if {![dict exists $flow $key]} {
    lappend failures "$arc: the model has an arc but the flow no path"
    continue
  }
  set limit [expr {$kind eq "delay" ? $delay_limit : $check_limit}]
  set difference [expr {[dict get $model $key] - [dict get $flow $key]}]
  set verdict ""
  if {abs($difference) > $limit} {
    set verdict FAIL
    incr outside
    lappend failures [format "%s: flow %.2f ps, model %.2f ps, difference %+.2f ps over %.1f ps" $arc \
      [dict get $flow $key] [dict get $model $key] $difference $limit]
  }
  lappend lines [format "%-18s %-6s %-5s %-10s %-5s %-6s %10.2f %10.2f %+10.2f %6.1f %12s %s" $port \
    [expr {$kind eq "delay" ? "clk-q" : $kind}] $rf $clock $edge $corner [dict get $flow $key] \
    [dict get $model $key] [expr {round(100 * $difference) / 100.0}] $limit [dict get $indices $key] $verdict]
  incr compared
}
foreach corner $corners {
  foreach port $ports {
    set kinds {}
    foreach key [dict keys $flow] {
      if {[lindex $key 0] eq $port && [lindex $key 5] eq $corner} {
        lappend kinds [lindex $key 1]
      }
    }
    set kinds [lsort -unique $kinds]
    set expected [expr {$port in $input_ports ? {hold setup} : {delay}}]
    if {$kinds ne $expected} {
      lappend failures "$corner flow gives $port [expr {$kinds eq {} ? "no arc" : "only $kinds"}]"
    }
  }
}

# Result
lappend lines ""
foreach failure $failures {
  lappend lines "Liberty arcs: FAIL, $failure"
}
set seconds [expr {[clock seconds] - $start}]
if {[llength $failures]} {
  lappend lines "Liberty arcs: FAIL, [llength $failures] failures, $outside of $compared arcs outside the limits,\
    $seconds s"
} else {
  lappend lines "Liberty arcs: flow sessions $flow_seconds s, $seconds s in all"
  lappend lines "Liberty arcs: PASS, $compared arcs within $check_limit ps (setup, hold) and $delay_limit ps\
    (clock to output)"
}
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
