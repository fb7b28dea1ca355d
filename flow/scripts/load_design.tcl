# Database, both repair corners and the mode's constraints, for every stage
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT} {
    foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
      read_liberty -corner $corner $lib_file
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

set sdc_file constraints/ravine_tmx_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# Messages from reading the SDC are kept, so that the CI checks can fail on them
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
source $platform_dir/setRC.tcl

# Same exclusions as synthesis, so repair never brings back DFFHQx4 or a
# cell that synthesis kept out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
