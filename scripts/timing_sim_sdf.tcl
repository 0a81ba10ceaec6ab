# SDF of the final layout at one corner, with that corner alone loaded
source flow/common.tcl
# Up to four runs write their SDF at the same time
set_thread_count 1

set corner $::env(SDF_CORNER)
set out $::env(SDF_OUT)
set final build/final

read_db $final/$design.odb
read_kit_liberty [list $corner]
set ::clock_tree_built 1
read_sdc $final/$design.sdc
read_spef $final/$design.$corner.spef

# Figures of the same session, and the mean register clock arrival that the port budgets count from
source /opt/signoff/sdc.tcl
set report [open $out.rpt w]
puts $report [format "corner %s setup %.3f hold %.3f" $corner [worst_slack -max] [worst_slack -min]]
foreach clock {clk ring_clk} {
  puts $report [format "arrival %s %.4f" $clock [mean_clock_arrival $clock]]
}
close $report

write_sdf -divider . -digits 4 -no_timestamp $out

# Extra delay for one flop that puts its data in the middle of the setup window of
# the flop it feeds, or 1 ns past that flop's clock edge, from the same
# session's timing with no derate and no uncertainty, as the run has neither
if {[info exists ::env(SDF_LATE)]} {
  lassign [split $::env(SDF_LATE) =] name into
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} { utl::error FLW 70 "no instance $name" }
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set end [lindex [find_timing_paths -from $cell -path_delay max -group_path_count 1] 0]
  set slack [expr {[$end slack] * 1e9}]
  set setup [expr {[$end margin] * 1e9}]
  if {$setup < 0.2} { utl::error FLW 71 "setup time [format %.3f $setup] ns at [get_full_name [$end pin]] is too short to aim into" }
  set extra [expr {$into eq "past" ? $slack + $setup + 1.0 : $slack + $setup / 2}]
  set report [open $out.rpt a]
  puts $report [format "late %s to %s slack %.4f setup %.4f extra %.4f" $name [get_full_name [$end pin]] $slack $setup $extra]
  close $report
}
