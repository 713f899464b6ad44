# Naos-PPE setup repair and scan link gating on the routed database
# The flow repairs setup last at global route, and reads the routed wires kinder than that in most
# places. Run AI's sign-off found one path short, port[0] to sel_word[15] in read_ctrl at
# -0.293 ns, where a nand2_1, two buf_1 and an and2_1 drove 110 to 190 fF of routed wire with
# edges of 0.7 to 1.8 ns. This stage times the routed database as sign-off does, one mode a
# session at the slow corner on the extraction of the stage before with its capacitance scaled to
# that corner, and gives each cell on a path
# under the margin whose output edge is slower than the edge limit the next drive strength of its
# function, until every path meets the margin. Only the resized cells move, and only their nets
# are routed again.
#
# s_axil_phase's register toggles at every clk_core edge, the block idle or not, and its scan link
# to the next flop of its chain carries a hold cell that drew 3.7 uW of run AI's 692 uW while
# idle. An and2 with scan_en ahead of the link holds it at 0 outside shift, where the flop's scan
# input is not used.

source [file join [file dirname [info script]] load.tcl]

set stage 5_4_hold_eco
set spef $flow_dir/reports/${stage}_check.spef
set margin 0.05
set edge_limit 0.3
set rounds 6
set slow_cap_scale 1.12

# Next drive strength of a cell's function, or nothing
proc larger_master {name} {
  if {![regexp {^(sg13g2_.*_)(\d+)$} $name -> stem size]} {
    return ""
  }
  foreach step {2 4 8} {
    set next $stem[expr {$size * $step}]
    if {[[ord::get_db] findMaster $next] ne "NULL"} {
      return $next
    }
  }
  return ""
}

# Resize along the paths under the margin, in a session of its own for one mode at the slow corner
if {[info exists ::env(SETUP_ECO_MODE)]} {
  set mode $::env(SETUP_ECO_MODE)
  define_corners slow
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_db $flow_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc constraints/naos_ppe_$mode.sdc

  # Scale the nominal extraction's capacitance to the slow corner, as sign-off's slow view does
  # Run AI's path read +0.05 ns or more on the nominal wires and -0.293 ns at sign-off.
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $slow_cap_scale PF" text]} {
    error "$spef has no *C_UNIT 1 PF line"
  }
  set slow_spef $flow_dir/reports/setup_eco_slow_$mode.spef
  set stream [open $slow_spef w]
  puts -nonewline $stream $text
  close $stream
  read_spef $slow_spef
  set block [ord::get_db_block]
  set swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    puts "$mode round $round: [llength $ends] endpoints under $margin ns of setup slack"
    if {![llength $ends]} break
    set changed 0
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      sta::redirect_string_begin
      report_checks -path_delay max -to [get_pins $pin] -fields {slew} -digits 4
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {![regexp {^\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)/(\w+)\s+\((sg13g2_\w+)\)} $line -> \
            slew cell pin_name master]} {
          continue
        }
        if {$slew <= $edge_limit || [regexp {^sg13g2_(s?dfr|slgcp|lgcp|dlygate)} $master]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
        if {$inst eq "NULL" || ![[$inst findITerm $pin_name] isOutputSignal]} continue
        if {[[[$inst findITerm $pin_name] getNet] getSigType] eq "CLOCK"} continue
        if {[$inst isDoNotTouch]} continue
        set next [larger_master [[$inst getMaster] getName]]
        if {$next eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $next]
        dict set swaps [$inst getName] $next
        puts [format "%s: %s to %s, edge %.3f ns, endpoint %s" $mode $cell $next $slew $pin]
        incr changed
      }
    }
    if {!$changed} {
      error "$mode: [llength $ends] endpoints under $margin ns of setup slack and no cell left to resize"
    }
  }
  if {$round > $rounds} {
    error "$mode: endpoints still under $margin ns of setup slack after $rounds rounds"
  }
  set stream [open $flow_dir/reports/setup_eco_$mode.txt w]
  dict for {name master} $swaps {
    puts $stream "$name\t$master"
  }
  close $stream
  exit
}

# Extract the stage before, in the session that the repair after routing uses
exec env REROUTE_EXTRACT=$stage openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
  [file join [file dirname [info script]] reroute.tcl] >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "$spef is missing after the extraction"
}

# Collect the resized cells of both modes, shift after func
set swaps {}
foreach mode {func shift} {
  file delete $flow_dir/reports/setup_eco_$mode.txt
  exec env SETUP_ECO_MODE=$mode openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    [info script] >@ stdout 2>@ stderr
  set stream [open $flow_dir/reports/setup_eco_$mode.txt]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name master
    dict set swaps $name $master
  }
  close $stream
}
puts "Cells resized for setup: [dict size $swaps]"

load_stage $stage
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

remove_fillers
global_route -start_incremental
set moved {}
set touched {}

# Apply the resized cells
dict for {name master} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  $inst swapMaster [$db findMaster $master]
  lappend moved $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Gate s_axil_phase's scan link with scan_en
set phase [$block findInst {u_clock_reset/s_axil_phase$_DFF_PN0_}]
if {$phase eq "NULL"} {
  error "no s_axil_phase register"
}
set phase_net [[$phase findITerm Q] getNet]
set enable_net [[$phase findITerm SCE] getNet]
if {$enable_net eq "NULL"} {
  error "s_axil_phase's register has no scan enable net"
}
set link {}
foreach iterm [net_loads $phase_net] {
  set load [$iterm getInst]
  set load_master [[$load getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend link $iterm
  } elseif {[string match sg13g2_dlygate* $load_master] || [string match hold* [$load getName]]} {
    set fed [net_loads [[$load findITerm X] getNet]]
    if {[llength $fed] != 1 || [[[lindex $fed 0] getMTerm] getName] ne "SCD"} {
      error "[$load getName] on s_axil_phase's output feeds more than a scan input"
    }
    lappend link $iterm
  }
}
if {[llength $link] != 1} {
  error "s_axil_phase's output has [llength $link] scan links, one expected"
}
set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_link_gate]
lassign [location_um [[lindex $link 0] getInst]] x y
set dbu [$block getDbUnitsPerMicron]
$gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$gate setPlacementStatus PLACED
set gated [odb::dbNet_create $block scan_link_gate_net]
[lindex $link 0] disconnect
[lindex $link 0] connect $gated
[$gate findITerm A] connect $phase_net
[$gate findITerm B] connect $enable_net
[$gate findITerm X] connect $gated
lappend moved scan_link_gate
foreach net [list $phase_net $enable_net $gated] {
  dict set touched [$net getName] $net
}
puts "s_axil_phase's scan link to [[[lindex $link 0] getInst] getName] gated with scan_en"

# Diodes for any SRAM pin net that the stage changed (resizing changes none)
# The diodes go on free sites and stay where they are put while the resized cells are legalized.
foreach diode [place_macro_diodes sram_diode_setup] {
  set net [[$diode findITerm A] getNet]
  dict set touched [$net getName] $net
}

# Legalize the resized and new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $moved [$inst getName]] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_setup_eco.rpt

# Route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -verbose 1 -output_drc $flow_dir/reports/setup_eco_drc.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Stop on any antenna violation or open net that the new wires leave
if {[check_antennas -report_file $flow_dir/reports/antennas_setup_eco.txt]} {
  error "antenna violations after the setup repair, see reports/antennas_setup_eco.txt"
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the setup repair"
}

save_stage 5_5_setup_eco
