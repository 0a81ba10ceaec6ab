# Placement: global in two passes, electrical repair, legal
source flow/common.tcl
source flow/lanes.tcl

read_stage pdn
read_sdc_strict constraints/func.sdc
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Demapper lanes and write registers
# The lanes are found before the port buffers exist, so that a buffer which
# also drives other units cannot join one.
cell_graph
set lanes {}
foreach pattern $lane_patterns {
  set cells [lane_cells $pattern $write_register_patterns]
  set area 0.0
  foreach inst $cells { set area [expr {$area + [inst_area $inst]}] }
  puts [format "lane %s: %d cells, %.0f um2" $pattern [llength $cells] $area]
  if {[llength $cells] == 0} { utl::error FLW 34 "no demapper lane matches $pattern" }
  lappend lanes {*}$cells
}
set write_registers {}
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $write_register_patterns]} { lappend write_registers $inst }
}
if {[llength $write_registers] == 0} { utl::error FLW 35 "no write register matches $write_register_patterns" }

# Port buffers, placed with the rest
buffer_ports -inputs -outputs

# Reset nets
# Timing-driven placement buffers nets as it goes; the reset nets are kept
# from it and get their trees once the cells have places.
source flow/reset_tree.tcl
set reset_nets [find_reset_nets $reset_tree_min_loads]
if {[llength $reset_nets] == 0} { utl::error FLW 30 "no reset net found" }
foreach item $reset_nets { set_dont_touch [get_nets [[lindex $item 0] getName]] }

# Global placement, first pass
# The lanes are fenced in the north band. The placer charges every placement
# blockage of the core against the free area of a fence, and the keep-outs
# over the macros (2.28 mm2) exceed the north band (0.78 mm2): the fence's
# target density came out negative and the placer diverged. The keep-outs are
# lifted for this pass; the rows cut under the macros and halos still keep the
# other cells off them.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
lassign [macro_bands] north_bottom channel_bottom channel_top
set region [odb::dbRegion_create $block lanes]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$north_bottom + $halo}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region lanes]
foreach inst $lanes { $group addInst $inst }
set keep_out_densities {}
foreach blockage [$block getBlockages] {
  lappend keep_out_densities [$blockage getMaxDensity]
  $blockage setMaxDensity 100
}
global_placement -density $place_density -pad_left 1 -pad_right 1
foreach blockage [$block getBlockages] density $keep_out_densities { $blockage setMaxDensity $density }
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Write registers
# Each goes to the centre of the pins that it drives, inside channel C. Left
# to the placer, some drifted out of the channel towards their lane, since
# the wire length is the same anywhere between the lane and the macro pins.
# A fence of their own, 138 cells in 0.55 mm2, diverged (GPL-0307).
set channel_low [expr {$channel_bottom + $halo}]
set channel_high [expr {$channel_top - $halo}]
foreach inst $write_registers {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} continue
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, $channel_low), $channel_high - [$master getHeight])}]
  $inst setLocation $x $y
}

# Global placement, second pass
# The lanes and write registers are legalized and held while the rest is
# placed around them, timing-driven. Held as global placement leaves them,
# overlapping, they left the placer an overflow that it could not remove
# (GPL-0305).
detailed_placement
set held [concat $lanes $write_registers]
foreach inst $held { $inst setPlacementStatus FIRM }
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven
foreach inst $held { $inst setPlacementStatus PLACED }

# SRAM data pins without a cell beside them
# The deinterleaver's read data and some write data have no register at the
# macro, and the placer put their first cell up to 254 um from the pin, more
# wire than the pin may take (64 fF on A_DOUT and 0.595 ns on A_DIN at slow,
# run signoff-3). A later repair only buffers beyond that first cell, so such
# a pin gets a buffer just outside the keep-out in front of it now. Nets from
# tie cells are left alone.
set pin_master [[ord::get_db] findMaster $sram_pin_buffer]
set reach [expr {round($sram_pin_reach * $dbu)}]
set pin_buffers 0
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach sram [find_srams] {
  set box [$sram getBBox]
  lassign [box_center $box] middle_x middle_y
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![string match {A_D[IO]*} $pin]} continue
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    set nearest ""
    set tied 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[string match {sg13g2_tie*} [[[$other getInst] getMaster] getName]]} { set tied 1 }
      lassign [box_center [[$other getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$tied || $nearest eq "" || $nearest <= $reach} continue
    set name "[string map {.u_macro ""} [$sram getName]]_[string map {[ _ ] ""} $pin]_buffer"
    set buffer [odb::dbInst_create $block $pin_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        $other disconnect
        $other connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    } else {
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    set height [$pin_master getHeight]
    set y [expr {$pin_y < $middle_y ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
    set x [expr {min(max($pin_x - [$pin_master getWidth] / 2, [$core xMin]), [$core xMax] - [$pin_master getWidth])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr pin_buffers
  }
}
puts "SRAM data pins with a buffer of their own: $pin_buffers"

# Reset trees, then electrical repair
foreach item $reset_nets { unset_dont_touch [get_nets [[lindex $item 0] getName]] }
build_reset_trees $reset_nets $reset_tree_buffer $reset_tree_fanout
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Legal placement
detailed_placement
check_placement -verbose
check_macro_placement

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file build/place/$net.unconnected.rpt
}

write_db build/place/$design.odb
write_def build/place/$design.def
