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

# Put a diode beside each SRAM input but the clock pins before the placer fills the rows beside
# the pins. The diodes are FIRM, so that no later legalization moves them off their pins. The clock
# pins get theirs at global route, once the trees are built, and so do the gates that the SRAMs
# drive, once the repairs have placed them.
source [file join [file dirname [info script]] macro_diodes.tcl]
place_macro_diodes sram_diode_in FIRM input
global_connect

# Place
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Move the free-running registers and the trunk gates to the clock root
# The placer leaves clock_reset's free-running registers where their logic pulls them: in run D
# five sat 250 um north of the root and two at the AXI4-Lite ports, and the always-running
# clock wire to them drew 0.064 mW of the 0.880 mW idle power. They go in two rows west of the
# hub, where the detailed placement legalizes them. s_axil_phase goes there too. Left at its
# port (runs D to P), it toggles every clk_core cycle a millimetre from the hub, where its four
# loads lie: in run P the clock branch to it drew 0.063 mW and the buffers of its output and
# of its way back to the hub 0.046 mW, of 0.750 mW idle power. At the hub only its output wire
# crosses that distance, as data at half the clock's rate; the clock tree takes the wire's delay
# off its clock (clock_tree.tcl).
lassign [place_clock_hub] root_x root_y hub_x
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slot 0
set free_registers {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} continue
  set x [expr {$hub_x - 20.0 - 14.0 * ($slot % 4)}]
  set y [expr {$root_y + 3.78 + 7.56 * ($slot / 4)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend free_registers $inst
  incr slot
}
if {$slot > 8} {
  error "$slot free-running registers found, the hub has slots for eight"
}
puts [format "Free-running registers moved beside the clock root at %.0f %.0f um: %d" $root_x $root_y $slot]

# Bring the registers' own logic along
# The placer puts clock_reset's gates where the registers were: with s_axil_phase moved alone, the
# gates between it and the other hub registers stayed 500 to 1,100 um east, and its output ran to
# the port and back. Every gate of clock_reset itself (not of its reset synchronizers) that feeds
# a moved register's data or enable, directly or through other such gates or the placer's
# buffers, moves beside the register that it first reaches. The detailed placement legalizes them.
proc logic_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?dfr|sdf|slgcp|lgcp|dll|tie)} [$master getName]]} {
    return ""
  }
  if {![regexp {^u_clock_reset/[^/]+$} [$inst getName]] && ![regexp {^(u_clock_reset/)?place[0-9]+$} [$inst getName]]} {
    return ""
  }
  return $inst
}
set moved_logic 0
set seen {}
foreach register $free_registers {
  set pending {}
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}} {
      lappend pending $iterm
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [logic_driver $iterm]
    if {$inst eq "" || [dict exists $seen $inst]} continue
    dict set seen $inst 1
    $inst setLocation {*}[$register getLocation]
    incr moved_logic
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
}
puts "Gates of clock_reset moved beside its free-running registers: $moved_logic"

# Bring the placer's buffers on the registers' outputs along
# The placer buffered s_axil_phase where the register was: in a trial of the stages up to the
# repair after the trees, its buffer at the port stayed there and the hub's gates took the
# signal from it, a round trip of two millimetres that drew 0.09 mW while the block was idle.
set moved_buffers 0
foreach register $free_registers {
  set pending {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(u_clock_reset/)?place[0-9]+$} [$inst getName]]
          || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      $inst setLocation {*}[$register getLocation]
      incr moved_buffers
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
puts "Placement buffers moved beside the free-running registers: $moved_buffers"
global_connect
estimate_parasitics -placement

check_database 0
report_worst_slack -max -digits 3

save_stage 3_3_place_gp
