# Antennas left after the ECO rounds: diodes and an incremental detailed route
source flow/common.tcl
source flow/backend.tcl
set_thread_count $backend_threads

read_db build/eco2/$design.odb
set out build/antenna
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Repair rounds
# Each ECO round reroutes every net and then gives antennas two rounds, which
# left one net over on eco2-14 (u_reader.e1_count[1], Metal2 ratio 477 against
# 200 at a flop's D pin). Here only the nets that the diodes touch are routed
# again, so a few more rounds cost minutes.
remove_fillers
set route_options [list -output_drc $out/drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1]
set antenna_rounds 6
set rounds 0
while {$rounds < $antenna_rounds && [set nets [check_antennas]] > 0} {
  incr rounds
  puts "antenna round $rounds: $nets nets over"
  repair_antennas $antenna_diode -iterations 1
  detailed_route {*}$route_options
}
set nets [check_antennas -report_file $out/antennas.rpt]
puts "antenna nets over after $rounds rounds: $nets"
if {$rounds == 0} { close [open $out/drc.rpt w] }

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out/$design.odb
