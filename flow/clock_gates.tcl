# Clock groups of the clk registers, with copies of their clock gates

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_center {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_center $iterm] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Parts of at most size sinks, none wider or taller than $clock_group_span.
# A part is cut across the longer side of its box, at the widest gap between
# sinks where that gap is over $clock_group_gap, since a lane's registers can
# sit on both sides of a macro row, and in the middle otherwise.
proc split_sinks {iterms size} {
  set xs [lmap iterm $iterms {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_center $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {round($::clock_group_span * $::dbu)}]
  if {[llength $iterms] <= $size && max($width, $height) <= $span} { return [list $iterms] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [pin_center $iterm] $axis] $iterm}]]
  set cut [expr {([llength $sorted] + 1) / 2}]
  set widest [expr {round($::clock_group_gap * $::dbu)}]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index 0] - [lindex $sorted $index-1 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set sorted [lmap item $sorted {lindex $item 1}]
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $size] [split_sinks [lrange $sorted $cut end] $size]]
}

# Groups of at most size sinks whose leaves fit the fanout limit. A group cut
# at wide gaps can need more leaves than size / $clock_leaf_size, and is then
# cut again.
proc driver_groups {sinks size} {
  set groups {}
  foreach group [split_sinks $sinks $size] {
    if {[llength [split_sinks $group $::clock_leaf_size]] > $::cts_max_fanout} {
      lappend groups {*}[driver_groups $group [expr {([llength $group] + 1) / 2}]]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc place_at {inst center} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  lassign $center x y
  # Clear of the trunk register rows
  foreach box $::trunk_rows {
    lassign $box left bottom right top
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    set y [expr {$top > ([$core yMin] + [$core yMax]) / 2 ? $bottom - [$master getHeight] : $top + [$master getHeight]}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
                    [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
}

# Beside a cell that place_at has put, in the same row, so that legalizing
# the two never pushes one of them into a trunk register row
proc place_beside {inst neighbour} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$neighbour getLocation] x y
  set x [expr {$x + [[$neighbour getMaster] getWidth]}]
  if {$x + [[$inst getMaster] getWidth] > [$core xMax]} { set x [expr {[lindex [$neighbour getLocation] 0] - [[$inst getMaster] getWidth]}] }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::clock_group_nets $name
  return $net
}

# Leaf buffers under one group driver's output net
proc hang_leaves {net iterms} {
  set master [[ord::get_db] findMaster $::clock_leaf_buffer]
  foreach part [split_sinks $iterms $::clock_leaf_size] {
    set index [incr ::clock_leaves]
    set leaf [odb::dbInst_create [ord::get_db_block] $master clkleaf_$index]
    set leaf_net [new_clock_net clknet_leaf_$index]
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    place_at $leaf [group_center $part]
  }
}

# A gate enabled from a pass-through trunk net would spread that net over
# its copies, and the trunk route has no Metal2 or Metal4 for such branches.
# An enable buffer takes the gate's place beside the last register instead
# and feeds the gate and every copy.
proc trunk_enable {gate} {
  set pin [$gate findITerm GATE]
  set net [$pin getNet]
  if {![$net isDoNotTouch]} return
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_enable_buffer] "[$gate getName]_enable"]
  set enable [odb::dbNet_create $block "[$gate getName]_enable_net"]
  $net setDoNotTouch 0
  $pin disconnect
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  [$buffer findITerm X] connect $enable
  $pin connect $enable
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_loads $buffer
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set clock_group_nets {}
set clock_leaves 0
set gate_groups 0
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} { lappend gates $inst }
}

# Gated registers
# A copy takes the enable and test_mode nets of its gate, so the copies of
# one gate act as that gate.
set largest 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set old_net [$output getNet]
  set sinks [lmap iterm [$old_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set largest [expr {max($largest, [llength $sinks])}]
  trunk_enable $gate
  set copies 0
  foreach group [driver_groups $sinks $clock_group_size] {
    if {$copies == 0} {
      set driver $gate
      $output disconnect
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copies"]
      foreach pin {CLK GATE SCE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    }
    set net [new_clock_net clknet_gate_[incr gate_groups]]
    [$driver findITerm GCLK] connect $net
    place_at $driver [group_center $group]
    foreach iterm $group { $iterm disconnect }
    # The gate drives one buffer, which drives the leaves
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster $clock_drive_buffer] clkdrive_$gate_groups]
    set drive_net [new_clock_net clknet_drive_$gate_groups]
    [$drive findITerm A] connect $net
    [$drive findITerm X] connect $drive_net
    place_beside $drive $driver
    hang_leaves $drive_net $group
    incr copies
  }
  odb::dbNet_destroy $old_net
}
puts [format "clock gates: %d, largest had %d registers, now %d gate copies for groups of at most %d" \
  [llength $gates] $largest $gate_groups $clock_group_size]

# Registers without a gate, under group buffers
set group_master [[ord::get_db] findMaster $clock_group_buffer]
set clock_net [[$block findBTerm clk] getNet]
set free [lmap iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} continue
  set iterm
}]
set buffer_groups 0
foreach group [driver_groups $free $clock_group_size] {
  set driver [odb::dbInst_create $block $group_master clkgroup_[incr buffer_groups]]
  [$driver findITerm A] connect $clock_net
  set net [new_clock_net clknet_group_$buffer_groups]
  [$driver findITerm X] connect $net
  place_at $driver [group_center $group]
  foreach iterm $group { $iterm disconnect }
  set drive [odb::dbInst_create $block [[ord::get_db] findMaster $clock_drive_buffer] clkdrive_group_$buffer_groups]
  set drive_net [new_clock_net clknet_drive_group_$buffer_groups]
  [$drive findITerm A] connect $net
  [$drive findITerm X] connect $drive_net
  place_beside $drive $driver
  hang_leaves $drive_net $group
}
puts [format "registers without a gate: %d in %d groups; leaf buffers: %d" [llength $free] $buffer_groups $clock_leaves]
