# Worst slack of one database at one corner in one mode

source [file join [file dirname [info script]] .. scripts load.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_ODB)

# Read the parasitics ahead of the SDC, whose port delays follow the clock arrivals
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/naos_ppe_$mode.sdc

# Print the worst path of each check with its endpoint
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
  if {![llength $paths]} {
    error "no $check path at $corner in $mode"
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [$path pin]]
  puts [format "WORST %s %s %s %.4f %s" $mode $corner $check [sta::time_sta_ui [$path slack]] $endpoint]
}
