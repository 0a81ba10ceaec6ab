# Buffer trees for the reset nets
#
# Each reset reaches thousands of asynchronous clear pins. Electrical repair
# alone gives such a net a chain of small buffers, and in scan shift, where
# rst_n drives the clears directly, that chain took 7.7 ns at slow. Here the
# loads are split in halves across their longer extent until each group has
# at most the fanout limit, each group gets a buffer at its centroid, and the
# buffers are grouped the same way, level by level, up to the net's driver.

# Split {x y payload} items into groups of at most $limit, by halves
proc tree_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [tree_groups [lrange $sorted $half end] $limit]]
}

# Build the tree of one net; returns the number of buffers and levels
proc build_reset_tree {net master limit prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set count 0
  set levels 0
  while {[llength $items] > $limit} {
    set next {}
    foreach group [tree_groups $items $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buf$count]
      set branch [odb::dbNet_create $block ${prefix}_net$count]
      foreach item $group {
        set iterm [lindex $item 2]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set items $next
    incr levels
  }
  foreach item $items { [lindex $item 2] connect $net }
  return [list $count $levels]
}

# Every signal net with more than $min_loads loads, most of them clear pins,
# that a logic cell drives
proc find_reset_nets {min_loads} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads 0
    set clears 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr clears }
    }
    if {$loads <= $min_loads || 2 * $clears <= $loads} continue
    # Tie cells hold the clears of flops without a reset; those nets get a
    # tie cell for each load in the scan stage instead.
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} continue
    lappend found [list $net $loads $clears]
  }
  return $found
}

proc build_reset_trees {nets master limit} {
  set index 0
  foreach item $nets {
    lassign $item net loads clears
    lassign [build_reset_tree $net $master $limit reset_tree$index] count levels
    puts [format "reset tree %d: %s, %d loads (%d clears), %d buffers in %d levels" $index [$net getName] $loads $clears $count $levels]
    incr index
  }
}
