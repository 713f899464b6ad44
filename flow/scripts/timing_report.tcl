# Naos-PPE timing at one corner in one mode

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] timing_figures.tcl]

# Load one corner only
# With both corners in one session a generated clock gets one source latency for both, which
# misstates every path into or out of clk_cfg.
set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
puts "Reading $::env(REPORT_ODB)"
read_db $::env(REPORT_ODB)

# Read the mode's constraints with the trees built
set ::clock_tree_built 1
read_sdc constraints/naos_ppe_$mode.sdc
source $::env(PLATFORM_PATH)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set name [file rootname [file tail $::env(REPORT_ODB)]]_${mode}_$corner
report_slack_figures "of $name" $flow_dir/reports/timing_$name.txt [list $corner]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $flow_dir/reports/timing_${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $flow_dir/reports/timing_${name}_hold.rpt
