# Naos-PPE final database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

source [file join [file dirname [info script]] macro_diodes.tcl]

load_stage 5_6_antenna_eco
global_connect
check_placement -verbose

# Every SRAM input and every gate that an SRAM drives has a diode beside it
check_macro_diodes $flow_dir/reports/sram_diodes.txt

# Write the routed database, the DEF for streaming and the routed netlist
# Both are written ahead of extraction, which drops the router's patches from the database.
save_stage final
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $flow_dir/final.v

# Extract the routed wires with the kit's rules and via cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/final.spef

# Report the trees on the extracted wires
create_tree_clocks
read_spef $flow_dir/final.spef
set_propagated_clock [all_clocks]
check_clock_fanout
report_clock_trees $flow_dir/reports/clock_trees_final.txt
