# Ravine-TMX hold ECO on the routed database: SLVT macro clock buffers, no new routing
set ::clock_tree_built 1
source flow/scripts/load_design.tcl

foreach corner {SS FF} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# The macros' clocks arrive late, so their 50 ps hold time binds at FF. A clock
# buffer that drives only macros is swapped to its SLVT twin, whose layout
# differs from the LVT cell in the implant layers alone, so the routing stands.
set margin_ps 2.0
set before_hold [worst_slack -min]
set before_setup [worst_slack -max]
puts [format "ECO Vt: before, hold WNS %.2f ps, setup WNS %.2f ps" $before_hold $before_setup]

proc macro_hold {macro} {
  set paths [find_timing_paths -path_delay min -to [get_pins -of_objects $macro -filter "direction==input"]]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set swapped {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro [get_cells [string map {\\ {}} [$inst getName]]]
  set slack [macro_hold $macro]
  if {$slack >= $margin_ps} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[lsearch $swapped [$driver getName]] >= 0 || ![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
    if {$twin eq "NULL"} {
      puts "ECO Vt: FAIL, no SLVT twin of $master"
      exit 1
    }
    $driver swapMaster $twin
    lappend swapped [$driver getName]
    puts [format "ECO Vt: %s hold %.2f ps, clock buffer %s to %s" [$inst getName] $slack \
            [$driver getName] [$twin getName]]
  }
}

set after_hold [worst_slack -min]
set after_setup [worst_slack -max]
puts [format "ECO Vt: %d buffers swapped, hold WNS %.2f ps, setup WNS %.2f ps" [llength $swapped] \
        $after_hold $after_setup]
if {$after_setup < 0 || $after_hold < 0} {
  puts "ECO Vt: FAIL, slack still negative"
  exit 1
}

write_db $::env(OUTPUT_ODB)
