# Naos-PPE hold repair on the extracted wires of the routed database
# The repair stages before routing read hold on estimated wires, and a scan path between units
# can read over 0.1 ns kinder there than on its routed wires (runs/release_1_2.rst). Run W's
# sign-off found one such path 4.7 ps short in both modes, from port_read 2 to the SCD pin of
# ring_rd_en[2] in read_ctrl. This stage times the routed database as sign-off does, one corner
# and one mode a session on the extraction that the repair after routing wrote, and puts a delay
# cell ahead of every scan data pin whose hold slack is under the margin. Scan data inputs move
# only at the shift rate, so the cell costs no functional setup. An endpoint of another kind under
# the margin gets a delay cell too if its setup slack at the slow corner, timed the same way in
# each mode, leaves the room below for the cell's delay (about 0.2 to 0.35 ns at the slow corner
# with one register as its load); otherwise the stage stops. Run Y met such an endpoint, the
# D pin of reg_wdata[0] in axil_slave at +20 ps, behind an AXI4-Lite input.

source [file join [file dirname [info script]] load.tcl]

set margin 0.025
set setup_room [expr {[info exists ::env(HOLD_ECO_SETUP_ROOM)] ? $::env(HOLD_ECO_SETUP_ROOM) : 1.0}]
set delay_master sg13g2_dlygate4sd1_1
set stage 5_3_reroute
set spef $flow_dir/reports/${stage}_check.spef

# List the endpoints under the margin, in a session of its own for one mode at the fast corner
if {[info exists ::env(HOLD_ECO_MODE)]} {
  set mode $::env(HOLD_ECO_MODE)
  define_corners fast
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $flow_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc constraints/naos_ppe_$mode.sdc
  read_spef $spef
  set stream [open $flow_dir/reports/hold_eco_$mode.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [get_full_name [$path pin]]
    puts $stream [format "%s\t%.4f" $pin [sta::time_sta_ui [$path slack]]]
    puts [format "%s: %s at %.4f ns" $mode $pin [sta::time_sta_ui [$path slack]]]
    incr count
  }
  close $stream
  puts "$mode: $count endpoints under $margin ns of fast hold slack"
  exit
}

# Time setup at the listed pins, in a session of its own for one mode at the slow corner
if {[info exists ::env(HOLD_ECO_SETUP_MODE)]} {
  set mode $::env(HOLD_ECO_SETUP_MODE)
  define_corners slow
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_db $flow_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc constraints/naos_ppe_$mode.sdc
  read_spef $spef
  set stream [open $flow_dir/reports/hold_eco_pins.txt]
  set pins [split [string trim [read $stream]] \n]
  close $stream
  set stream [open $flow_dir/reports/hold_eco_setup_$mode.txt w]
  foreach pin $pins {
    set paths [find_timing_paths -path_delay max -to [get_pins $pin]]
    if {[llength $paths]} {
      set slack [format %.4f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } else {
      set slack none
    }
    puts $stream "$pin\t$slack"
    puts "$mode: $pin setup slack $slack ns at the slow corner"
  }
  close $stream
  exit
}

if {![file exists $spef]} {
  error "$spef is missing: the repair after routing writes it"
}
set endpoints {}
foreach mode {func shift} {
  exec env HOLD_ECO_MODE=$mode openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    [info script] >@ stdout 2>@ stderr
  set stream [open $flow_dir/reports/hold_eco_$mode.txt]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] pin slack
    dict set endpoints $pin $slack
  }
  close $stream
}

load_stage $stage
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Endpoints other than scan data pins need setup room for the delay cell in both modes
set others [lsort [lsearch -all -inline -not -regexp [dict keys $endpoints] {/SCD$}]]
if {[llength $others]} {
  set stream [open $flow_dir/reports/hold_eco_pins.txt w]
  puts $stream [join $others \n]
  close $stream
  foreach mode {func shift} {
    exec env HOLD_ECO_SETUP_MODE=$mode openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
      [info script] >@ stdout 2>@ stderr
    set stream [open $flow_dir/reports/hold_eco_setup_$mode.txt]
    foreach line [split [string trim [read $stream]] \n] {
      lassign [split $line \t] pin slack
      if {$slack eq "none" || $slack < $setup_room} {
        error "$pin has [format %.4f [dict get $endpoints $pin]] ns of hold slack and $slack ns of\
          setup slack in $mode at the slow corner, under the $setup_room ns that a delay cell needs"
      }
    }
    close $stream
  }
}

set pins {}
dict for {name slack} $endpoints {
  if {![regexp {^(.*)/([^/]+)$} $name -> cell pin_name]} {
    error "no pin in the endpoint name $name"
  }
  # The database keeps the brackets of bus names escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  if {$inst eq "NULL"} {
    error "no cell $cell in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $cell"
  }
  lappend pins $iterm
}
puts "Pins under $margin ns of hold slack: [llength $pins], [llength $others] of them not scan data pins"

if {[llength $pins]} {
  remove_fillers
  global_route -start_incremental
  set added {}
  set touched {}
  set index 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    set name hold_eco_[incr index]
    set output [add_driver_cell $name $delay_master [location_um $inst] $net [list $iterm]]
    dict set touched [$output getName] $output
    lappend added $name
    puts "[$inst getName]/[[$iterm getMTerm] getName]: $delay_master $name ahead of it"
  }

  # A delay cell ahead of an SRAM input takes the pin to a new net, which needs a diode of its own
  # The diodes go on free sites and stay where they are put while the delay cells are legalized.
  foreach diode [place_macro_diodes sram_diode_hold] {
    set net [[$diode findITerm A] getNet]
    dict set touched [$net getName] $net
  }

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added [$inst getName]] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_hold_eco.rpt

  # Route the touched nets again
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -verbose 1 -output_drc $flow_dir/reports/hold_eco_drc.rpt
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

# Stop on any antenna violation or open net that the new wires leave
if {[check_antennas -report_file $flow_dir/reports/antennas_hold_eco.txt]} {
  error "antenna violations after the hold repair, see reports/antennas_hold_eco.txt"
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the hold repair"
}

save_stage 5_4_hold_eco
