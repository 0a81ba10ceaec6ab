# Global route of the placed design: congestion, overflow and the trunk's layers
source flow/common.tcl
source flow/backend.tcl

read_stage place

# Layers
# Signals use Metal2 to TopMetal1. TopMetal2 belongs to the chip and gets nothing.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2-Metal5 $layer_adjustment
set_global_routing_layer_adjustment TopMetal1 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The router writes a congestion report only where it finds congestion
file delete {*}[glob -nocomplain build/grt/congestion*.rpt]
set trunk [trunk_bits]
set trunk_nets [lmap bit $trunk {lindex $bit 2}]

# TopMetal1 across the macro field carries the trunk and nothing else, and
# other nets cross the field in the spine. The global router has no layer
# range for single nets, so the trunk is routed first and alone, and every
# other net afterwards with no TopMetal1 over the field. A net marked special
# is left out of a global route.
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

# Pass 1: the trunk
# Metal2 and Metal4 are closed for it, and TopMetal1 is blocked beside the
# east column over the whole height for this pass alone, as in the routing
# stage. Otherwise the nets nearest the spine and the core edge go round the
# macros, which costs fewer vias, and nets pushed aside in the bands come back
# over the field where the column is full.
# Timing-driven routing stays off here, as in the routing stage. With the
# other nets held out, it left the estimate at the end without routes to the
# pins of many of them (EST-0026).
hold_out $others
set_global_routing_layer_adjustment Metal2 1.0
set_global_routing_layer_adjustment Metal4 1.0
set die [$block getDieArea]
set trunk_tech_layer [[$block getTech] findLayer $trunk_layer]
set fences [list \
  [odb::dbObstruction_create $block $trunk_tech_layer [$die xMin] [$die yMin] $column_left [$die yMax]] \
  [odb::dbObstruction_create $block $trunk_tech_layer $column_right [$die yMin] [$die xMax] [$die yMax]]]
global_route -congestion_report_file build/grt/congestion_trunk.rpt -critical_nets_percentage 0 -verbose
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
hold_out $trunk_nets
global_route -congestion_report_file build/grt/congestion.rpt -verbose
let_in $trunk_nets
dict for {net guides} $trunk_guides {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
}

# Trunk layers
# For each trunk net, the length of its guides on each layer. A net passes
# when it crosses the macro field within the east column, on TopMetal1 over
# each macro of the column.

proc covered {spans low high} {
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $low} { return 0 }
    set low [expr {max($low, $end)}]
    if {$low >= $high} { return 1 }
  }
  return 0
}

set report [open build/grt/trunk_layers.rpt w]
set passed 0
set totals {}
foreach bit $trunk {
  set net [lindex $bit 2]
  set lengths {}
  set spans {}
  set inside 1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
    if {$layer eq $trunk_layer} { lappend spans [list [$box yMin] [$box yMax]] }
    set beside_field [expr {[$box yMax] > $field_bottom && [$box yMin] < $field_top}]
    if {$beside_field && ([$box xMin] < $column_left || [$box xMax] > $column_right)} { set inside 0 }
  }
  set over 1
  foreach macro $column {
    if {![covered $spans [$macro yMin] [$macro yMax]]} { set over 0 }
  }
  set verdict [expr {$inside && $over ? "ok" : ($inside ? "leaves $trunk_layer" : "leaves the column")}]
  if {$inside && $over} { incr passed }
  set line [format "%-24s %-32s" [$net getName] $verdict]
  dict for {layer length} $lengths {
    append line [format "  %s %.0f" $layer [expr {$length / double($dbu)}]]
    dict incr totals $layer $length
  }
  puts $report $line
}
set summary "trunk nets: [llength $trunk], across the macro field on $trunk_layer over the east column: $passed; guide length by layer (um):"
dict for {layer length} $totals { append summary [format " %s %.0f" $layer [expr {$length / double($dbu)}]] }
puts $report $summary
close $report
puts $summary

# Timing on global-route parasitics, with ideal clocks
# The trunk nets have no route of pass 2, so the estimate gives them no wire
# and the pass-through paths read short here.
read_sdc_strict constraints/func.sdc
set_global_route_rc $rc_scales {slow fast}
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "func %s setup wns %.3f tns %.3f (global route, ideal clocks)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > build/grt/timing.rpt
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> build/grt/timing.rpt

write_guides build/grt/$design.guide
write_db build/grt/$design.odb
