# Standard-cell power of one activity window

# Read the libraries
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

# Read the design
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $::env(POWER_TOP)
}

# Read the constraints
set ::clock_tree_built [info exists ::env(POWER_PROPAGATED)]
read_sdc $::env(POWER_SDC)

# Estimate or read the parasitics
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} elseif {[file extension $design] eq ".odb"} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# Annotate the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -format json -digits 6 > $::env(POWER_REPORT)

# Rank the cells by their power in this window
# report_power -highest_power_instances stops in this OpenSTA (invalid command name), while the
# report of every instance comes sorted by total power.
if {[info exists ::env(POWER_RANKING)]} {
  report_power -instances [get_cells -hierarchical -filter "is_hierarchical == 0" *] -digits 6 \
    > $::env(POWER_RANKING)
}

puts "POWER_WINDOW_DONE"
