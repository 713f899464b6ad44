# Naos-PPE timing repair and detailed placement

source [file join [file dirname [info script]] load.tcl]

load_stage 3_4_scan_stitch
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]

# Hold the clock gates that the RTL instantiates through clock_gate
set rtl_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [string match */u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend rtl_gates [$inst getName]
  }
}
foreach gate {u_root_gate u_cfg_gate u_slow_gate} {
  if {"u_clock_reset/$gate/u_cell" ni $rtl_gates} {
    error "trunk gate u_clock_reset/$gate is missing, found: $rtl_gates"
  }
}
puts "RTL clock gates held: [llength $rtl_gates]"

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_database
estimate_parasitics -placement

# Report setup at the slow corner for each clock
set report [open $flow_dir/reports/timing_place.txt w]
foreach clock {clk_core clk_cfg rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set worst [find_timing_paths -path_group $clock -corner slow -group_path_count 1]
  if {![llength $worst]} {
    error "no setup path is captured by $clock"
  }
  dict set worst_slack $clock [sta::time_sta_ui [$worst slack]]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack]}]
  }
  set line [format "%-10s WNS %8.3f ns  TNS %10.3f ns" $clock [dict get $worst_slack $clock] [sta::time_sta_ui $total]]
  puts $report $line
  puts $line
}
set line [format "clk_core target of -0.43 ns: %s" [expr {[dict get $worst_slack clk_core] >= -0.43 ? "met" : "missed"}]]
puts $report $line
puts $line
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_place_paths.rpt
report_design_area

save_stage 3_5_place_dp
