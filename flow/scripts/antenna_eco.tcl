# Naos-PPE antenna repair on the routed database, from the strict antenna deck's markers
# check_antennas and repair_antennas take a driver's or diode's diffusion as protecting its whole
# net, whatever metal joins it. A gate whose own stretch of wire reaches its driver only through a
# higher layer then passes them while the strict deck, which counts a driver or diode only from
# the metal that joins it, marks it in the GDS: in run AJ's GDS, a buf_2 input whose 210 um2 of
# Metal2 per um2 of gate reached its driver only through Metal4. The Makefile streams the stage's
# database, runs the deck (build/antenna/antenna_strict.drc) and lists its markers
# (scripts/antenna_markers.py); this script puts a diode on the free sites beside each marked
# gate's pin, on the pin's net, and routes those nets again. A marker inside an SRAM takes the
# SRAM input pin whose net holds the marked gate in the SRAM's own layout. A pin that already has a diode within 5 um (an SRAM pin, within the
# 40 um of macro_diodes.tcl) is not given another: it is listed in reports/antenna_eco.txt as left,
# and the sign-off command's run of the deck judges it.
#
# ANTENNA_ECO_IN names the stage read, ANTENNA_ECO_OUT the stage written; with ANTENNA_ECO_DEF set,
# the script writes the DEF of ANTENNA_ECO_IN there and stops. ANTENNA_ECO_MARKERS is the list of
# marked gates.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

set stage $::env(ANTENNA_ECO_IN)
load_stage $stage
if {[info exists ::env(ANTENNA_ECO_DEF)]} {
  write_def $::env(ANTENNA_ECO_DEF)
  exit
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Marked gates
set stream [open $::env(ANTENNA_ECO_MARKERS)]
set markers {}
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] x y rule layer ratio
  lappend markers [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $rule $layer $ratio]
}
close $stream

# The input pin of an SRAM whose net, inside the SRAM's own layout, holds the gate under a point in
# database units (scripts/sram_pin_probe.py), or nothing
proc sram_pin_behind {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0"} {
    set local_y [expr {double($y - [$box yMin]) / $dbu}]
  } elseif {$orient eq "MX"} {
    set local_y [expr {double([$box yMax] - $y) / $dbu}]
  } else {
    error "[$inst getName] is placed $orient, which the SRAM pin probe does not read"
  }
  set local_x [expr {double($x - [$box xMin]) / $dbu}]
  set master [[$inst getMaster] getName]
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set answer [exec $::env(PYTHON_EXE) [file join $::flow_scripts .. .. scripts sram_pin_probe.py] \
    $sram/gds/$master.gds $sram/lef/$master.lef $master $local_x $local_y]
  foreach name [lrange $answer 2 end] {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The cell under each marker, and its input pin nearest to the marker (for an SRAM, the pin
# behind the marked gate)
set report [open $flow_dir/reports/antenna_eco.txt a]
puts $report "# $stage: [llength $markers] gates marked"
set points {}
set seen {}
foreach marker $markers {
  lassign $marker x y rule layer ratio
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    if {[[$inst getMaster] isFiller]} continue
    set found $inst
    break
  }
  set where [format "(%.3f, %.3f) %s %s %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $rule $layer $ratio]
  if {$found eq ""} {
    puts $report "$where\tno cell\tleft"
    continue
  }
  set best ""
  if {[[$found getMaster] isBlock]} {
    set iterm [sram_pin_behind $found $x $y]
    if {$iterm ne ""} {
      lassign [macro_diode_point $iterm] px py
      set best [list 0 $iterm $px $py]
    }
  } else {
    foreach iterm [$found getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [macro_diode_point $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $iterm $px $py]
      }
    }
  }
  if {$best eq ""} {
    puts $report "$where\t[$found getName]: no input pin found behind the gate\tleft"
    continue
  }
  lassign $best - iterm px py
  set pin "[$found getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $seen $pin]} continue
  dict set seen $pin 1
  set net [$iterm getNet]
  # An SRAM pin's diode stands at least 10 um off, beyond the rows' halo
  set limit [expr {[[$found getMaster] isBlock] ? $::macro_diode_reach : 5.0}]
  set near 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $::macro_diode_master} continue
    lassign [macro_diode_point $other] dx dy
    if {abs($dx - $px) + abs($dy - $py) <= $limit * $dbu} {
      set near 1
    }
  }
  if {$near} {
    puts $report "$where\t$pin on [$net getName]: has a diode within $limit um\tleft"
    continue
  }
  puts $report "$where\t$pin on [$net getName]\tdiode added"
  lappend points [list $net $px $py $pin]
}

if {[llength $points]} {
  remove_fillers
  global_route -start_incremental
  set added [macro_diode_put antenna_eco_diode PLACED $points]
  global_connect
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_antenna_eco.rpt

  # Route the nets of the new diodes again
  foreach diode $added {
    set net [[$diode findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -verbose 1 -output_drc $flow_dir/reports/antenna_eco_drc.rpt
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
puts $report "# $stage: [llength $points] diodes added"
close $report
puts "Antenna repair from the strict deck's markers: [llength $markers] gates marked, [llength $points] diodes added"

# Stop on any antenna violation or open net that the new wires leave
if {[check_antennas -report_file $flow_dir/reports/antennas_antenna_eco.txt]} {
  error "antenna violations after the strict antenna repair, see reports/antennas_antenna_eco.txt"
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the strict antenna repair"
}

save_stage $::env(ANTENNA_ECO_OUT)
