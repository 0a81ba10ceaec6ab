# Final views: database, netlists, DEF, GDS, abstract, parasitics and timing models
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_threads

# The routed database, or the ECO round's when FINAL_FROM=eco
set source_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
set out build/final

# Timing model of one corner
# Each corner is written in a session of its own: with several corners
# loaded, a model takes the slow clock-to-output at the fast corner too.
if {[info exists ::env(MODEL_CORNER)]} {
  set corner $::env(MODEL_CORNER)
  read_db $out/$design.odb
  read_kit_liberty [list $corner]
  set ::clock_tree_built 1
  read_sdc_strict constraints/func.sdc
  read_spef $out/$design.$corner.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]]
  set slews [lsort -real -decreasing -index 0 [lmap pin $clock_pins {list [get_property $pin slew_max] [get_full_name $pin]}]]
  set report [open $out/clock_slew_$corner.rpt w]
  puts $report [format "%s: clock pin slew at most %.3f ns (%s), %d pins" $corner {*}[lindex $slews 0] [llength $clock_pins]]
  close $report
  exit
}

read_stage $source_stage {slow fast typ}
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set block [ord::get_db_block]

# A net named like an instance makes the SPEF ambiguous
set instance_names {}
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} { utl::error FLW 61 "net [$net getName] is named like an instance" }
}

# Database, netlists, DEF, constraints
write_db $out/$design.odb
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pwr.v
write_def $out/$design.def
write_sdc $out/$design.sdc
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Scan chains
# Each chain is traced back from its scan_out port, through buffers and delay
# cells, and must hold the flops of the chain definition in their order.
set channel [open build/scan/chains.json]
set expected {}
foreach line [split [read $channel] \n] {
  if {[regexp {"chain": (\d+)} $line -> index]} { dict set expected $index {} }
  if {[regexp {^\s+"([^"]+)",?$} $line -> flop]} { dict lappend expected $index $flop }
}
close $channel
set report [open $out/chains.rpt w]
dict for {index flops} $expected {
  set traced {}
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {[set flop [register_driving $net]] ne ""} {
    set traced [linsert $traced 0 [string map {\\ ""} [$flop getName]]]
    set net [[$flop findITerm $scan_data_pin] getNet]
    if {[llength $traced] > [llength $flops]} break
  }
  set source [port_driving $net]
  set enable [lsort -unique [lmap name $flops {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set driver [port_driving [[$inst findITerm $scan_enable_pin] getNet]]
    expr {$driver eq "" ? "none" : [$driver getName]}
  }]]
  set verdict [expr {$traced eq $flops && $source ne "" && [$source getName] eq "scan_in\[$index\]" && $enable eq [list $scan_enable_port] ? "ok" : "DIFFERS"}]
  puts $report [format "chain %d: %d flops traced, %d defined, scan enable %s: %s" $index [llength $traced] [llength $flops] $enable $verdict]
  if {$verdict ne "ok"} { utl::error FLW 60 "scan chain $index in the layout differs from its definition" }
}
close $report

# GDS
# KLayout reads the DEF with the kit's LEFs and layer map, and the cells and
# the SRAM come from their own GDS. The technology file is a run-time copy.
set lefs [list [file normalize $kit_dir/lef/sg13g2_tech.lef] [file normalize $kit_dir/lef/sg13g2_stdcell.lef]]
foreach name [kit_macros] { lappend lefs [file normalize $kit_dir/lef/$name.lef] }
set channel [open $klayout_tech]
set tech [read $channel]
close $channel
regsub {<lef-files>[^<]*</lef-files>} $tech [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] tech
regsub {<map-file>[^<]*</map-file>} $tech "<map-file>[file normalize $layer_map]</map-file>" tech
set channel [open $out/$design.lyt w]
puts -nonewline $channel $tech
close $channel
set gds_files [list [file normalize $kit_dir/gds/sg13g2_stdcell.gds]]
foreach name [kit_macros] { lappend gds_files [file normalize $kit_dir/gds/$name.gds] }
set channel [open $out/stream.py w]
puts $channel {import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
placed = {instance.cell_index for instance in result.top_cell().each_inst()}
empty = [result.cell(index).name for index in placed if result.cell(index).is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
labels = sum(1 for layer in result.layer_indexes()
             for shape in result.top_cell().shapes(layer).each(pya.Shapes.STexts))
result.write(gds_file)
print(f"stream: {len(list(result.each_cell()))} cells, {labels} labels in the top cell")
for name in empty:
    print(f"stream: cell {name} has no layout")
for name in orphans:
    print(f"stream: cell {name} is not placed")
sys.exit(1 if empty or orphans else 0)}
close $channel
exec klayout -zz -rd tech_file=[file normalize $out/$design.lyt] \
  -rd def_file=[file normalize $out/$design.def] -rd design=$design \
  -rd gds_files=[join $gds_files " "] -rd gds_file=[file normalize $out/$design.gds] \
  -r $out/stream.py >@ stdout 2>@ stderr

# Parasitics
# One extraction at nominal, scaled to the slow and fast corners as sign-off
# scales its own (capacitance 12% either way).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_corner_spefs {slow fast typ} $out/$design
read_parasitics [dict create slow $out/$design.slow.spef fast $out/$design.fast.spef typ $out/$design.typ.spef]

# Figures
set report [open $out/final.rpt w]
foreach corner {slow fast} {
  puts $report [format "func %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
puts [read [open $out/final.rpt]]
report_design_area
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 > $out/timing.rpt
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt

# Timing models
foreach corner {slow fast typ} {
  exec env MODEL_CORNER=$corner FINAL_FROM=$source_stage openroad -exit flow/final.tcl >@ stdout 2>@ stderr
}
set report [open $out/final.rpt a]
foreach corner {slow fast typ} {
  set channel [open $out/clock_slew_$corner.rpt]
  puts -nonewline $report [read $channel]
  close $channel
}
close $report
puts [read [open $out/final.rpt]]
