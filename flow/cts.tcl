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
# A trunk net gets no repeater over the macros, so its south end drives about
# 2.5 mm of TopMetal1: up to 1.14 pF at slow after routing (route-10), where
# the strongest scan flop may drive 0.6 pF. A buffer beside the first register
# drives the wire, and the register's other loads at that end (its scan tap)
# move to the short net between the two. Any load at the north end other than
# the last register (the clock gate of the second stage on the valid bit)
# moves beside that register, so that the net has no branch there, and stays
# there while the tree builder, which moves clock gates toward their sinks,
# runs.
set trunk_first {}
set trunk_loads {}
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
foreach bit [trunk_bits] {
  lassign $bit out_port in_port net first last
  set q [$first findITerm Q]
  if {[$q getNet] eq $net} {
    set local [odb::dbNet_create $block "[$first getName]_q"]
    set buffer [odb::dbInst_create $block $trunk_master "[$first getName]_trunk"]
    $net setDoNotTouch 0
    $q disconnect
    $q connect $local
    [$buffer findITerm A] connect $local
    [$buffer findITerm X] connect $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $last} continue
      if {abs([lindex [$inst getLocation] 1] - [lindex [$first getLocation] 1]) > abs([lindex [$inst getLocation] 1] - [lindex [$last getLocation] 1])} continue
      $iterm disconnect
      $iterm connect $local
    }
    $net setDoNotTouch 1
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    lappend trunk_first $buffer
  }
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

# Trunk rows
# The route stage packs the trunk onto TopMetal1 with little room to spare,
# and it fails once the scan taps or the antenna diodes beside the trunk
# registers drift. Every other load of a trunk net is held where the scan
# stage put it until this stage ends, and no clock cell is put in the rows
# of the trunk registers.
set trunk_held {}
set trunk_rows {}
foreach side {3 4} {
  set boxes [lmap bit [trunk_bits] {[lindex $bit $side] getBBox}]
  lappend trunk_rows [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                           [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
foreach bit [trunk_bits] {
  foreach iterm [concat [[lindex $bit 2] getITerms] [[[[lindex $bit 3] findITerm Q] getNet] getITerms]] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend trunk_held $inst
  }
}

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

# Clock groups
# A gate that the trunk drivers held FIRM moves with its group, and is held
# again where it lands.
source flow/clock_gates.tcl
detailed_placement
foreach inst $trunk_loads { $inst setPlacementStatus FIRM }

# Enable and test-mode nets
# The copies joined their gates' enable and test_mode nets, which now reach
# up to 109 gate pins through buffers sized for a few. repair_design leaves a
# net alone while case analysis holds it constant, as the functional mode does
# with test_mode, so the analysis is lifted while it buffers them, as in the
# scan stage. Clock nets are ideal here and are left to the tree builder.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Clock trunk and roots
# A run of buffers takes the clock from its pin on the east edge to the middle
# of channel C, where the register root and the SRAM root share one net, so
# that the path common to both is timed without variation between them.
# Instance and net never share a name, which would make SPEF ambiguous.
proc new_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  set core [$block getCoreArea]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
                    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setPlacementStatus PLACED
  return $net
}
# Buffers spread evenly along a path of points, the last one at its end
proc clock_run {name input points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / ($::clock_run_spacing * $::dbu))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / double($count)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$distance <= $step || $to eq [lindex $points end]} break
      set distance [expr {$distance - $step}]
    }
    set share [expr {$step > 0 ? min(1.0, $distance / double($step)) : 1.0}]
    set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
    set net [new_buffer ${name}_$index $::clock_run_buffer $net ${name}_net_$index $x $y]
  }
  return $net
}
proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_port [$block findBTerm clk]
lassign [center_of [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
# Channel C lies between the second and third row of SRAM clock pins from the south
set pin_rows [lsort -integer -unique [lmap sram $srams {lindex [center_of [[$sram findITerm A_CLK] getBBox]] 1}]]
set channel_low [lindex $pin_rows 1]
set channel_high [lindex $pin_rows 2]
set channel_y [expr {($channel_low + $channel_high) / 2}]
set port_net [$clock_port getNet]
set trunk_root [new_buffer clock_trunk_root $clock_run_buffer $port_net clock_trunk $port_x $port_y]
set center_net [clock_run clock_trunk $trunk_root [list [list $port_x $port_y] [list $core_middle $port_y] [list $core_middle $channel_y]]]
set register_net [new_buffer clock_register_root $clock_run_buffer $center_net clock_registers $core_middle $channel_y]
set register_root [$block findInst clock_register_root]

# Register taps
# The macro rows cut the core into bands of logic (south band, channel C,
# north band) and the spine between the columns beside each pair of rows. A
# tree that spans them runs wires over the macros, so each such region gets a
# tap of its own, fed by a run along the spine, and a tree of its own below
# it. Rows closer than min_band count as one pair.
set stacks {}
foreach box [lsort -integer -index 0 [lmap sram $srams {list [[$sram getBBox] yMin] [[$sram getBBox] yMax]}]] {
  lassign $box low high
  if {[llength $stacks] && $low - [lindex $stacks end 1] < $min_band * $dbu} {
    lset stacks end 1 [expr {max($high, [lindex $stacks end 1])}]
  } else {
    lappend stacks $box
  }
}
proc region_of {y} {
  set index 0
  foreach stack $::stacks {
    lassign $stack low high
    if {$y < $low} { return band_$index }
    if {$y <= $high} { return spine_$index }
    incr index
  }
  return band_$index
}
set regions {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_trunk_root"} continue
  dict lappend regions [region_of [lindex [center_of [[$iterm getInst] getBBox]] 1]] $iterm
}
set tap_nets {}
dict for {region iterms} $regions {
  set xs [lmap iterm $iterms {lindex [center_of [[$iterm getInst] getBBox]] 0}]
  set ys [lmap iterm $iterms {lindex [center_of [[$iterm getInst] getBBox]] 1}]
  set tap_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set tap_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set input [clock_run clock_${region}_run $register_net [list [list $core_middle $channel_y] [list $core_middle $tap_y] [list $tap_x $tap_y]]]
  set tap_net [new_buffer clock_${region}_tap $clock_run_buffer $input clock_$region $tap_x $tap_y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets clock_$region
  puts [format "register tap %s: %d group drivers, tap at %.0f %.0f um" $region [llength $iterms] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
}
detailed_placement

# Register trees
# The builder takes the groups' drivers as its sinks and builds nothing below
# them.
set_cts_config -skip_nets [get_nets $clock_group_nets]
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets [concat $tap_nets $ring_net] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -tree_buf $cts_tree_buffer -repair_clock_nets -apply_ndr none -dont_use_dummy_load
foreach inst $trunk_loads { $inst setPlacementStatus PLACED }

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
# From the SRAM root a run goes up the spine to the north band and down it to
# the south band, then along the band to the clock pin of each row T and row
# D macro. Two more runs go west and east along channel C to the columns,
# where rows S2 and S1 have their pins. Every run has a buffer at least every
# $clock_run_spacing um and stays off the macros, so that the lead does not
# depend on a long wire that the router may take round a column.
set sram_net [new_buffer sram_clock_root $clock_run_buffer $center_net sram_clock $core_middle $channel_y]
set sram_root [$block findInst sram_clock_root]
set halo [expr {round($macro_halo * $dbu)}]
set leaf_height [[[ord::get_db] findMaster $sram_clock_buffer] getHeight]
set arms {}
foreach sram $srams {
  lassign [center_of [[$sram findITerm A_CLK] getBBox]] pin_x pin_y
  set box [$sram getBBox]
  set leaf_y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo - $leaf_height : [$box yMax] + $halo}]
  set side [expr {$pin_y > $channel_high ? "north" : $pin_y < $channel_low ? "south" : "channel"}]
  set column [expr {[$box xMin] < $core_middle ? "west" : "east"}]
  dict lappend arms [list $side $column] [list $sram $pin_x $leaf_y]
}
set bands {}
foreach side {north south channel} {
  set members [concat {*}[dict values [dict filter $arms key [list $side *]]]]
  if {[llength $members] == 0} continue
  if {$side eq "channel"} {
    dict set bands $side [list $channel_y $sram_net]
  } else {
    set band_y [lindex $members 0 2]
    dict set bands $side [list $band_y [clock_run sram_clock_$side $sram_net [list [list $core_middle $channel_y] [list $core_middle $band_y]]]]
  }
}
dict for {key members} $arms {
  lassign $key side column
  lassign [dict get $bands $side] band_y input
  set pin_x [lindex $members 0 1]
  set column_net [clock_run sram_clock_${side}_$column $input [list [list $core_middle $band_y] [list $pin_x $band_y]]]
  foreach member $members {
    lassign $member sram x y
    set name [string map {.u_macro ""} [$sram getName]]_clock
    [$sram findITerm A_CLK] connect [new_buffer ${name}_buffer $sram_clock_buffer $column_net $name $x $y]
  }
}
detailed_placement

# Propagated clocks from here on, and budgets from the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
estimate_parasitics -placement

# Delay cells
# Each is the one whose delay is nearest the gap, and it goes ahead of the
# buffer named.
proc delay_ahead {inst master name} {
  set block [ord::get_db_block]
  set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_master ? "CLK" : "A"}]]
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

# Clock pin slew
# Sign-off holds clock pins to 150 ps at typical, and slow is about a fifth
# slower. Wherever a net of the tree gives one of its sinks (a register, gate
# or macro clock pin) more than the target at slow on estimates, its sinks are
# grouped by distance and each group gets a buffer at its centroid, so that
# the long wires end on buffer inputs and every sink hangs on a short wire.
# Buffer loads stay where they are. A buffer that drives such a net is first
# made one size stronger, which keeps the depth of the tree. The SRAM branch is left
# to the lead adjustment below.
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
set upsized 0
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
    set driver [[net_driver $net] getInst]
    set size [lsearch $clock_slew_sizes [[$driver getMaster] getName]]
    if {[is_buffer $driver] && $size >= 0 && $size < [llength $clock_slew_sizes] - 1} {
      set stronger [lindex $clock_slew_sizes $size+1]
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      incr upsized
      puts [format "  %s: %.3f ns at slow, driver made %s" [$net getName] $slew $stronger]
      continue
    }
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
puts "clock slew buffers: $slew_buffers, drivers made stronger: $upsized"

# Register taps balanced
# The region trees differ in depth and their runs in length, so every tap
# but the latest gets delay cells ahead of it until the mean arrival of its
# registers is within $clock_tap_tolerance of the latest tap's first figure.
# A tap that overshoots is left as it is, which keeps the others from chasing
# it.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [string map {\\ ""} [$inst getName]]
    } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend found {*}[registers_below [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}
# Clock arrival at slow of each clk register, by its name
proc register_arrivals {} {
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrival [string map {\\ ""} [file dirname [get_full_name $pin]]] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrival
}
proc mean_below {net arrival} {
  set times [lmap register [registers_below $net] {dict get $arrival $register}]
  if {[llength $times] == 0} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
proc tap_means {} {
  set arrival [register_arrivals]
  set means {}
  foreach name $::tap_nets { dict set means $name [mean_below [[ord::get_db_block] findNet $name] $arrival] }
  return $means
}
set tap_delays 0
set means [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
for {set step 0} {$step < 6} {incr step} {
  puts "register taps at slow: [join [lmap {name mean} $means {format "%s %.3f" $name $mean}] ", "]"
  set early [dict filter $means script {name mean} { expr {$mean < $latest - $clock_tap_tolerance} }]
  if {[dict size $early] == 0} break
  dict for {name mean} $early {
    set tap [[net_driver [$block findNet $name]] getInst]
    delay_ahead $tap [delay_cell [expr {$latest - $mean}]] clock_tap_delay[incr tap_delays]
  }
  detailed_placement
  estimate_parasitics -placement
  set means [tap_means]
}

# Group drivers balanced
# Within a region the tree and the group drivers' loads still leave some
# groups early. A group whose registers arrive more than $clock_group_tolerance
# before the median group gets a delay cell ahead of its driver, once.
set group_means {}
set arrival [register_arrivals]
foreach name $clock_group_nets {
  if {![string match clknet_gate_* $name] && ![string match clknet_group_* $name]} continue
  set net [$block findNet $name]
  set mean [mean_below $net $arrival]
  if {$mean eq ""} continue
  dict set group_means [[net_driver $net] getInst] $mean
}
set median [lindex [lsort -real [dict values $group_means]] [expr {[dict size $group_means] / 2}]]
set group_delays 0
dict for {driver mean} $group_means {
  if {$mean >= $median - $clock_group_tolerance} continue
  delay_ahead $driver [delay_cell [expr {$median - $mean}]] clock_group_delay[incr group_delays]
}
puts [format "group drivers: %d, median arrival %.3f ns at slow, %d delayed" [dict size $group_means] $median $group_delays]
detailed_placement
estimate_parasitics -placement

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
# With the case analysis lifted for repair_design, as above
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
# Clock-gate enables, each checked against the early clock of its own copy
set enable_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  lappend enable_pins [get_pins "[$inst getName]/GATE"]
}
set enable_path [lindex [find_timing_paths -to $enable_pins -path_delay max -corner slow] 0]
puts [format "clock-gate enables: %d pins, worst setup slack %.3f ns at slow" [llength $enable_pins] [get_property $enable_path slack]]
report_checks -to $enable_pins -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > build/cts/enable.rpt
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > build/cts/timing.rpt
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3 >> build/cts/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> build/cts/timing.rpt

report_design_area
foreach inst $trunk_held { $inst setPlacementStatus PLACED }
write_db build/cts/$design.odb
