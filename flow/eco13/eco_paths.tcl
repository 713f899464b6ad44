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

# Slew, capacitance and fanout limits of the whole block at this corner (the only one loaded), for the
# rounds to compare with the start
if {[info exists ::env(ELECTRICAL)] && $::env(ELECTRICAL) ne ""} {
  set file $::env(ELECTRICAL)
  file delete $file
  foreach {kind flag} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    set out [open $file a]
    puts $out "SECTION $kind"
    close $out
    report_check_types $flag -violators -digits 4 -no_line_splits >> $file
  }
  set out [open $file a]
  puts $out "SECTION end"
  close $out
}
