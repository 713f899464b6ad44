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

# Find chains of repair buffers
# repair_timing can isolate the side load of a critical net by buffering it again in each pass,
# which strings dozens of rebuffer cells in a row and then makes the side path the worst one
# (run AH at global route: 50 in a row, -1.063 ns). The chain is a buffer whose only load is
# the next buffer; the cells of each chain of min_length or more are returned.
proc rebuffer_chains {min_length} {
  set next_of [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
    set load [[lindex $loads 0] getInst]
    if {![string match *rebuffer* [$load getName]] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      continue
    }
    dict set next_of $inst $load
    dict set has_previous $load 1
  }
  set chains {}
  dict for {head load} $next_of {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    set inst $head
    while {[dict exists $next_of $inst]} {
      set inst [dict get $next_of $inst]
      lappend chain $inst
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

# Remove the chains of repair buffers and report them
# remove_buffers with no instance removes every buffer, the clock trees too, so an empty list
# returns before the call.
proc remove_rebuffer_chains {min_length} {
  set chains [rebuffer_chains $min_length]
  set names {}
  foreach chain $chains {
    set first [lindex $chain 0]
    set driver [[[$first findITerm A] getNet] getName]
    puts "Rebuffer chain of [llength $chain] cells on $driver"
    foreach inst $chain {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    puts "No rebuffer chain of $min_length cells or more"
    return 0
  }
  # Look up each cell in the timer by its unescaped name and require that exact cell
  set cells {}
  foreach name $names {
    set plain [string map {\\ {}} $name]
    set found [get_cells -quiet $plain]
    if {[llength $found] != 1 || [get_full_name $found] ne $plain} {
      error "rebuffer chains: $name is not one cell in the timer"
    }
    lappend cells $found
  }
  remove_buffers {*}$cells
  puts "Removed [llength $names] rebuffer cells in [llength $chains] chains"
  return [llength $names]
}
