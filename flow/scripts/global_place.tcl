# Naos-PPE global placement

source [file join [file dirname [info script]] load.tcl]

load_stage 2_5_power_grid
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Report the utilization at the start of placement
set block [ord::get_db_block]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $placed_area / (double([$core dx]) * [$core dy])}]
puts [format "Utilization at the start of placement: %.1f%%" $utilization]
set report [open $flow_dir/reports/utilization.txt w]
puts $report [format "utilization at the start of placement (%%): %.1f" $utilization]
close $report

# Place
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Move the free-running registers and the trunk gates to the clock root
# The placer leaves clock_reset's free-running registers where their logic pulls them: in run D
# five sat 250 um north of the root and two at the AXI4-Lite ports, and the always-running
# clock wire to them drew 0.064 mW of the 0.880 mW idle power. They go in two rows west of the
# hub, where the detailed placement legalizes them. A register that drives a port stays there
# for the port's output budget: s_axil_phase had 0.40 ns of slack at its port in run D. The
# placer's timing mode may already have buffered the port, so buffers are followed.
proc drives_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [drives_port [[$inst findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

lassign [place_clock_hub] root_x root_y hub_x
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slot 0
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} continue
  if {[drives_port [[$inst findITerm Q] getNet]]} {
    puts "Free-running register [$inst getName] stays at its port"
    continue
  }
  set x [expr {$hub_x - 20.0 - 14.0 * ($slot % 4)}]
  set y [expr {$root_y + 3.78 + 7.56 * ($slot / 4)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr slot
}
if {$slot > 8} {
  error "$slot free-running registers found, the hub has slots for eight"
}
puts [format "Free-running registers moved beside the clock root at %.0f %.0f um: %d" $root_x $root_y $slot]
global_connect
estimate_parasitics -placement

check_database 0
report_worst_slack -max -digits 3

save_stage 3_3_place_gp
