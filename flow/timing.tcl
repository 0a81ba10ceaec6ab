# Timing of a stage's database in one mode: constraints checked, paths reported
source flow/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_stage $stage
read_sdc_strict constraints/$mode.sdc
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
estimate_parasitics -placement

set report build/$stage/timing_$mode.rpt

# Unconstrained endpoints, missing port delays and unclocked registers stop the flow.
# The scan inputs of the flops stay open until the chains are stitched, and
# only those are let pass.
proc unstitched_scan_pin {name} {
  set pin [sta::find_pin $name]
  return [expr {$pin ne "NULL" && [$pin net] eq "NULL" && [get_full_name [$pin port]] in {SCD SCE}}]
}
set incomplete 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $problem 1 end]
  if {[string match "*unconstrained endpoint*" [lindex $problem 0]]} {
    set objects [lmap name $objects { if {[unstitched_scan_pin $name]} continue; set name }]
  }
  if {[llength $objects] == 0} continue
  regsub {[0-9]+} [lindex $problem 0] [llength $objects] message
  puts "$message\n  [join [lrange $objects 0 19] "\n  "]"
  incr incomplete
}
if {$incomplete} {
  utl::error FLW 20 "timing checks are incomplete in $mode"
}

report_checks -corner slow -path_delay max -group_path_count 5 -format end > $report
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $report
foreach corner {slow fast} {
  puts [format "%s %s setup wns %.3f tns %.3f, hold wns %.3f" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
