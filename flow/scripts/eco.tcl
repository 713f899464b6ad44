# Naos-PPE repair on the routed layout

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] timing_figures.tcl]
source [file join $::flow_scripts .. .. scripts views settings.tcl]
set eco_script [file normalize [info script]]

# Extract one stage's database at both corners, then end the session
# Extraction rewrites every wire of the database it reads and drops the router's patches (86,791
# on run D, 62,443 of them on Metal2). Routed again after that, the layout diverged into hundreds
# of thousands of Metal2 min-area and Metal3 to Metal5 short violations. The extraction therefore
# runs in a session of its own, started by the repair session with ECO_EXTRACT set to the stage,
# and the repair session reads the SPEF files it writes.
if {[info exists ::env(ECO_EXTRACT)]} {
  set stage $::env(ECO_EXTRACT)
  puts "Reading $flow_dir/$stage.odb for extraction"
  read_db $flow_dir/$stage.odb
  foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # Reset the scale before each extraction
  # adjust_rc scales by the ratio of the new factor to the last one that it applied, and a new
  # extraction keeps that factor. Without the reset the fast corner came out at 0.88 / 1.12 of
  # nominal capacitance.
  define_process_corner -ext_model_index 0 nominal
  foreach {corner scale} $capacitance_scale {
    puts "Extracting the $corner corner, capacitance x $scale"
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
    extract_parasitics -ext_model_file $extraction_rules
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $flow_dir/${stage}_$corner.spef
  }

  # Check the corners' total capacitance against their scale factors
  foreach corner [dict keys $capacitance_scale] {
    set stream [open $flow_dir/${stage}_$corner.spef]
    set nets 0
    set total 0.0
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
        incr nets
        set total [expr {$total + $capacitance}]
      }
    }
    close $stream
    if {!$nets} {
      error "${stage}_$corner.spef holds no nets"
    }
    dict set totals $corner $total
    puts [format "SPEF %s: %d nets, %.1f pF in all" ${stage}_$corner.spef $nets $total]
  }
  set ratio [expr {[dict get $totals fast] / [dict get $totals slow]}]
  set expected [expr {[dict get $capacitance_scale fast] / [dict get $capacitance_scale slow]}]
  puts [format "Fast to slow capacitance %.4f, scale factors give %.4f" $ratio $expected]
  if {abs($ratio / $expected - 1.0) > 0.002} {
    error "the corners' capacitance is not scaled as set"
  }
  exit
}

# Extract a saved stage in a session of its own and read its parasitics
proc read_extraction {stage} {
  puts "Extracting $stage.odb in a separate session"
  exec env ECO_EXTRACT=$stage openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    $::eco_script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/${stage}_$corner.spef
  }
}

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]

# Set the routed wires aside during the repair
# With a routed wire on a net, the resizer builds the net's tree from that wire and fails on it
# (RSZ-0074, or a crash in repair_timing). The wires are detached, the repair estimates the nets
# it changes from the placement, and the nets it leaves keep their wires, patches included.
set wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wires [$net getName] [$net getWire]
  [$net getWire] detach
}
estimate_parasitics -placement

read_extraction 5_2_route
report_slack_figures "on the routed wires"

# Note the placement, the masters and the pins of every net ahead of the edits
remove_fillers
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

# Estimate the nets that these edits made, and read the extraction again for the others
# The resizer does not start while nets edited through the database wait for an estimate
# (EST-0104). The extraction's figures for the split tie and clock nets are left stale.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_2_route_$corner.spef
}

# Repair slew, capacitance, setup and hold on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75
foreach gate $rtl_gates {
  $gate setDoNotTouch 1
}

# Legalize the new and resized cells alone
# Left free, the legalizer moved cells by up to 291 um to make room. Unchanged cells are locked
# while it runs, so that their wires stay valid.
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

# Attach the wires again, and drop those of removed nets
set orphans 0
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr orphans
  } else {
    $wire attach $net
  }
}
puts "Wires attached again: [expr {[dict size $wires] - $orphans}], dropped with their nets: $orphans"

# Find the nets whose cells moved or were resized, or whose pins changed
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq $now} continue
  incr changed_cells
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

# Add the clock nets with the trees' non-default rules
# Read back from the database, their wires break the rules' doubled spacing (0.36 um on Metal1,
# against 0.18 um in the kit) at the rails on Metal1 and beside other nets on Metal2, which the
# router did not count when it laid them. Left in place on run D, 1,294 such violations stayed
# through the first passes, so these nets are routed again.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  dict set touched [$net getName] $net
  incr clock_nets
}

# Clear the wires of these nets alone
# Every other net keeps the wires of the main route, patches included.
set cleared 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set stream [open $flow_dir/reports/eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "Cells new, moved or resized: $changed_cells"
puts "Nets changed by the repair: [expr {[dict size $touched] - $clock_nets}],\
  unchanged clock nets added: $clock_nets, wires cleared on $cleared"

global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route, clearing the nets of pins that the router cannot reach
# Old wires can leave an untouched pin without an access point, and the router then stops with
# DRT-1231 on it. The net of that pin loses its wires and the route starts again.
set route_args [list -verbose 1 -output_drc $flow_dir/reports/eco_drc.rpt -drc_report_iter_step 1]
proc route_design {} {
  global flow_dir route_args
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set log $flow_dir/reports/eco_route_attempt.log
    if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
      return
    }
    set stream [open $log]
    set blocked [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$message ne "DRT-1231" || ![llength $blocked] || $attempt >= 10} {
      error "detailed route stopped: $message"
    }
    foreach {-> pin} $blocked {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin, which is no connected pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "Route attempt $attempt: $pin has no access point, wires of [$net getName] cleared"
    }
  }
}
route_design

# Route again the nets that the router leaves in violation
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
  route_design
}

# Repair antennas the new wires break, then route again
for {set round 1} {$round <= 3 && [check_antennas -report_file $flow_dir/reports/antennas_eco.txt]} {incr round} {
  puts "Antenna repair round $round"
  remove_fillers
  repair_antennas -iterations 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_design
}
check_antennas -report_file $flow_dir/reports/antennas_eco.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
save_stage 5_3_eco

# Time the result on freshly extracted wires
read_extraction 5_3_eco
report_slack_figures "after the repair on the routed wires" $flow_dir/reports/timing_eco.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_eco_hold.rpt
