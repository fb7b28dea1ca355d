# Standalone SDC of one mode for chip integration, from the committed constraints
foreach name {MODE INPUT_ODB INPUT_SPEF OUTPUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Views SDC: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  puts "Views SDC: FAIL, MODE must be func or shift, not '$mode'"
  exit 1
}

# The flow's own session: both corners, the committed SDC with the tree built,
# and the final SPEF at each corner
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/ravine_tmx_$mode.sdc
source flow/scripts/load_design.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# Reference slacks
set reference {}
foreach {check corner side} {setup SS max hold FF min hold SS min setup FF max} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  lappend reference $check $corner [format %.2f $slack]
}
puts "Views SDC: $mode, committed constraints: $reference"

# Constraints as the session holds them
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set sdc_file $output_dir/ravine_tmx_$mode.sdc
set written $sdc_file.written
file delete $sdc_file $written
write_sdc -no_timestamp $written
set stream [open $written r]
set lines [split [read $stream] "\n"]
close $stream
file delete $written

# Clock arrival at a reference register, in ps
proc register_arrival {pin_name clock corner side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]
        && $path_corner eq $corner && $path_clock eq $clock} {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$found eq ""} {
    puts "Views SDC: FAIL, no $side arrival of $clock at $pin_name at $corner"
    exit 1
  }
  return $found
}

# Reference pins resolved to numbers. A -max delay counts from the register's
# late arrival at SS and a -min delay from its early arrival at FF, since those
# are the corners at which the flow judges setup and hold.
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -min| -max)?) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set body {}
set resolved 0
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {![regexp $pattern $line -> command value clock sides pin_name ports]} {
    if {[string match "*-reference_pin*" $line]} {
      puts "Views SDC: FAIL, reference pin left in: $line"
      exit 1
    }
    lappend body $line
    continue
  }
  set sides [expr {[string trim $sides] eq "" ? {-max -min} : [string trim $sides]}]
  foreach side $sides {
    set key $clock,$side
    if {![info exists arrival($key)]} {
      if {$side eq "-max"} {
        set arrival($key) [register_arrival $pin_name $clock SS max]
      } else {
        set arrival($key) [register_arrival $pin_name $clock FF min]
      }
      set register($clock) $pin_name
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set number [expr {$value + $sign * $arrival($key)}]
    lappend body [format "%s %.4f -clock \[get_clocks {%s}\] %s -add_delay %s" \
      $command $number $clock $side $ports]
    incr resolved
  }
}

# Header
set header [list \
  "# Ravine-TMX $mode mode, standalone constraints for chip integration (ps, fF)" \
  "#" \
  "# Written from constraints/ravine_tmx_$mode.sdc on the final netlist and SPEF." \
  "# Port budgets that the committed constraints count from a clock's mean" \
  "# register arrival are plain numbers here. A -max delay counts from the" \
  "# reference register's late arrival at SS, a -min delay from its early" \
  "# arrival at FF. Clock reconvergence pessimism removal must stay on" \
  "# (OpenSTA's default)." \
  "#"]
lappend header [format "# %-9s %-56s %8s %8s" clock "reference register" "SS late" "FF early"]
foreach clock [lsort [array names register]] {
  lappend header [format "# %-9s %-56s %8.1f %8.1f" $clock $register($clock) \
    $arrival($clock,-max) $arrival($clock,-min)]
}
lappend header "#"
lappend header "# Worst slacks with the committed constraints (ps). The flow judges setup at"
lappend header "# SS and hold at FF, and this file must give the same there. At the other"
lappend header "# corners a port path can read differently."
foreach {check corner slack} $reference {
  set kind [expr {"$check $corner" in {"setup SS" "hold FF"} ? "reference_slack" : "other_slack"}]
  lappend header "# $kind $check $corner $slack"
}
lappend header ""

set stream [open $sdc_file w]
puts $stream [join [concat $header $body] "\n"]
close $stream
puts "Views SDC: $sdc_file, [llength $body] commands, $resolved delays resolved from [array size register] reference registers"
foreach clock [lsort [array names register]] {
  puts [format "Views SDC: %s from %s, late SS %.1f ps, early FF %.1f ps" \
    $clock $register($clock) $arrival($clock,-max) $arrival($clock,-min)]
}
