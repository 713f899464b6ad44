# Naos-PPE final database of the metal-only ECO

source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join [file dirname [info script]] .. scripts clock_figures.tcl]

load_stage 5_5_spares
global_connect
check_placement -verbose

# Check the antenna rules on the new branches, which no diode can mend
if {[check_antennas -report_file $flow_dir/reports/antennas_eco.txt]} {
  error "antenna violations on the ECO's wires, see $flow_dir/reports/antennas_eco.txt"
}

# Write the database, the DEF and the netlist ahead of extraction
save_stage final
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $flow_dir/final.v

# Extract with the kit's rules and via cut resistances, as the 1.0 chain does
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/final.spef

create_tree_clocks
read_spef $flow_dir/final.spef
set_propagated_clock [all_clocks]
check_clock_fanout
report_clock_trees $flow_dir/reports/clock_trees_final.txt
