# Power of a stage's database on the bench workload, at typical
# Reads the activity and port loads of the last sign-off run. Without a SPEF
# the wires are estimated from the placement, as the flow does.
# env: POWER_ODB, POWER_SPEF (may be empty), POWER_ACTIVITY, POWER_PORTS, POWER_OUT
source flow/settings.tcl
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(POWER_ODB)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Gate copies that the workload's netlist did not have take their gate's activity
set copies 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne "sg13g2_slgcp_1"} continue
  set name [string map {\\ {} / .} [get_full_name $inst]]
  if {[info exists ::so::activity($name.GCLK)]} continue
  regsub {_copy[0-9]+$} $name {} gate
  if {![info exists ::so::activity($gate.GCLK)]} continue
  sta::set_power_pin_activity [get_pins [get_full_name $inst]/GCLK] {*}$::so::activity($gate.GCLK)
  incr copies
}
puts "gate copies given their gate's activity: $copies"

# With POWER_CLOCK_ONLY set, only the registers' clock pins switch, so their
# internal power is what their clock pins draw
if {[info exists ::env(POWER_CLOCK_ONLY)]} {
  foreach inst [get_cells -hierarchical *] {
    if {![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] ne "CLK"} { sta::set_power_pin_activity $pin 0 0 }
    }
  }
}

report_power
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
