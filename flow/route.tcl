# Routing: global in two passes for the trunk, antennas, detailed, fill
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_threads

read_stage cts
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router writes a congestion report only where it finds congestion, so
# the reports of an earlier run go first
file delete {*}[glob -nocomplain build/route/congestion*.rpt build/route/drc.rpt]

# Layers
# Signals use Metal2 to TopMetal1. TopMetal2 belongs to the chip and gets nothing.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set trunk [trunk_bits]
set trunk_nets [lmap bit $trunk {lindex $bit 2}]

# Trunk diodes
# A trunk net brings about 4,100 um2 of TopMetal1 to the gate of its north
# register, which breaks the antenna ratio even with its driver's diffusion.
# Antenna repair leaves the dont_touch trunk alone, so each net gets a diode
# beside that register before routing.
foreach bit $trunk index [lsearch -all $trunk *] {
  lassign $bit out_port in_port net first last
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] trunk_diode_$index]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch 1
  lassign [$last getLocation] x y
  $diode setOrient [$last getOrient]
  $diode setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
  $diode setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
global_connect

# The trunk is routed first and alone, and every net afterwards with no
# TopMetal1 over the macro field, as in the global routing stage. A net marked
# special is left out of a global route. The second pass takes the trunk nets
# too, only so that the router knows them when antenna repair moves cells
# beside them (it crashes on a net that it never routed), and their guides
# from the first pass replace that route.
proc hold_out {nets} { foreach net $nets { $net setSpecial } }
proc let_in {nets} { foreach net $nets { $net clearSpecial } }
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunk_nets} continue
  lappend others $net
}
set column {}
foreach inst [find_srams] {
  if {[[$inst getBBox] xMax] == [[$block getCoreArea] xMax]} { lappend column [$inst getBBox] }
}
set field_bottom [tcl::mathfunc::min {*}[lmap box $column {$box yMin}]]
set field_top [tcl::mathfunc::max {*}[lmap box $column {$box yMax}]]
set column_left [[lindex $column 0] xMin]
set column_right [[lindex $column 0] xMax]
proc field_box {left right} {
  global field_bottom field_top dbu
  return [lmap value [list $left $field_bottom $right $field_top] {expr {$value / double($dbu)}}]
}

# Pass 1: the trunk, on TopMetal1 over the east column
hold_out $others
set_global_routing_layer_adjustment $min_route_layer-Metal5 $layer_adjustment
set_global_routing_layer_adjustment Metal2 1.0
set_global_routing_layer_adjustment Metal4 1.0
set_global_routing_layer_adjustment TopMetal1 0.0

# TopMetal1 beside the east column is blocked for this pass, bands included.
# A trunk net's pins spread over up to four GCells around its pin track, so a
# few Steiner trunks start in a GCell under a strap, which has no track. The
# rip-up that follows would push nets into the spine, where the bands leave
# TopMetal1 open, and some would come back over the field only where the
# column is already full. An obstruction is used, not a region adjustment,
# because it can be removed again before pass 2.
set die [$block getDieArea]
set trunk_tech_layer [[$block getTech] findLayer $trunk_layer]
set fences [list \
  [odb::dbObstruction_create $block $trunk_tech_layer [$die xMin] [$die yMin] $column_left [$die yMax]] \
  [odb::dbObstruction_create $block $trunk_tech_layer $column_right [$die yMin] [$die xMax] [$die yMax]]]
global_route -congestion_report_file build/route/congestion_trunk.rpt -critical_nets_percentage 0
foreach fence $fences { odb::dbObstruction_destroy $fence }
let_in $others
set trunk_guides {}
foreach net $trunk_nets {
  dict set trunk_guides $net [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] xMin] [[$guide getBox] yMin] [[$guide getBox] xMax] [[$guide getBox] yMax]
  }]
}

# Pass 2: everything else
# TopMetal1 is closed over the whole macro field, so the other nets cross it
# in the spine.
set_global_routing_layer_adjustment Metal2-Metal5 $layer_adjustment
set_global_routing_region_adjustment [field_box [[$block getCoreArea] xMin] $column_left] -layer $trunk_layer -adjustment 1.0
set_global_routing_region_adjustment [field_box $column_left $column_right] -layer $trunk_layer -adjustment 1.0
global_route -congestion_report_file build/route/congestion.rpt -verbose
proc restore_trunk {} {
  dict for {net guides} $::trunk_guides {
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
}
restore_trunk

# The trunk's cells stay where they are through the changes below, so its
# guides still fit its pins.
set trunk_cells {}
foreach bit $trunk {
  foreach net [list [lindex $bit 2] [[[lindex $bit 3] findITerm Q] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus FIRM
      lappend trunk_cells $inst
    }
  }
}
report_wire_length -net * -global_route -file build/route/wire_length.csv
global_route -start_incremental

# Long nets of logic cells
# repair_design accepts a net whose slew is just inside the limit, and on
# final-17 the reader's E6 select ran about 760 um from one a22oi_1 within 5%
# of it. A logic cell (no buffer, register, tie cell or macro) whose net the
# global routes make longer than $weak_driver_reach keeps a short stub to a
# buffer placed beside it, and the buffer drives the wire. This goes ahead of
# repair_design, which then sizes what it built, in an incremental route of
# its own. Reset nets are left to their trees from the placement stage.
proc reaches_clears {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { return 1 }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [reaches_clears [[$inst getFirstOutput] getNet]]} { return 1 }
  }
  return 0
}
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set lengths [open build/route/wire_length.csv]
gets $lengths
set reach_buffers 0
set reach_master [[ord::get_db] findMaster $weak_driver_buffer]
while {[gets $lengths line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] tool name length
  if {$length <= $weak_driver_reach} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[is_buffer $inst] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] in $tie_masters || [reaches_clears $net]} continue
  set buffer [odb::dbInst_create $block $reach_master reach_buffer_$reach_buffers]
  set stub [odb::dbNet_create $block reach_net_$reach_buffers]
  $driver disconnect
  $driver connect $stub
  [$buffer findITerm A] connect $stub
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr reach_buffers
  puts [format "long net %s: %.0f um from %s (%s), buffered" [$net getName] $length [$inst getName] [[$inst getMaster] getName]]
}
close $lengths
puts "long nets of logic cells buffered: $reach_buffers"
detailed_placement
global_route -end_incremental
restore_trunk

# Electrical repair on the global routes
# Some nets run far longer than the placement suggested: the lanes' output
# registers in the north band drive the write registers in channel C across
# rows T and S2, and a few SRAM outputs and inputs reach cells beyond the
# halo. Only the global routes show them (route-10 ended with 95 such pins),
# so repair_design runs on their parasitics, with the case analysis lifted as
# in the tree stage, and the nets that it changes are routed again.
set_global_route_rc $rc_scales {slow fast}
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file build/route/congestion_repair.rpt
foreach inst $trunk_cells { $inst setPlacementStatus PLACED }
restore_trunk
set trunk_pins [lmap net $trunk_nets {llength [$net getITerms]}]

# Antennas
# Diodes go in with an incremental global route of their nets. The margin
# leaves room for the detailed route, which runs longer than the guides.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
foreach net $trunk_nets count $trunk_pins {
  if {[llength [$net getITerms]] != $count} { utl::error FLW 50 "antenna repair changed trunk net [$net getName]" }
}
restore_trunk
write_guides build/route/$design.guide

# Trunk check
# A trunk net passes when its TopMetal1 guides span the macro field and every
# one of them that reaches into the field lies over the east column. A guide
# lies over the column when the middle of its first and last GCell does.
set half_gcell [expr {round($gcell_size * $dbu / 2.0)}]
set off_column 0
foreach net $trunk_nets {
  set spans {}
  set outside 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne $trunk_layer} continue
    set box [$guide getBox]
    if {[$box yMax] <= $field_bottom || [$box yMin] >= $field_top} continue
    if {[$box xMin] + $half_gcell < $column_left || [$box xMax] - $half_gcell > $column_right} { set outside 1 }
    lappend spans [list [$box yMin] [$box yMax]]
  }
  set reach $field_bottom
  foreach span [lsort -integer -index 0 $spans] { if {[lindex $span 0] <= $reach} { set reach [expr {max($reach, [lindex $span 1])}] } }
  if {$outside || $reach < $field_top} { incr off_column }
}
puts "trunk nets: [llength $trunk_nets], off $trunk_layer over the east column: $off_column"

# Timing on global-route parasitics
# The estimate reads the router's own routes, in which the trunk went round
# the field in pass 2, so pass-through paths read longer here than routed.
set_global_route_rc $rc_scales {slow fast}
estimate_parasitics -global_routing
set global_route_slack {}
foreach corner {slow fast} {
  lappend global_route_slack [format "func %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f (global route)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts [join $global_route_slack \n]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > build/route/timing_global_route.rpt
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> build/route/timing_global_route.rpt

# Detailed route
set route_options [list -output_drc build/route/drc.rpt -output_maze build/route/maze.log \
  -droute_end_iter $detailed_route_iterations -verbose 1]
detailed_route {*}$route_options

# Antennas that only the routed wires show get diodes and another route.
# The trunk nets are open to this repair, since repair_antennas stops on a
# dont_touch net (route-21 lost its detailed route to u_passthru.first_data[107]).
foreach net $trunk_nets { $net setDoNotTouch 0 }
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1
  detailed_route {*}$route_options
}
foreach net $trunk_nets { $net setDoNotTouch 1 }
check_antennas -report_file build/route/antennas.rpt

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db build/route/$design.odb
write_def build/route/$design.def

# Figures
# Extraction drops the router's patches from the database, so it follows the write.
proc count_markers {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
report_wire_length -net * -detailed_route -file build/route/wire_length.rpt
set channel [open build/route/wire_length.rpt]
set wire 0.0
foreach line [lrange [split [read $channel] \n] 1 end] {
  if {[llength $line] == 4} { set wire [expr {$wire + [lindex $line 2]}] }
}
close $channel
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_corner_spefs {slow fast} build/route/$design
read_parasitics [dict create slow build/route/$design.slow.spef fast build/route/$design.fast.spef]
set report [open build/route/route.rpt w]
puts $report [format "routing violations  %d" [count_markers build/route/drc.rpt]]
puts $report [format "signal wire length  %.0f um" $wire]
puts $report [format "overflow markers    %d" [count_markers build/route/congestion.rpt]]
puts $report [format "trunk nets off      %d of %d" $off_column [llength $trunk_nets]]
puts $report [join $global_route_slack \n]
foreach corner {slow fast} {
  puts $report [format "func %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f (extracted)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
puts [read [open build/route/route.rpt]]
report_design_area
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > build/route/timing.rpt
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3 >> build/route/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> build/route/timing.rpt
