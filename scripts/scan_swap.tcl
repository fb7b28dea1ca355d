# Scan flop swap, each DFFHQN to the SDFH of the same drive and Vt
set ::scan_report_procs_only 1
source [file join [file dirname [info script]] scan_report.tcl]

foreach setting {SCAN_IN_ODB SCAN_OUT_ODB} {
  if { ![info exists ::env($setting)] } {
    puts "Error: $setting is not set"
    exit 1
  }
}

read_db $::env(SCAN_IN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findBTerm scan_en]
if { $scan_en eq "NULL" } {
  puts "Error: no scan_en port"
  exit 1
}
set scan_en_net [$scan_en getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# Flops and their twins
set flops {}
set already_scan 0
set errors {}
set twins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [scan::kind $master] {
    scan_flop {
      incr already_scan
    }
    flop {
      set name [$master getName]
      if { ![dict exists $twins $name] } {
        set twin_name [scan::twin_name $name]
        set twin [expr { $twin_name eq "" ? "NULL" : [$db findMaster $twin_name] }]
        if { $twin eq "NULL" } {
          lappend errors "$name has no scan twin in the loaded libraries ([scan::plain_name $inst])"
          dict set twins $name ""
          continue
        }
        dict set twins $name $twin
      }
      if { [dict get $twins $name] ne "" } {
        lappend flops $inst
      }
    }
  }
}

# Twin pin check
dict for {name twin} $twins {
  if { $twin eq "" } {
    continue
  }
  set source_pins {}
  foreach mterm [concat [scan::signal_mterms [$db findMaster $name] INPUT] \
                   [scan::signal_mterms [$db findMaster $name] OUTPUT]] {
    lappend source_pins [$mterm getName]/[$mterm getIoType]
  }
  set twin_pins {}
  foreach mterm [concat [scan::signal_mterms $twin INPUT] [scan::signal_mterms $twin OUTPUT]] {
    lappend twin_pins [$mterm getName]/[$mterm getIoType]
  }
  if { [lsort $source_pins] ne {CLK/INPUT D/INPUT QN/OUTPUT}
       || [lsort $twin_pins] ne {CLK/INPUT D/INPUT QN/OUTPUT SE/INPUT SI/INPUT} } {
    lappend errors "pins of $name ([lsort $source_pins]) and [$twin getName] ([lsort $twin_pins]) do not match"
  }
  if { [$twin getHeight] != [[$db findMaster $name] getHeight] } {
    lappend errors "[$twin getName] and $name differ in height"
  }
}

# Domains
set domain_counts [dict create]
foreach inst $flops {
  lassign [scan::domain $inst] root reason
  if { $root eq "" || [scan::domain_chains $root] eq {} } {
    lappend errors "[scan::plain_name $inst] has no scan domain: [expr { $root eq {} ? $reason : "clocked by $root" }]"
    continue
  }
  dict incr domain_counts $root
}

if { $errors ne {} } {
  foreach error [lrange $errors 0 49] {
    puts "Error: $error"
  }
  if { [llength $errors] > 50 } {
    puts "Error: [expr { [llength $errors] - 50 }] more"
  }
  puts "Scan swap failed, nothing written"
  exit 1
}

# Swap
set tie_count 0
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [dict get $twins [$master getName]]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [list [$iterm getNet] [$iterm isSpecial]]
      $iterm disconnect
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set dont_touch [$inst isDoNotTouch]

  $inst rename "${name}__scan_swap"
  set scan_inst [odb::dbInst_create $block $twin $name 0 $module]
  odb::dbInst_destroy $inst

  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if { $group ne "NULL" } {
    $group addInst $scan_inst
  }
  if { $region ne "NULL" } {
    $region addInst $scan_inst
  }
  $scan_inst setDoNotTouch $dont_touch
  dict for {pin connection} $nets {
    lassign $connection net special
    set iterm [scan::iterm $scan_inst $pin]
    $iterm connect $net
    if { $special } {
      $iterm setSpecial
    }
  }
  [scan::iterm $scan_inst SE] connect $scan_en_net

  # SI is tied low by a cell of its own until stitching. A single tie for
  # all flops would pull every flop toward it in placement.
  while { [$block findInst scan_tie_$tie_count] ne "NULL"
          || [$block findNet scan_tie_$tie_count] ne "NULL" } {
    incr tie_count
  }
  set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_count 0 $module]
  set tie_net [odb::dbNet_create $block scan_tie_$tie_count]
  [scan::output_iterm $tie] connect $tie_net
  [scan::iterm $scan_inst SI] connect $tie_net
  if { $status ne "NONE" } {
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
  }
  foreach pin {VDD VSS} {
    if { [dict exists $nets $pin] } {
      lassign [dict get $nets $pin] net special
      set iterm [scan::iterm $tie $pin]
      $iterm connect $net
      if { $special } {
        $iterm setSpecial
      }
    }
  }
  incr tie_count
}

write_db $::env(SCAN_OUT_ODB)

# Summary
puts "Scan swap: [llength $flops] flops swapped, $already_scan already scan flops"
foreach domain {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} {
  set count [expr { [dict exists $domain_counts $domain] ? [dict get $domain_counts $domain] : 0 }]
  puts [format "  %-9s %6d" $domain $count]
}
set master_counts [dict create]
foreach inst [$block getInsts] {
  if { [scan::kind [$inst getMaster]] eq "scan_flop" } {
    dict incr master_counts [[$inst getMaster] getName]
  }
}
foreach name [lsort [dict keys $master_counts]] {
  puts [format "  %-22s %6d" $name [dict get $master_counts $name]]
}
