# Naos-PPE timing repair after the clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] timing_figures.tcl]

# Time the trees with the functional constraints
# The SDC takes the port budgets from the mean register arrival once the trees stand.
load_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement
report_slack_figures "after the trees"

# Release the RTL clock gates and the spare gates while the resizer runs
# The resizer stops on a net that reaches a dont_touch gate (RSZ-3006), and the tie split below must
# move spare inputs, which odb refuses on a dont_touch cell (ODB-0370). The resizer cannot change the
# clock gates, whose only cells are dont_use, and finds no path through a spare. Both are held again
# before the database is saved.
set rtl_gates [concat [rtl_clock_gates] [spare_gates]]
foreach gate $rtl_gates {
  $gate setDoNotTouch 0
}

# Buffer every port that switches
buffer_ports -inputs -outputs

# Repeat the s_axil_phase wire at even steps
# s_axil_phase's register lies at the clock hub, 1.3 mm from its port on the east edge, and its
# clock leads the free-running tree's to pay for the wire (clock_tree.tcl). In a trial of the
# stages up to here, the resizer had left buf_16 repeaters 500 to 600 um apart, 0.86 ns from the
# register's output to the port at the slow corner, on a net that toggles every cycle while the
# block is idle. A buf_8 every 250 um took 1.11 ns in a later build (0.15 ns a stage, most of it
# in the cell), with a buf_1 as the port buffer (0.19 ns). The single-load buffers ahead of the
# port buffer give way to a buf_16 every 450 um from the last branch point, and the port buffer
# becomes a buf_4.
proc repeat_port_wire {port master spacing port_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "$port is not driven by a port buffer"
  }
  $port_buffer swapMaster [[ord::get_db] findMaster $port_master]
  set input [$port_buffer findITerm A]
  set removed 0
  while {1} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [net_loads $net]] != 1} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set upstream [[$inst findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input connect $upstream
    incr removed
  }
  set stem [$input getNet]
  lassign [location_um [[$stem getFirstOutput] getInst]] x0 y0
  lassign [location_um $port_buffer] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $stem
  for {set step 1} {$step < $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($x1 - $x0)} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set rest [expr {$along - abs($x1 - $x0)}]
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
    set net [add_driver_cell ${port}_repeater_$step $master $point $net \
      [expr {$step == $count - 1 ? [list $input] : {}}] SIGNAL]
  }
  puts [format "%s: %d buffers removed, %d repeaters over %.0f um" $port $removed \
    [expr {$count - 1}] $length]
}

repeat_port_wire s_axil_phase sg13g2_buf_16 450.0 sg13g2_buf_4

# Give each tie cell eight loads at most, on one SRAM or among nearby cells
# Synthesis leaves one tie cell for each module, which drives up to 444 SRAM pins. Each group of
# eight nearby loads gets a tie cell of its own, placed at the group's centre. A tie cell has no
# drive in the Liberty views, so an SRAM pin's edge comes from its wire alone: in the first
# sign-off run, with ties placed at the SRAM's origin rather than at its pins, the edges reached
# 2.2 ns against the SRAM's limit of 0.595 ns. SRAM pins are grouped by SRAM, so that a tie cell
# serves adjacent pins on one edge. The first group stays on the synthesized tie cell, which moves
# to it: a tie cell removed here leaves the resizer a stale pin (ORD-2008 in repair_design).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL"} continue
  set cell_loads {}
  set sram_loads {}
  foreach load [net_loads $net] {
    # An SRAM pin's diode stays on the tie net; the global route stage puts it back on its pin's net
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[macro_pin $load]} {
      dict lappend sram_loads [[$load getInst] getName] $load
    } else {
      lappend cell_loads $load
    }
  }
  set groups {}
  if {[llength $cell_loads]} {
    set groups [load_groups $cell_loads]
  }
  dict for {sram loads} $sram_loads {
    lappend groups {*}[load_groups $loads]
  }
  if {![llength $groups]} continue
  if {![llength $cell_loads]} {
    lassign [centroid [lindex $groups 0]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  foreach group [lrange $groups 1 end] {
    add_driver_cell tie_split_[incr ties] $master [centroid $group] "" $group
  }
}
puts "Tie cells added: $ties"

# Build buffer trees for the test controls
# The functional constraints hold scan_en and test_mode by case analysis, so the port buffering
# and the repair both pass them by, and scan_en reaches all 8,386 scan and clock gate enables.
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set pin [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set tree [add_driver_cell ${port}_port_buffer sg13g2_buf_4 $pin $net [net_loads $net]]
  set buffers [buffer_fanout $tree sg13g2_buf_4 ${port}_tree]
  puts "Buffers under $port: [expr {$buffers + 1}]"
}

# Repair slew, capacitance and fanout, with the margins of the repair at global route
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
# The hold margin of 30 ps covers the step from estimated to extracted parasitics.
set_cfg_setup_latency
repair_timing -setup -repair_tns 100 -max_utilization 70
release_cfg_setup_latency
add_sram_hold_margin 0.15
add_shift_input_hold
set_cfg_hold_latency
repair_timing -hold -hold_margin 0.03 -max_utilization 70
release_cfg_hold_latency

foreach gate $rtl_gates {
  $gate setDoNotTouch 1
}

# Legalize
# Mirroring waits for a session of its own (mirror.tcl).
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_slack_figures "after repair" $flow_dir/reports/timing_cts.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/timing_cts_hold.rpt
report_design_area

save_stage 4_2_cts_placed
