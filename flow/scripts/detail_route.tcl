# Naos-PPE fill and detailed route

source [file join [file dirname [info script]] load.tcl]

load_stage 5_1_grt
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
  error "5_1_grt holds no global routes"
}

# Fill the rows before routing
# Only plain fill cells are used: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route
set route_args [list -verbose 1 -output_drc $flow_dir/reports/route_drc.rpt -output_maze $flow_dir/reports/route_maze.log \
  -drc_report_iter_step 5]
detailed_route {*}$route_args

# Repair antennas the routed wires still break, then route again
# Diodes need free sites, so the fill comes out for the repair and goes back before routing.
for {set round 1} {$round <= 3 && [check_antennas -report_file $flow_dir/reports/antennas_route.txt]} {incr round} {
  puts "Antenna repair round $round"
  remove_fillers
  repair_antennas -iterations 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $flow_dir/reports/antennas_route.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

save_stage 5_2_route
