# ECO round on the routed database: repair the last violations and route again
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_threads

# The routed database, or that of an earlier round (ECO_FROM=eco); the round
# writes build/eco, or the folder that ECO_OUT names (eco2 for the second)
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
read_stage $source_stage
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out build/[expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]

# Parasitics
# Those of the stage read, or sign-off's own extraction of the same database
# when ECO_SPEF names its folder (build/signoff/basslet_deint/parasitics).
# Either is read from SPEF, since extraction in this session would drop the
# router's patches from the wires that the detailed route below starts from.
define_process_corner -ext_model_index 0 nominal
proc extract_corners {folder} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_corner_spefs {slow fast} $folder/$::design
  read_parasitics [dict create slow $folder/$::design.slow.spef fast $folder/$::design.fast.spef]
}
set files {}
foreach corner {slow fast} {
  set file build/$source_stage/$design.$corner.spef
  if {[info exists ::env(ECO_SPEF)]} { set file $::env(ECO_SPEF)/$corner.spef }
  dict set files $corner $file
  puts "parasitics at $corner: $file"
}
read_parasitics $files
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s func %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# Each net's pins and their places, to find the nets that the edits touch
remove_fillers
proc net_signature {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Edits
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2-Metal5 $layer_adjustment
set_global_routing_layer_adjustment TopMetal1 0.0
# TopMetal1 over the east column stays the trunk's
set column [lmap inst [find_srams] { if {[[$inst getBBox] xMax] != [[$block getCoreArea] xMax]} continue; $inst getBBox }]
set field [lmap value [list [[lindex $column 0] xMin] [tcl::mathfunc::min {*}[lmap box $column {$box yMin}]] \
  [[lindex $column 0] xMax] [tcl::mathfunc::max {*}[lmap box $column {$box yMax}]]] {expr {$value / double($dbu)}}]
set_global_routing_region_adjustment $field -layer $trunk_layer -adjustment 1.0
global_route -start_incremental
# Nets without guides, such as those of cells that an earlier round added
# (eco-5 left one unrouted), are reconnected, which puts them in the
# incremental route.
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] > 0} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  $driver disconnect
  $driver connect $net
  incr unguided
}
puts "ECO: $unguided nets without guides put in the route"
# The round times with sign-off's Liberty and corner scaling, and its slack
# agrees with sign-off's to 0.1 ps (runs/extraction_gap.rst), so it repairs
# only what sign-off would fail, with no margin. Every edit costs a new
# detailed route: eco-11's second round, with the earlier stages' margins of
# 20%, resized cells on 103 nets that met their limits.
# repair_design leaves a net alone while case analysis holds it constant.
set eco_margin 0.0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_margin -cap_margin $eco_margin

# Drivers at or near their limits get the next drive strength
# With parasitics read from SPEF, repair_design finds the pins over their
# limits but makes no move (route-14: 1 slew and 7 capacitance pins found,
# nothing changed), so each driver of such a pin is upsized here. A pin near
# its limit counts too, since the reroute that follows moves a net's
# capacitance: eco2-16 left u_writer.demap_word0[45] Q at 307 fF of 300 (296
# before), and eco2-24 took u_writer.demap_word0[17] Q from 263 to 335 fF, 12%
# inside the limit before. So a pin within 35% of its limit counts, which
# upsizes the drivers of the long nets, and the listing is long enough to reach
# that far.
set near_limit 0.35
proc stronger_master {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family strength]} { return "" }
  set best ""
  foreach cell [get_lib_cells */${family}_*] {
    if {![regexp "^${family}_(\\d+)\$" [get_name $cell] -> size] || $size <= $strength} continue
    if {[get_property $cell dont_use]} continue
    if {$best eq "" || $size < $best} { set best $size }
  }
  return [expr {$best eq "" ? "" : "${family}_$best"}]
}
set over_pins {}
set near_pins {}
set over_drivers {}
set listed 20000
foreach corner {slow fast} {
  set file $out/over_limit_$corner.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -max_count $listed -digits 4 -corner $corner
  sta::redirect_file_end
  set channel [open $file]
  set rows 0
  set largest 0.0
  set last_slack 0.0
  foreach line [split [read $channel] \n] {
    # Each check lists its worst pins by slack. Where its last row is still
    # nearer than the margin to the largest limit listed, a pin near its own limit may
    # have been left out.
    if {[regexp {^max (slew|capacitance)} $line] && $rows > 0} {
      if {$last_slack < $near_limit * $largest} {
        utl::error FLW 52 "the $rows worst pins of a check at $corner do not reach [expr {round($near_limit * 100)}]% of the largest limit"
      }
      set rows 0
      set largest 0.0
    }
    if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+(\S+) \((VIOLATED|MET)\)} $line -> name limit slack status]} continue
    incr rows
    set largest [expr {max($largest, $limit)}]
    set last_slack $slack
    if {$slack >= $near_limit * $limit} continue
    if {$status eq "VIOLATED"} { dict set over_pins $name 1 }
    dict set near_pins $name 1
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin { dict set over_drivers [get_full_name [get_cells -of_objects $driver]] 1 }
  }
  close $channel
  if {$rows > 0 && $last_slack < $near_limit * $largest} {
    utl::error FLW 52 "the $rows worst pins of a check at $corner do not reach [expr {round($near_limit * 100)}]% of the largest limit"
  }
}
# The listing takes a pin's capacitance at the top of its Liberty range, which
# the violation count does not, so it can hold more violators than the count
# (route-24: u_writer.demap_word0[48] Q at 0.29946 to 0.30062 pF of 0.3,
# listed over and not counted). Fewer means that the listing was cut short.
set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[dict size $over_pins] < $counted} {
  utl::error FLW 51 "[dict size $over_pins] pins over their limits in the reports, $counted counted"
}
# The trunk's registers keep their size, since a diode or the trunk buffer abuts
# each of them and a wider cell would overlap it (eco-24b: pt_out_valid_reg on
# trunk_diode_128).
set trunk_registers {}
foreach bit [trunk_bits] {
  lappend trunk_registers [[lindex $bit 3] getName] [[lindex $bit 4] getName]
}
foreach instance [dict keys $over_drivers] {
  if {$instance in $trunk_registers} {
    puts "ECO: $instance is a trunk register, left as it is"
    continue
  }
  set master [get_property [get_cells $instance] ref_name]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    puts "ECO: $instance ($master) has no stronger cell, left as it is"
    continue
  }
  puts "ECO: $instance $master -> $stronger"
  replace_cell $instance $stronger
}
puts "ECO: [dict size $over_pins] pins over their limits, [dict size $near_pins] within [expr {round($near_limit * 100)}]% of them or over, [dict size $over_drivers] drivers"
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_margin -max_buffer_percent $max_buffer_percent
# Hold gets a margin, since the reroute that follows moves hold slack by a few
# picoseconds: eco2-25 repaired hold at fast, and after its reroute the FEQ input
# feq_i1[1] into u_writer.beat_samples[13] read -3 ps.
set eco_hold_margin 0.02
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent

# Only new and resized cells move: every other cell is locked while the
# placement is legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Touched nets get new guides
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  incr touched
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "ECO: $added cells added, $touched nets touched"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Every signal net loses its wires and is routed again from its guides, the
# trunk's included. With only the touched nets cleared, or all but the trunk,
# the router stopped on pins of untouched flops that had no access point left
# (DRT-1231).
# With no edit at all, the routed wires stay as they are.
set route_options [list -output_drc $out/drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1]
# An antenna violation that the route stage left also needs the reroute.
set antenna_nets [check_antennas]
if {$touched > 0 || $antenna_nets > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  # Antennas are judged on the new wires, not before. With the wires gone the
  # check reads the global routes, and on route-16 it found 118 nets, put in
  # 316 diodes, and the incremental global route for them overflowed (GRT-0232).
  detailed_route {*}$route_options
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route {*}$route_options
  }
} else {
  puts "ECO: nothing changed, the routing stands"
  close [open $out/drc.rpt w]
}
check_antennas -report_file $out/antennas.rpt

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out/$design.odb

# Figures, from a fresh extraction
extract_corners $out
report_slack after
