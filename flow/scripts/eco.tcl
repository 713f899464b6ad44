# Naos-PPE repair on the routed layout

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] timing_figures.tcl]

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires at both corners
# The kit's extraction rules are nominal. Capacitance is scaled by 1.12 for the slow corner and by
# 0.88 for the fast one, and each via cut gets the kit's resistance.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc extract_corners {name} {
  global rules flow_dir
  foreach {corner scale} {slow 1.12 fast 0.88} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -gndc_factor $scale -cc_factor $scale
    write_spef $flow_dir/${name}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
}
extract_corners 5_2_route
report_slack_figures "on the routed wires"

# Note the placement, the masters and the pins of every net ahead of the edits
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

remove_fillers
global_route -start_incremental
set rtl_gates [rtl_clock_gates]
foreach gate $rtl_gates {
  $gate setDoNotTouch 0
}

# Drive the SRAMs' tied pins through a buffer
# A tie cell is a weak driver: with eight SRAM pins and their wire it gave edges of over 2 ns,
# against the SRAMs' limit of 0.595 ns.
set tie_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL"} continue
  set loads [net_loads $net]
  set macro_loads 0
  foreach iterm $loads {
    incr macro_loads [[[$iterm getInst] getMaster] isBlock]
  }
  if {!$macro_loads} continue
  add_driver_cell tie_buffer_[incr tie_buffers] sg13g2_buf_2 [centroid $loads] $net $loads
}
puts "Buffers added behind tie cells: $tie_buffers"

# Give far clock sinks a buffer of their own
# Where a tree's branch point fell on an SRAM, legalization moved its buffer into the next channel,
# up to 500 um from registers that it drives directly.
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [net_loads $net]
  set branches 0
  foreach iterm $loads {
    incr branches [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]
  }
  if {$branches} continue
  lassign [location_um [$driver getInst]] x y
  lassign [centroid $loads] cx cy
  if {abs($cx - $x) + abs($cy - $y) < 200.0} continue
  add_driver_cell clock_near_[incr clock_buffers] sg13g2_buf_8 [list $cx $cy] $net $loads CLOCK
}
puts "Clock buffers added near far sinks: $clock_buffers"

# Repair slew, capacitance, setup and hold on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75
foreach gate $rtl_gates {
  $gate setDoNotTouch 1
}

# Legalize the new and resized cells alone
# Left free, the legalizer moved cells by up to 291 um to make room, and the router then diverged
# on the 3,896 nets that it had to route again. Unchanged cells are locked while it runs.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places [$inst getName]]} continue
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict get $places [$inst getName]] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Cells held in place while legalizing: [llength $locked]"
check_placement -verbose

# Clear the wires of every net whose cells moved or were resized, or whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set now [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now} {
    dict set touched [$net getName] $net
  }
}

# Route every signal net again from its guides
# Routing only the changed nets diverged in three trials (up to 511,059 violations after the first
# pass, with or without the unchanged cells locked), while the main flow's full route from its
# guides converges. Every signal net loses its wires, and the guides of the incremental global
# route stand.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "Nets changed by the repair: [dict size $touched], nets routed again: $cleared"

# Route
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -verbose 1 -output_drc $flow_dir/reports/eco_drc.rpt]
detailed_route {*}$route_args

# Route again the nets that the router leaves in violation
# Wires read back from the database can break spacing where nothing changed: a trial that changed
# no cell kept 1,386 Metal1 and Metal2 spacing errors through two passes, since the router does not
# rip up wires that it did not lay itself. The nets named in its report lose their wires and are
# routed again.
proc violating_nets {report} {
  set stream [open $report]
  set names {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
  close $stream
  dict keys $names
}
for {set round 1} {$round <= 3} {incr round} {
  set names [violating_nets $flow_dir/reports/eco_drc.rpt]
  if {![llength $names]} break
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "Route round $round: $cleared nets in violation routed again"
  detailed_route {*}$route_args
}

# Repair antennas the new wires break, then route again
for {set round 1} {$round <= 3 && [check_antennas -report_file $flow_dir/reports/antennas_eco.txt]} {incr round} {
  puts "Antenna repair round $round"
  remove_fillers
  repair_antennas -iterations 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $flow_dir/reports/antennas_eco.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Time the result on freshly extracted wires
extract_corners 5_3_eco
report_slack_figures "after the repair on the routed wires" $flow_dir/reports/timing_eco.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_eco_hold.rpt
report_design_area

save_stage 5_3_eco
