# Scan chain report, and the netlist queries of all scan scripts

namespace eval scan {
  variable chain_domains {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk
  }
  variable master_kinds [dict create]
  variable root_cache [dict create]
  variable source_cache [dict create]
}

# Cell classes

proc scan::signal_mterms { master io_type } {
  set mterms {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq $io_type } {
      lappend mterms $mterm
    }
  }
  return $mterms
}

proc scan::kind { master } {
  variable master_kinds
  set name [$master getName]
  if { [dict exists $master_kinds $name] } {
    return [dict get $master_kinds $name]
  }

  set inputs [llength [signal_mterms $master INPUT]]
  set outputs [llength [signal_mterms $master OUTPUT]]
  if { [string match BLOCK* [$master getType]] } {
    set kind macro
  } elseif { [regexp {^SDFH} $name] } {
    set kind scan_flop
  } elseif { [regexp {^(DFF|DFH|SDF|DHL|DLL)} $name] } {
    set kind flop
  } elseif { [regexp {^ICG} $name] } {
    set kind clock_gate
  } elseif { [regexp {^TIE(LO|HI)} $name] } {
    set kind tie
  } elseif { $inputs == 1 && $outputs == 1 } {
    set kind buffer
  } elseif { $outputs == 0 } {
    set kind physical
  } else {
    set kind logic
  }
  dict set master_kinds $name $kind
  return $kind
}

proc scan::is_inverter { master } {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

# SDFH has the CLK, D and QN of DFFHQN, so no inversion is needed
proc scan::twin_name { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour] } {
    return "SDFHx${drive}_ASAP7_75t_$flavour"
  }
  return ""
}

# Names and ports

proc scan::plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc scan::scan_in_name { chain } {
  return "scan_in\[$chain\]"
}

proc scan::scan_out_name { chain } {
  return "scan_out\[$chain\]"
}

proc scan::chain_count { } {
  variable chain_domains
  return [llength $chain_domains]
}

proc scan::chain_domain { chain } {
  variable chain_domains
  return [lindex $chain_domains $chain]
}

proc scan::domain_chains { domain } {
  variable chain_domains
  return [lsearch -all -exact $chain_domains $domain]
}

# sync_2ff and reset_sync keep their first flop in register stage1
proc scan::is_first_stage_name { name } {
  set parts [split $name "./"]
  if { [llength $parts] < 2 } {
    return 0
  }
  set register [lindex $parts end]
  set owner [lindex $parts end-1]
  return [expr {
    [regexp {^u_(rst_)?sync} $owner] &&
    [regexp {^stage1(_reg)?(\[[0-9]+\]|_[0-9]+_?)?(\$.*)?$} $register]
  }]
}

proc scan::owner_path { name } {
  return [join [lrange [split $name "./"] 0 end-1] "."]
}

# Connectivity

proc scan::driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc scan::iterm { inst pin } {
  return [$inst findITerm $pin]
}

proc scan::input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" } {
      return $iterm
    }
  }
  return ""
}

proc scan::output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

# Constant net test
proc scan::is_constant { net } {
  while { $net ne "NULL" && $net ne "" } {
    lassign [driver $net] type source
    if { $type ne "pin" } {
      return 0
    }
    set inst [$source getInst]
    switch [kind [$inst getMaster]] {
      tie {
        return 1
      }
      buffer {
        set net [[input_iterm $inst] getNet]
      }
      default {
        return 0
      }
    }
  }
  return 0
}

# Clock port behind buffers, inverters and clock gates
proc scan::clock_root { iterm } {
  variable root_cache
  set net [$iterm getNet]
  set path {}
  set result ""
  while { $result eq "" } {
    if { $net eq "NULL" || $net eq "" } {
      set result [list "" "clock pin unconnected"]
      break
    }
    set id [$net getId]
    if { [dict exists $root_cache $id] } {
      set result [dict get $root_cache $id]
      break
    }
    if { $id in $path } {
      set result [list "" "clock loop at net [plain_name $net]"]
      break
    }
    lappend path $id
    lassign [driver $net] type source
    if { $type eq "port" } {
      set result [list [$source getName] ""]
      break
    }
    if { $type eq "none" } {
      set result [list "" "net [plain_name $net] has no driver"]
      break
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    switch [kind $master] {
      clock_gate {
        set net [[iterm $inst CLK] getNet]
      }
      buffer {
        set net [[input_iterm $inst] getNet]
      }
      default {
        set result [list "" "clock passes [plain_name $inst] ([$master getName])"]
      }
    }
  }
  foreach id $path {
    dict set root_cache $id $result
  }
  return $result
}

proc scan::clock_iterm { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] eq "CLOCK" || [string tolower [$mterm getName]] in {clk ck} } {
      return $iterm
    }
  }
  return ""
}

proc scan::domain { inst } {
  set clock [clock_iterm $inst]
  if { $clock eq "" } {
    return [list "" "no clock pin"]
  }
  return [clock_root $clock]
}

# Domains that reach a net, async for a reset port
proc scan::net_sources { net } {
  variable source_cache
  if { $net eq "NULL" || $net eq "" } {
    return {}
  }
  set id [$net getId]
  if { [dict exists $source_cache $id] } {
    return [dict get $source_cache $id]
  }
  dict set source_cache $id {}

  set sources {}
  lassign [driver $net] type source
  if { $type eq "port" } {
    if { [string match rst_* [$source getName]] } {
      set sources async
    }
  } elseif { $type eq "pin" } {
    set inst [$source getInst]
    switch [kind [$inst getMaster]] {
      flop - scan_flop - macro {
        set root [lindex [domain $inst] 0]
        set sources [expr { $root eq "" ? "unknown" : $root }]
      }
      buffer - logic {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
            continue
          }
          foreach item [net_sources [$iterm getNet]] {
            if { $item ni $sources } {
              lappend sources $item
            }
          }
        }
      }
    }
  }
  dict set source_cache $id $sources
  return $sources
}

# A flop whose data cone reaches another domain or a reset port receives a
# crossing, so it is treated like a synchronizer's first stage
proc scan::crossing_sources { inst own_domain } {
  set foreign {}
  foreach item [net_sources [[iterm $inst D] getNet]] {
    if { $item ne $own_domain } {
      lappend foreign $item
    }
  }
  return $foreign
}

proc scan::chain_end_problem { inst own_domain } {
  if { [is_first_stage_name [plain_name $inst]] } {
    return "synchronizer first stage"
  }
  set foreign [crossing_sources $inst $own_domain]
  if { $foreign ne {} } {
    return "receives a crossing from [join $foreign {, }]"
  }
  return ""
}

# Second stage of a synchronizer
proc scan::sync_partner { inst } {
  set owner [owner_path [plain_name $inst]]
  set nets [list [[iterm $inst QN] getNet]]
  set found {}
  set seen {}
  for { set depth 0 } { $depth < 4 && $nets ne {} } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" || [$net getId] in $seen } {
        continue
      }
      lappend seen [$net getId]
      foreach load [$net getITerms] {
        if { [$load getIoType] ne "INPUT" } {
          continue
        }
        set load_inst [$load getInst]
        switch [kind [$load_inst getMaster]] {
          flop - scan_flop {
            if { [[$load getMTerm] getName] eq "D" && $load_inst ne $inst
                 && [owner_path [plain_name $load_inst]] eq $owner
                 && $load_inst ni $found } {
              lappend found $load_inst
            }
          }
          buffer - logic {
            set output [output_iterm $load_inst]
            if { $output ne "" && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if { [llength $found] == 1 } {
    return [lindex $found 0]
  }
  return ""
}

# SI pins and scan_out ports behind buffers
proc scan::scan_loads { net } {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while { $queue ne {} } {
    set queue [lassign $queue item]
    lassign $item net inversions
    if { $net eq "NULL" || $net eq "" || [$net getId] in $seen } {
      continue
    }
    lappend seen [$net getId]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend loads [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set kind [kind $master]
      if { $kind eq "scan_flop" && [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads [list si $iterm $inversions]
      } elseif { $kind eq "buffer" } {
        set output [output_iterm $inst]
        if { $output ne "" } {
          lappend queue [list [$output getNet] [expr { $inversions + [is_inverter $master] }]]
        }
      }
    }
  }
  return $loads
}

# Chain trace from scan_in to scan_out
proc scan::trace_chain { block chain } {
  set result [dict create flops {} inversions 0 status broken message ""]
  set in_port [$block findBTerm [scan_in_name $chain]]
  set out_port [$block findBTerm [scan_out_name $chain]]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    dict set result message "port [scan_in_name $chain] or [scan_out_name $chain] missing"
    return $result
  }

  set out_net [$out_port getNet]
  if { $out_net ne "NULL" } {
    set source_net $out_net
    while { 1 } {
      lassign [driver $source_net] type source
      if { $type ne "pin" } {
        break
      }
      set inst [$source getInst]
      set kind [kind [$inst getMaster]]
      if { $kind eq "tie" } {
        dict set result status unstitched
        dict set result message "[scan_out_name $chain] is driven by [plain_name $inst]"
        return $result
      }
      if { $kind ne "buffer" } {
        break
      }
      set source_net [[input_iterm $inst] getNet]
      if { $source_net eq "NULL" } {
        break
      }
    }
  }

  set flops {}
  set inversions 0
  set net [$in_port getNet]
  set visited [dict create]
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set where [expr { $flops eq {} ? [scan_in_name $chain] : [plain_name [lindex $flops end]] }]
      set count [llength $loads]
      dict set result message [expr { $count == 0 ? "chain stops after $where" : "chain forks after $where ($count scan loads)" }]
      dict set result flops $flops
      return $result
    }
    lassign [lindex $loads 0] type object count
    incr inversions $count
    if { $type eq "port" } {
      if { [$object getName] ne [scan_out_name $chain] } {
        dict set result message "chain ends on port [$object getName]"
      } else {
        dict set result status stitched
      }
      break
    }
    set inst [$object getInst]
    if { [dict exists $visited [$inst getId]] } {
      dict set result message "chain loops at [plain_name $inst]"
      break
    }
    dict set visited [$inst getId] 1
    lappend flops $inst
    incr inversions
    set net [[iterm $inst QN] getNet]
  }
  dict set result flops $flops
  dict set result inversions $inversions
  return $result
}

# Report

proc scan::center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Chain wire length in um
proc scan::chain_wire { block chain flops } {
  set ports {}
  foreach name [list [scan_in_name $chain] [scan_out_name $chain]] {
    set bpins [[$block findBTerm $name] getBPins]
    if { $bpins eq {} || [[lindex $bpins 0] getBoxes] eq {} } {
      return "-"
    }
    lappend ports [center [lindex [[lindex $bpins 0] getBoxes] 0]]
  }
  set points [list [lindex $ports 0]]
  foreach inst $flops {
    lappend points [center [$inst getBBox]]
  }
  lappend points [lindex $ports 1]
  set length 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x0 y0
    lassign [lindex $points $index] x1 y1
    incr length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return [expr { round(double($length) / [$block getDbUnitsPerMicron]) }]
}

proc scan::report { block } {
  variable root_cache
  variable source_cache
  # The caches are keyed by net id, and edits can reuse an id
  set root_cache [dict create]
  set source_cache [dict create]
  set problems 0
  puts [format "%-5s %-9s %6s %7s %-8s  %-44s %s" chain domain length "wire um" scan_out "first flop" "last flop"]
  for { set chain 0 } { $chain < [chain_count] } { incr chain } {
    set trace [trace_chain $block $chain]
    set flops [dict get $trace flops]
    set expected [chain_domain $chain]
    set domains {}
    foreach inst $flops {
      set root [lindex [domain $inst] 0]
      if { $root ni $domains } {
        lappend domains $root
      }
    }
    set first [expr { $flops eq {} ? "-" : [plain_name [lindex $flops 0]] }]
    set last [expr { $flops eq {} ? "-" : [plain_name [lindex $flops end]] }]
    set polarity [expr { [dict get $trace inversions] % 2 ? "inverted" : "true" }]
    puts [format "%-5d %-9s %6d %7s %-8s  %-44s %s" $chain [join $domains ,] [llength $flops] \
            [chain_wire $block $chain $flops] $polarity $first $last]

    if { [dict get $trace status] ne "stitched" } {
      puts "  [dict get $trace status]: [dict get $trace message]"
      incr problems
    } elseif { $domains ne [list $expected] } {
      puts "  domain [join $domains ,] where $expected is planned"
      incr problems
    } else {
      set end_problem [chain_end_problem [lindex $flops end] $expected]
      if { $end_problem ne "" } {
        puts "  ends on $last: $end_problem"
        incr problems
      }
    }
  }
  return $problems
}

# Standalone run
if { ![info exists ::scan_report_procs_only] } {
  if { ![info exists ::env(SCAN_REPORT_ODB)] } {
    puts "Error: SCAN_REPORT_ODB is not set"
    exit 1
  }
  read_db $::env(SCAN_REPORT_ODB)
  set problems [scan::report [ord::get_db_block]]
  if { $problems > 0 } {
    puts "Scan report: $problems chain problems"
    exit 1
  }
}
