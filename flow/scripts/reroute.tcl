# Naos-PPE re-route of nets that extraction leaves open

source [file join [file dirname [info script]] load.tcl]

# List the loaded nets that a stage's extraction leaves without full parasitics
# OpenRCX can leave a branch of a connected wire out of the net's resistor network (run F left
# B_DIN[24] of a ring SRAM off its tie net, where the branch started mid-segment on Metal2), and
# sign-off then reads the net as open. Extraction rewrites the wires of the database it reads,
# so it runs in a session of its own, which this script starts with REROUTE_EXTRACT set.
if {[info exists ::env(REROUTE_EXTRACT)]} {
  set stage $::env(REROUTE_EXTRACT)
  read_views
  read_db $flow_dir/$stage.odb
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $flow_dir/reports/${stage}_check.spef
  read_spef $flow_dir/reports/${stage}_check.spef

  # Read the drivers without parasitics or with part of them
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  puts "Drivers without parasitics: $unannotated, with part of them: $partial"

  # Keep the nets that have loads
  # Unused SRAM outputs and clock tree dummy loads drive nets without loads, which carry no wire.
  set names {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq "" || ![llength [sta::net_load_pins $net]]} continue
    lappend names [get_full_name $net]
  }
  set stream [open $flow_dir/reports/${stage}_open_nets.txt w]
  puts $stream [join [lsort -unique $names] \n]
  close $stream
  puts "Loaded nets without full parasitics: [llength [lsort -unique $names]]"
  exit
}

# Extract a saved stage in a session of its own and read back its open nets
proc open_nets {stage} {
  global flow_dir
  exec env REROUTE_EXTRACT=$stage openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    [file join $::flow_scripts reroute.tcl] >@ stdout 2>@ stderr
  set stream [open $flow_dir/reports/${stage}_open_nets.txt]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $names ""]
}

load_stage 5_2_route
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Take the trees' non-default rules off
# Read back from the database, the clock wires break the rules' doubled spacing at the Metal1 rails
# and beside other nets on Metal2, which the router did not count when it laid them. With the
# rules on, the router reported 1,312 such violations on run F after its first pass. The wires
# stay as laid, and the kit's own spacing holds for them.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "Non-default rules taken off $rules nets"
set route_args [list -verbose 1 -output_drc $flow_dir/reports/reroute_drc.rpt]

# Route the open nets again until extraction reads every net whole
for {set round 1} {1} {incr round} {
  save_stage 5_3_reroute
  set names [open_nets 5_3_reroute]
  puts "Round $round: [llength $names] nets read as open[expr {[llength $names] ? ": [join $names {, }]" : ""}]"
  if {![llength $names]} break
  if {$round > 3} {
    error "extraction still reads [llength $names] nets as open after three routes"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
  check_antennas -report_file $flow_dir/reports/antennas_reroute.txt
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
}
