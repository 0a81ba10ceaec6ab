# Placement: global, electrical repair, legal
source flow/common.tcl

read_stage pdn
read_sdc_strict constraints/func.sdc
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells

# Port buffers, placed with the rest
buffer_ports -inputs -outputs

# Reset nets
# Timing-driven placement buffers nets as it goes; the reset nets are kept
# from it and get their trees once the cells have places.
source flow/reset_tree.tcl
set reset_nets [find_reset_nets $reset_tree_min_loads]
if {[llength $reset_nets] == 0} { utl::error FLW 30 "no reset net found" }
foreach item $reset_nets { set_dont_touch [get_nets [[lindex $item 0] getName]] }

# Global placement
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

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
