# Synthesis: flat, mapped to the slow corner, register names kept
source flow/settings.tcl
yosys -import

set out build/synth
set slow [dict get $corners slow]
set cell_lib $kit_dir/lib/sg13g2_stdcell_[dict get $slow cells].lib
set macro_libs {}
set stat_flags [list -liberty $cell_lib]
foreach name [split [string trim [read [open $kit_dir/macros.txt]]] \n] {
  lappend macro_libs $kit_dir/lib/${name}_[dict get $slow macros].lib
  lappend stat_flags -liberty [lindex $macro_libs end]
}

# Kit cells and macros as black boxes
yosys read_liberty -lib $cell_lib
foreach lib $macro_libs { yosys read_liberty -lib $lib }

yosys read_slang --threads $threads --top $design {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design

# Generic synthesis
yosys synth -top $design -flatten
yosys opt_clean -purge

# Name each register after the signal it holds, one bit each, before mapping
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*
set dont_use_flags {}
foreach cell $dont_use_cells { lappend dont_use_flags -dont_use $cell }
yosys dfflibmap -liberty $cell_lib {*}$dont_use_flags
yosys opt

# Logic
yosys abc -liberty $cell_lib -D $clock_period_ps {*}$dont_use_flags
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys opt_clean -purge
yosys insbuf -buf {*}$plain_buffer
yosys check -assert

yosys tee -o $out/cells.rpt stat {*}$stat_flags
yosys write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
