# Naos-PPE global route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] timing_figures.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

load_stage 4_2_cts_repair
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Route signals and clocks on Metal2 to Metal5
# Less capacity on Metal2 and Metal3 keeps the detailed router out of the crowded lower layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
estimate_routed_parasitics
report_slack_figures "at global route"

# Repair with the routed parasitics and route the changed nets again
# The RTL clock gates and the spare gates are released while the resizer runs, as in the repair after the trees.
set rtl_gates [concat [rtl_clock_gates] [spare_gates]]
foreach gate $rtl_gates {
  $gate setDoNotTouch 0
}
# Run C left four ring SRAM address pins at 0.719 ns of slew (limit 0.595) and two read_ctrl
# drivers at 345 fF (limit 300) at sign-off. The flow read 0.644 ns at the worst pin on its own
# final extraction: a buf_8 drove 0.335 pF over about 1.5 mm of wire. Margins of 20% on slew and
# capacitance, a wire length limit of 800 um, and a second pass after the hold repair, whose
# buffers load the nets again, leave room for the step to the routed wires.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
set_cfg_setup_latency
repair_timing -setup -repair_tns 100 -max_utilization 75

# Take out chains of repair buffers and repair again without new buffers
if {[remove_rebuffer_chains 4] > 0} {
  repair_timing -setup -repair_tns 100 -max_utilization 75 -skip_buffering
}
release_cfg_setup_latency
add_sram_hold_margin 0.15
add_shift_input_hold
set_cfg_hold_latency
repair_timing -hold -hold_margin 0.03 -max_utilization 75
release_cfg_hold_latency
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
global_route -start_incremental

detailed_placement

# Put a diode beside each SRAM clock pin, each gate that an SRAM drives, and any SRAM input whose
# net the repairs changed, on the free sites nearest to the pin, once the repairs are done
place_macro_diodes sram_diode_grt
global_connect
check_macro_diodes $flow_dir/reports/sram_diodes_grt.txt
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
estimate_routed_parasitics

# Repair antennas with diodes and jumpers
repair_antennas -iterations 5
check_placement -verbose
foreach gate $rtl_gates {
  $gate setDoNotTouch 1
}
check_antennas -report_file $flow_dir/reports/antennas_grt.txt
estimate_routed_parasitics

report_slack_figures "after repair at global route" $flow_dir/reports/timing_grt.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_grt_hold.rpt
report_design_area

save_stage 5_1_grt
