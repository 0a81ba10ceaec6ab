# Run-time kit copy for the flow
source flow/settings.tcl

set source $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file delete -force $kit_dir
file mkdir $kit_dir/lef $kit_dir/lib $kit_dir/gds

# Technology and standard cells
file copy $source/sg13g2_stdcell/lef/sg13g2_tech.lef $kit_dir/lef
file copy $source/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit_dir/lef
file copy $source/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit_dir/gds

# The cell Liberty is the kit's libs.ref release, which sign-off times with.
# It gives each input pin a capacitance range, and the timer loads late paths
# with the upper end and early paths with the lower end.
set cell_liberty $source/sg13g2_stdcell/lib
# Sign-off counts no antenna diode as a load (route-10: place10536/X drove 7
# cells and 8 diodes, and sign-off read a fanout of 7), so the copy gives the
# diode's pin a fanout load of 0. Otherwise every repair after antenna repair
# buffers nets that the router gave several diodes.
foreach corner [dict keys $corners] {
  set file $kit_dir/lib/sg13g2_stdcell_[dict get $corners $corner cells].lib
  set channel [open $cell_liberty/[file tail $file]]
  set text [read $channel]
  close $channel
  set cell [string first "cell (sg13g2_antennanp)" $text]
  set pin [string first "pin (A) \{" $text $cell]
  if {$cell < 0 || $pin < 0} { error "no pin A of sg13g2_antennanp in [file tail $file]" }
  set end [expr {$pin + [string length "pin (A) \{"]}]
  set text "[string range $text 0 $end-1]\n      fanout_load : 0;[string range $text $end end]"
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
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
