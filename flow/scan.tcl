# Scan: nine chains stitched by placement, one clock domain each
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_threads

read_stage place
read_sdc_strict constraints/func.sdc
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port that clocks a register, through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set source [clock_source $inst]
  if {![dict exists $scan_domains $source]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$source', which has no scan chain"
  }
  dict lappend flops $source $inst
}

# Each first stage is followed by the flop that it feeds alone, so that its Q
# reaches only that flop, in shift mode too.
proc successor {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] getName] ne $::scan_flop} { return "" }
  return [$load getInst]
}

# Serpentine order over strips of the core, from south to north
proc serpentine {insts} {
  global block dbu scan_strip_height
  set bottom [[$block getCoreArea] yMin]
  set strip [expr {round($scan_strip_height * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {($y - $bottom) / $strip}]
    lappend keyed [list [expr {$row * 100000000 + ($row % 2 ? 50000000 - $x : $x)}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc is_first_stage {inst} { return [string match $::synchronizer_pattern [$inst getName]] }

# Chains
set chains {}
dict for {domain indices} $scan_domains {
  set members [dict get $flops $domain]
  set followers {}
  foreach inst $members {
    if {![is_first_stage $inst] || [dict exists $followers $inst]} continue
    set next [successor $inst]
    if {$next ne "" && ![dict exists $followers $next]} { dict set followers $inst $next; dict set followers $next "" }
  }
  set order {}
  foreach inst [serpentine [lmap inst $members { if {[dict exists $followers $inst] && [dict get $followers $inst] eq ""} continue; set inst }]] {
    lappend order $inst
    if {[dict exists $followers $inst]} { lappend order [dict get $followers $inst] }
  }

  # Equal lengths, with no cut between a first stage and its follower
  set count [llength $indices]
  set start 0
  foreach index $indices k [lsearch -all $indices *] {
    set end [expr {round(($k + 1) * [llength $order] / double($count))}]
    while {$end < [llength $order] && [dict exists $followers [lindex $order $end]] && [dict get $followers [lindex $order $end]] eq ""} { incr end }
    set chain [lrange $order $start [expr {$end - 1}]]
    # A first stage without a follower never ends a chain: it moves to the front
    set turns 0
    while {[is_first_stage [lindex $chain end]] && [incr turns] <= [llength $chain]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if {[is_first_stage [lindex $chain end]]} { utl::error FLW 31 "chain $index can only end on a first stage" }
    dict set chains $index [list $domain $chain]
    set start $end
  }
}

# Ports and their buffers
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 32 "no port $name" }
  return [$bterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 33 "net $name exists already" }
  return $net
}

proc port_buffer {name input output} {
  global block scan_port_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc place_at_port {inst port} {
  global block
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The RTL ties scan_out low, through one tie net and a buffer for each other
# bit. Those buffers are removed, and the tie net keeps its other loads under
# a name of its own.
proc detach_output {port} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    } else {
      $net rename tie_low
      $bterm disconnect
      set net [new_net $port]
      $bterm connect $net
    }
  }
  return [$bterm getNet]
}

# Stitching
set taps 0
dict for {index entry} $chains {
  lassign $entry domain chain
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  set head [new_net scan_chain${index}_in]
  place_at_port [port_buffer scan_in_buffer$index [port_net $in_port] $head] $in_port
  set previous $head
  foreach inst $chain {
    # A pass-through trunk net is dont_touch, so that it gets no repeater, and
    # hold repair could not delay a scan path on it either. Its scan load is a
    # buffer beside its driver, which feeds the next flop.
    if {[$previous isDoNotTouch]} {
      set driver [net_driver $previous]
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] scan_tap[incr taps]]
      $previous setDoNotTouch 0
      [$tap findITerm A] connect $previous
      $previous setDoNotTouch 1
      set previous [new_net scan_tap${taps}_out]
      [$tap findITerm X] connect $previous
      $tap setLocation {*}[[$driver getInst] getLocation]
      $tap setPlacementStatus PLACED
    }
    [$inst findITerm $scan_data_pin] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [new_net "[$inst getName]_q"] }
    set previous [$q getNet]
  }
  place_at_port [port_buffer scan_out_buffer$index $previous [detach_output $out_port]] $out_port
}

# Scan enable on every flop
set enable [new_net scan_enable]
place_at_port [port_buffer scan_enable_buffer [port_net $scan_enable_port] $enable] $scan_enable_port
dict for {domain members} $flops {
  foreach inst $members { [$inst findITerm $scan_enable_pin] connect $enable }
}

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block, with
# thousands of loads (reset pins of the flops without a reset among them).
# Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]

# Electrical repair of the new nets, then legal placement
# Scan enable and test mode are constant under the functional case analysis,
# which repair_design skips, so the analysis is lifted while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect

# Chain report and definition
proc plain {name} { return [string map {\\ ""} $name] }
proc manhattan {a b} {
  lassign [center $a] x1 y1
  lassign [center $b] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set report [open build/scan/chains.rpt w]
puts $report [format "%-5s %-8s %6s %9s  %-44s %s" chain clock flops wire_um first last]
set definition {}
dict for {index entry} $chains {
  lassign $entry domain chain
  set length 0
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] { incr length [manhattan $a $b] }
  puts $report [format "%-5s %-8s %6d %9.0f  %-44s %s" $index $domain [llength $chain] [expr {$length / double($dbu)}] \
    [plain [[lindex $chain 0] getName]] [plain [[lindex $chain end] getName]]]
  set names [lmap inst $chain {format "\"%s\"" [plain [$inst getName]]}]
  lappend definition [format "    {\"chain\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\n     \"scan_enable\": \"%s\", \"length\": %d,\n     \"flops\": \[\n      %s\n     \]}" \
    $index $domain $index $index $scan_enable_port [llength $chain] [join $names ",\n      "]]
}
close $report
set json [open build/scan/chains.json w]
puts $json "{\n  \"design\": \"$design\",\n  \"shift_edge\": \"rising\",\n  \"order\": \"scan_in to scan_out\",\n  \"chains\": \[\n[join $definition ",\n"]\n  \]\n}"
close $json
puts [read [open build/scan/chains.rpt]]

report_design_area
write_db build/scan/$design.odb
