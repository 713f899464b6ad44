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

# Print the worst path of each check in each path group, with its endpoint
# find_timing_paths reads -path_group as a list and drops names it does not know, and with none left
# it reports every group. Each name is therefore checked and passed as a list of one.
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
  if {![llength $paths]} {
    error "no $check path at $corner in $mode"
  }
  set groups [lmap clock [all_clocks] {get_name $clock}]
  lappend groups asynchronous {gated clock} {path delay}
  foreach group $groups {
    if {![sta::is_path_group_name $group]} continue
    set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group]]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    if {[get_clocks -quiet $group] ne "" && [get_name [$path target_clk]] ne $group} {
      error "the $check path of group $group ends on another clock"
    }
    set endpoint [get_full_name [$path pin]]
    puts [format "GROUP %s %s %s %s %.4f %s" $mode $corner $check [string map {" " _} $group] \
      [sta::time_sta_ui [$path slack]] $endpoint]
  }
}
