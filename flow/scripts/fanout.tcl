# Naos-PPE fanout helpers

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Location of a pin in database units: a standard cell's origin, or the pin itself on a macro
# An SRAM's origin lies up to its width away from its pins, which run along its bottom edge.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  $inst getLocation
}

# Mean location of some pins, in um
proc centroid {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
}

# Whether a pin is on a macro
proc macro_pin {iterm} {
  [[$iterm getInst] getMaster] isBlock
}

# Split some pins into groups of eight at most, halving along the wider side
proc load_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set points [lmap iterm $loads {
    lassign [pin_point $iterm] x y
    list $iterm $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [load_groups [lrange $sorted 0 $half-1]] [load_groups [lrange $sorted $half end]]
}

# Place one cell, driven from a net if given, and move the loads onto a new net at its output
# The net is named after the cell with _net added: a Verilog netlist may not give a net and an
# instance the same name.
proc add_driver_cell {name master location input loads {type SIGNAL}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot make $name"
  }
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $type
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $input ne ""} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# The input pins on a net
proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# Build a tree of buffers under a net until no net drives more than eight pins
proc buffer_fanout {net master prefix} {
  set count 0
  set loads [net_loads $net]
  while {[llength $loads] > 8} {
    set next {}
    foreach group [load_groups $loads] {
      set inst_name ${prefix}_[incr count]
      add_driver_cell $inst_name $master [centroid $group] $net $group
      lappend next [[[ord::get_db_block] findInst $inst_name] findITerm A]
    }
    set loads $next
  }
  return $count
}

# The clock gates that the RTL places through its clock_gate wrapper
proc rtl_clock_gates {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || ![string match */u_cell [$inst getName]]} {
      continue
    }
    set inst
  }
}

# Find the spare gates, which are held like the RTL clock gates
proc spare_gates {} {
  lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* $master]
        || [string match sg13g2_sdf* $master]} {
      continue
    }
    set inst
  }
}
