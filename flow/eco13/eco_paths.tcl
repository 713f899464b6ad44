# Worst slack at each endpoint that the ECO changes, at one corner in one mode

source [file join [file dirname [info script]] .. scripts load.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/naos_ppe_$mode.sdc

# Report each endpoint's worst setup and hold path
set stream [open $::env(ENDPOINTS)]
set endpoints [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
close $stream
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    puts "ENDPOINT $endpoint missing"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {![llength $paths]} {
      puts "ENDPOINT $endpoint $mode $corner $check untimed"
      continue
    }
    set path [lindex $paths 0]
    puts [format "ENDPOINT %s %s %s %s %.4f" $endpoint $mode $corner $check [sta::time_sta_ui [$path slack]]]
  }
}
