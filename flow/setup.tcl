# Run-time kit copy for the flow
source flow/settings.tcl

set source $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file delete -force $kit_dir
file mkdir $kit_dir/lef $kit_dir/lib $kit_dir/gds

# Technology and standard cells
file copy $source/sg13g2_stdcell/lef/sg13g2_tech.lef $kit_dir/lef
file copy $source/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit_dir/lef
file copy $source/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit_dir/gds

# The cell Liberty comes from the OpenROAD platform, the release that sign-off
# times with. The libs.ref release gives each input pin a capacitance range,
# and the timer loads late paths with its upper end (about 9% over nominal).
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner [dict keys $corners] {
  file copy $cell_liberty/sg13g2_stdcell_[dict get $corners $corner cells].lib $kit_dir/lib
}

# SRAM release
# The release withdraws the 2048x64 single-port macro. It is left out of the
# macro list here, so that an instance of it fails synthesis and every later stage.
set macros {}
foreach lef [lsort [glob $source/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name in $withdrawn_macros} continue
  file copy $lef $kit_dir/lef
  file copy $source/sg13g2_sram/gds/$name.gds $kit_dir/gds
  foreach corner [dict keys $corners] {
    file copy $source/sg13g2_sram/lib/${name}_[dict get $corners $corner macros].lib $kit_dir/lib
  }
  lappend macros $name
}

set list [open $kit_dir/macros.txt w]
puts $list [join $macros \n]
close $list
puts "kit: [llength $macros] macros in $kit_dir, withdrawn: $withdrawn_macros"
