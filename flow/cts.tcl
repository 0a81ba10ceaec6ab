# Clock tree: registers of clk and ring_clk, then the SRAM branch ahead of them
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_threads

read_stage scan
read_sdc_strict constraints/func.sdc
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk drivers
# A trunk net gets no repeater over the macros, so its first register drives
# about 2.5 mm of TopMetal1 alone and takes the stronger flop. Any other load
# at the north end (the clock gate of the second stage on the valid bit)
# moves beside the last register, so that the net has no branch there, and
# stays there while the tree builder, which moves clock gates toward their
# sinks, runs.
set trunk_first {}
set trunk_loads {}
foreach bit [trunk_bits] {
  lassign $bit out_port in_port net first last
  $first swapMaster [[ord::get_db] findMaster $trunk_driver]
  $first setPlacementStatus PLACED
  lappend trunk_first $first
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {abs([lindex [$inst getLocation] 1] - [lindex [$last getLocation] 1]) > abs([lindex [$inst getLocation] 1] - [lindex [$first getLocation] 1])} continue
    $inst setLocation {*}[$last getLocation]
    lappend trunk_loads $inst
  }
}
detailed_placement
foreach inst [concat $trunk_first $trunk_loads] { $inst setPlacementStatus FIRM }

# SRAM clock pins
# They leave the clock net before the tree is built, since the tree builder
# would balance them with the registers, and hang on a branch of their own
# afterwards that reaches them about 1 ns early.
set srams [find_srams]
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  if {[[$pin getNet] getName] ne "clk"} { utl::error FLW 40 "[$sram getName]/A_CLK is not on clk" }
  $pin disconnect
}

# Register trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load
foreach inst $trunk_loads { $inst setPlacementStatus PLACED }
set register_root [lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {$iterm getInst}] 0]

# Fanout of the tree
# The builder gives the first buffer of some small trees 16 loads. Those loads
# are split, from west to east, among new buffers of the same kind, so that
# every sink of the net stays at the same depth.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] <= $cts_max_fanout} continue
  set loads [lmap item [lsort -integer -index 0 [lmap iterm $loads {list [[[$iterm getInst] getBBox] xMin] $iterm}]] {lindex $item 1}]
  set groups [expr {int(ceil([llength $loads] / double($cts_max_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set master [[$driver getInst] getMaster]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set buffer [odb::dbInst_create $block $master clkbuf_split_$splits]
    set branch [odb::dbNet_create $block clknet_split_$splits]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set xs {}
    set ys {}
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
puts "clock nets split: $splits new buffers"

# SRAM branch
# A buffer beside the clk pin drives one buffer in channel C for each column,
# and that drives a buffer beside each clock pin of the column.
proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Instance and net never share a name, which would make SPEF ambiguous.
proc new_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $output]
  [$inst findITerm X] connect $net
  set core [$block getCoreArea]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
                    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setPlacementStatus PLACED
  return $net
}
set clock_port [$block findBTerm clk]
lassign [center_of [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
set sram_trunk [new_buffer sram_clock_root $sram_clock_buffer [$clock_port getNet] sram_clock $port_x $port_y]
set sram_root [$block findInst sram_clock_root]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
set columns {}
foreach sram $srams {
  dict lappend columns [expr {[[$sram getBBox] xMin] < $core_middle ? "west" : "east"}] $sram
}
dict for {side members} $columns {
  set pins [lmap sram $members {center_of [[$sram findITerm A_CLK] getBBox]}]
  set pin_x [lindex $pins 0 0]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  # Channel C lies between the second and third clock pin from the south
  set channel_y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
  set column_net [new_buffer sram_clock_${side}_buffer $sram_clock_buffer $sram_trunk sram_clock_$side $pin_x $channel_y]
  foreach sram $members pin $pins {
    lassign $pin x y
    set box [$sram getBBox]
    set height [[[ord::get_db] findMaster $sram_clock_buffer] getHeight]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
    set name [string map {.u_macro ""} [$sram getName]]_clock
    set leaf [new_buffer ${name}_buffer $sram_clock_buffer $column_net $name $x $y]
    [$sram findITerm A_CLK] connect $leaf
  }
}

# Propagated clocks from here on, and budgets from the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
estimate_parasitics -placement

# Clock pin slew
# Sign-off holds clock pins to 150 ps at typical, and slow is about a fifth
# slower. Wherever a net of the tree gives one of its sinks (a register, gate
# or macro clock pin) more than the target at slow on estimates, its sinks are
# grouped by distance and each group gets a buffer at its centroid, so that
# the long wires end on buffer inputs and every sink hangs on a short wire.
# Buffer loads stay where they are. The SRAM branch is left to the lead
# adjustment below.
proc clock_sinks {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_buffer [$iterm getInst]]} continue
    set iterm
  }]
}
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [clock_sinks $net] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Groups of sinks, each within $radius (dbu) of its first member
proc sink_groups {sinks radius} {
  set seeds {}
  set groups {}
  foreach iterm $sinks {
    lassign [iterm_center $iterm] x y
    set found -1
    for {set g 0} {$g < [llength $seeds]} {incr g} {
      lassign [lindex $seeds $g] sx sy
      if {abs($x - $sx) + abs($y - $sy) <= $radius} { set found $g; break }
    }
    if {$found < 0} {
      lappend seeds [list $x $y]
      lappend groups [list $iterm]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $iterm]]
    }
  }
  return $groups
}
set slew_buffers 0
set slew_radius [expr {round($clock_slew_radius * $dbu)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock* [$net getName]]} continue
    if {[net_driver $net] eq ""} continue
    set slew [clock_net_slew $net]
    if {$slew > $clock_slew_target} { lappend slow_nets [list $net $slew] }
  }
  puts [format "clock slew pass %d: %d nets over %.3f ns at slow" $pass [llength $slow_nets] $clock_slew_target]
  if {[llength $slow_nets] == 0} break
  foreach item $slow_nets {
    lassign $item net slew
    set groups [sink_groups [clock_sinks $net] $slew_radius]
    foreach group $groups {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_slew_buffer] clkbuf_slew_$slew_buffers]
      set branch [odb::dbNet_create $block clknet_slew_$slew_buffers]
      $branch setSigType CLOCK
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      incr slew_buffers
    }
    puts [format "  %s: %.3f ns at slow, sinks in %d groups" [$net getName] $slew [llength $groups]]
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock slew buffers: $slew_buffers"

# Clock lead
proc register_mean {corner} { return [mean_clock_arrival clk $corner] }
proc sram_arrival {sram corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin "[$sram getName]/A_CLK"] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
}
proc sram_leads {corner} {
  set mean [register_mean $corner]
  return [lmap sram $::srams {expr {$mean - [sram_arrival $sram $corner]}}]
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Delay cells bring every SRAM's lead near the target. The register root
# gets one while an SRAM leads too little, the SRAM root while all lead too
# much, and a leaf buffer while its SRAM alone leads too much. Each cell is the
# one whose delay is nearest the gap.
proc delay_ahead {inst master name} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $input disconnect
  $input connect $net
  [$cell findITerm X] connect $net
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
}
proc delay_cell {gap} {
  set choice ""
  dict for {master delay} $::clock_delay_cells {
    if {$choice eq "" || abs($delay - $gap) < abs([dict get $::clock_delay_cells $choice] - $gap)} { set choice $master }
  }
  return $choice
}
lassign $sram_clock_lead lead_low lead_high
set low_target [expr {$sram_clock_target - $sram_clock_tolerance}]
set high_target [expr {$sram_clock_target + $sram_clock_tolerance}]
set delays 0
for {set step 0} {$step < 12} {incr step} {
  set leads [sram_leads slow]
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  puts [format "SRAM clock lead at slow: %.3f to %.3f ns" $least $most]
  if {$least >= $low_target && $most <= $high_target} break
  if {$least < $low_target} {
    delay_ahead $register_root [delay_cell [expr {$sram_clock_target - $least}]] clock_delay[incr delays]
  } elseif {$least > $high_target} {
    delay_ahead $sram_root [delay_cell [expr {$least - $sram_clock_target}]] clock_delay[incr delays]
  } else {
    foreach sram $srams lead $leads {
      if {$lead <= $high_target} continue
      set leaf [[net_driver [[$sram findITerm A_CLK] getNet]] getInst]
      delay_ahead $leaf [delay_cell [expr {$lead - $sram_clock_target}]] clock_delay[incr delays]
    }
  }
  estimate_parasitics -placement
}
if {$least < $lead_low || $most > $lead_high} {
  utl::error FLW 41 "SRAM clock lead out of $lead_low to $lead_high ns at slow"
}
detailed_placement
estimate_parasitics -placement

# Timing repair at both corners
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent

# Shift paths
# The functional case analysis hides the scan paths. Hold is repaired once
# more with scan enable and test mode free, which times shift and functional
# paths together.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
foreach corner {slow fast} {
  puts [format "scan_en free %s hold wns %.3f" $corner [worst_slack -min -corner $corner]]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_cts -out_file build/cts/cts.rpt
set report [open build/cts/clock_lead.rpt w]
set mean_slow [register_mean slow]
set mean_fast [register_mean fast]
puts $report [format "mean register clock arrival: %.3f ns at slow, %.3f ns at fast" $mean_slow $mean_fast]
puts $report [format "%-20s %12s %9s %12s %9s" SRAM arrival_slow lead_slow arrival_fast lead_fast]
foreach sram $srams {
  set slow [sram_arrival $sram slow]
  set fast [sram_arrival $sram fast]
  puts $report [format "%-20s %12.3f %9.3f %12.3f %9.3f" [$sram getName] $slow [expr {$mean_slow - $slow}] $fast [expr {$mean_fast - $fast}]]
}
close $report
puts [read [open build/cts/clock_lead.rpt]]
foreach corner {slow fast} {
  puts [format "func %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > build/cts/timing.rpt
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3 >> build/cts/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> build/cts/timing.rpt

report_design_area
write_db build/cts/$design.odb
