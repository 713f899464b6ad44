# Hold slack of the flow's repair session at sign-off's worst endpoints

source [file join [file dirname [info script]] .. flow scripts load.tcl]

# Read the stage with global route estimates, or the final database with its extraction
read_views
read_db $::env(GAP_ODB)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {[info exists ::env(GAP_SPEF)]} {
  read_spef $::env(GAP_SPEF)
  set source "extracted"
} else {
  if {![grt::have_routes]} {
    error "$::env(GAP_ODB) holds no global routes"
  }
  estimate_parasitics -global_routing
  set source "global route estimate"
}

# Add the repair's own constraints
add_sram_hold_margin 0.15
add_shift_input_hold

# Time each listed endpoint at the fast corner
set list [open $::env(GAP_ENDPOINTS)]
set out [open $::env(GAP_REPORT) w]
puts $out "# hold slack of the repair session ($source) at [file tail $::env(GAP_ODB)]"
set measured 0
foreach line [split [string trim [read $list]] \n] {
  lassign [split $line \t] mode endpoint
  set cell [get_cells -quiet $endpoint]
  if {[llength $cell]} {
    set pins [get_pins -of_objects $cell -filter "direction == input"]
  } else {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
      set pins [get_ports -quiet $endpoint]
    }
  }
  if {![llength $pins]} {
    error "endpoint $endpoint is not in the design"
  }
  set paths [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 100 -sort_by_slack]
  if {![llength $paths]} {
    error "no hold path ends at $endpoint"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts $out [format "%s\t%s\t%.4f" $mode $endpoint $slack]
  incr measured
}
close $list
close $out
puts "Hold slack at $measured endpoints written to $::env(GAP_REPORT)"
