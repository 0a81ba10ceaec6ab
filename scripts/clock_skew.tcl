# Clock arrivals of one corner, for scripts/clock_skew
source flow/common.tcl
source flow/backend.tcl

set corner $::env(SKEW_CORNER)
read_db $::env(SKEW_DB)
read_kit_liberty $corner
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc

# Parasitics
set block [ord::get_db_block]
switch $::env(SKEW_PARASITICS) {
  spef {
    read_spef $::env(SKEW_SPEF)
  }
  extract {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} { utl::error FLW 95 "$::env(SKEW_DB) has no routed net to extract" }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    lassign [dict get $rc_scales $corner] resistance capacitance
    adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
    set spef $::env(SKEW_WORK)/$corner.spef
    write_spef $spef
    read_spef $spef
  }
  placement {
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
    estimate_parasitics -placement
  }
}
puts "PARASITICS $::env(SKEW_PARASITICS) $corner"

# Arrival midway between early and late, as sign-off takes it for the mean
proc ns {seconds} { return [sta::time_sta_ui $seconds] }
proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock]} { return "" }
  return [ns [lindex [dict values [dict get $times $clock]] 0]]
}

# A built tree has buffers on its clock nets
set tree_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} { incr tree_buffers }
}
puts "TREE $tree_buffers"

# Database names escape brackets, the timer's don't
proc plain {name} { return [string map {\\ ""} $name] }

# Register clock pins of each clock, SRAMs aside
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $latencies] == 0} { utl::error FLW 96 "no register clock pin has a propagated clock arrival" }
set register_arrival {}
dict for {clock pins} $latencies {
  set sum 0.0
  set least {}
  set most {}
  dict for {pin corners} $pins {
    set time [ns [lindex [dict values $corners] 0]]
    set name [plain [get_full_name $pin]]
    dict set register_arrival $name [list $clock $time]
    set sum [expr {$sum + $time}]
    if {$least eq "" || $time < [lindex $least 0]} { set least [list $time $name] }
    if {$most eq "" || $time > [lindex $most 0]} { set most [list $time $name] }
  }
  puts [format "SPREAD %s %d %.4f %.4f %s %.4f %s" $clock [dict size $pins] [expr {$sum / [dict size $pins]}] \
    {*}$least {*}$most]
}

# Launch-capture skew between registers of one clock
# Each net gets the earliest and latest clock arrival of the registers that
# reach it through logic. Scan inputs are left out, because scan enable is
# held low in this mode, and so are SRAM outputs, whose clocks lead on purpose.
proc launches {net} {
  global reach register_arrival
  set key [$net getId]
  if {[dict exists $reach $key]} { return [dict get $reach $key] }
  dict set reach $key {}
  set found {}
  set driver [net_driver $net]
  if {$driver ne "" && [$net getSigType] ni {CLOCK POWER GROUND}} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $inst]} {
      set pin [plain "[$inst getName]/CLK"]
      if {[dict exists $register_arrival $pin]} {
        lassign [dict get $register_arrival $pin] clock time
        dict set found $clock [list $time $pin $time $pin]
      }
    } elseif {![$master isBlock] && [$master getName] ne $::clock_gate_master} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        dict for {clock span} [launches [$iterm getNet]] {
          if {![dict exists $found $clock]} { dict set found $clock $span; continue }
          lassign [dict get $found $clock] least least_pin most most_pin
          lassign $span early early_pin late late_pin
          if {$early < $least} { set least $early; set least_pin $early_pin }
          if {$late > $most} { set most $late; set most_pin $late_pin }
          dict set found $clock [list $least $least_pin $most $most_pin]
        }
      }
    }
  }
  dict set reach $key $found
  return $found
}
set reach {}
set skews {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set capture [plain "[$inst getName]/CLK"]
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || ![dict exists $register_arrival $capture]} continue
  lassign [dict get $register_arrival $capture] clock time
  set span [launches [$data getNet]]
  if {![dict exists $span $clock]} continue
  lassign [dict get $span $clock] early early_pin late late_pin
  dict incr paths $clock
  set late_skew [expr {$late - $time}]
  set early_skew [expr {$early - $time}]
  if {![dict exists $skews $clock late] || $late_skew > [lindex [dict get $skews $clock late] 0]} {
    dict set skews $clock late [list $late_skew $late_pin $capture]
  }
  if {![dict exists $skews $clock early] || $early_skew < [lindex [dict get $skews $clock early] 0]} {
    dict set skews $clock early [list $early_skew $early_pin $capture]
  }
}
dict for {clock sides} $skews {
  foreach side {late early} {
    puts [format "SKEW %s %s %d %.4f %s %s" $clock $side [dict get $paths $clock] {*}[dict get $sides $side]]
  }
}

# Gated subtrees, found from each clock gate's master
proc subtree {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[subtree [$output getNet] [expr {$depth + 1}]]
    } else {
      lappend found [list [plain "[$inst getName]/[[$iterm getMTerm] getName]"] $depth]
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set gate [plain [$inst getName]]
  set sinks [subtree [[$inst findITerm GCLK] getNet] 0]
  set depth [tcl::mathfunc::max 0 {*}[lmap sink $sinks {lindex $sink 1}]]
  set times {}
  foreach sink $sinks {
    if {![dict exists $register_arrival [lindex $sink 0]]} continue
    lassign [dict get $register_arrival [lindex $sink 0]] clock time
    lappend times $time
  }
  if {[llength $times] == 0} continue
  puts [format "GATE %s %s %d %d %.4f %.4f %.4f %.4f" $gate $clock [llength $times] $depth \
    [arrival $gate/CLK $clock] [arrival $gate/GCLK $clock] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
puts DONE
