# SRAM clock pin arrivals and the mean register clock arrival at the slow corner, for scripts/check_layout
source flow/common.tcl
source flow/backend.tcl

read_db $::env(LEAD_ODB)
read_kit_liberty slow

set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# Extraction reaches the timer only through SPEF, so it is written and read
# back, scaled to the slow corner's RC as the flow's own SPEF is.
set block [ord::get_db_block]
switch $::env(LEAD_PARASITICS) {
  spef {
    read_spef $::env(LEAD_SPEF)
  }
  extract {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} { utl::error FLW 90 "$::env(LEAD_ODB) has no routed net to extract" }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
    lassign [dict get $rc_scales slow] resistance capacitance
    adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
    write_spef $::env(LEAD_WORK)/slow.spef
    read_spef $::env(LEAD_WORK)/slow.spef
  }
  placement {
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
    estimate_parasitics -placement
  }
}
puts "PARASITICS $::env(LEAD_PARASITICS)"

# Arrivals midway between early and late, as sign-off takes the mean of the
# register clock pins (SRAMs and clock gates aside)
lassign [::clock_arrival::measure clk] clock pins means
if {[dict size $pins] == 0} { utl::error FLW 92 "no register clock pin on clk" }
puts [format "MEAN %d %.4f" [dict size $pins] [mean_clock_arrival clk slow]]

foreach sram [find_srams] {
  set vertex [lindex [[sta::find_pin "[$sram getName]/A_CLK"] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk slow]} { utl::error FLW 91 "no clock arrival at [$sram getName]/A_CLK" }
  puts [format "SRAM %s %.4f" [$sram getName] [sta::time_sta_ui [dict get $times clk slow]]]
}
