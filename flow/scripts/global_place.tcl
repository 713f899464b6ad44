# Naos-PPE global placement

source [file join [file dirname [info script]] load.tcl]

load_stage 2_5_power_grid
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Report the utilization at the start of placement
set block [ord::get_db_block]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $placed_area / (double([$core dx]) * [$core dy])}]
puts [format "Utilization at the start of placement: %.1f%%" $utilization]
set report [open $flow_dir/reports/utilization.txt w]
puts $report [format "utilization at the start of placement (%%): %.1f" $utilization]
close $report

# Place
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement

check_database 0
report_worst_slack -max -digits 3

save_stage 3_3_place_gp
