# Naos-PPE functional ECO on the routed database

source [file join [file dirname [info script]] .. scripts load.tcl]

set start_odb $::env(ECO_START_ODB)
set patch_tcl $::env(ECO_PATCH_TCL)
read_views
puts "Reading $start_odb"
read_db $start_odb
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Edits that the generated patch calls
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the database does not have"
  }
  return $net
}

proc eco_find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names cell $name, which the database does not have"
  }
  return $inst
}

proc eco_create_cell {master name x y} {
  set found [$::db findMaster $master]
  if {$found eq "NULL"} {
    error "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "the database already has a cell $name"
  }
  set inst [odb::dbInst_create $::block $found $name]
  set x [expr {$x - [$found getWidth] / 2}]
  set y [expr {$y - [$found getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  dict set ::eco_touched [$old getName] 1
  lappend ::eco_loosened $old

  # Release an RTL clock gate's dont_touch for the edit alone
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::eco_touched [$net getName] 1
  puts "[$inst getName]/$pin: [$old getName] -> [$net getName]"
}

# Record the start: places, sizes and routed nets
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set eco_touched {}

# Apply the patch
global_route -start_incremental
source $patch_tcl
puts "Patch applied: [llength $eco_new_cells] cells added, [llength $eco_loosened] pins moved to new drivers"

# Sweep the gates that no longer drive anything
# Antenna diodes are no loads, and go with the net they sit on.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  return [concat $loads [$net getBTerms]]
}

set removed {}
set work $eco_loosened
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}] || [llength [net_loads $net]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_(a2|and|buf|dlygate|inv|mux|nand|nor|o2|or|xnor|xor|tie)} $master]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed [list [$inst getName] sg13g2_antennanp]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  dict unset eco_touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set eco_touched [$input getName] 1
    lappend work $input
  }
}
puts "Dead cells removed: [llength $removed]"
foreach item $removed {
  puts "  removed [lindex $item 0] ([lindex $item 1])"
}

# Free the sites around each new cell
# The fill cells in the window are taken out for legalization, and those that no new cell
# covers afterwards are put back under their own names.
set window 40000
set bin 40000
proc bin_keys {box} {
  global bin
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      lappend keys "$bx,$by"
    }
  }
  return $keys
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set windows {}
foreach inst $eco_new_cells {
  lassign [$inst getLocation] x y
  set box [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  foreach key [bin_keys $box] {
    dict lappend windows $key $box
  }
}
set fill_taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {![dict exists $windows $key]} continue
  foreach box [dict get $windows $key] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend fill_taken [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "Fill cells taken out around the new cells: [llength $fill_taken]"

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $eco_new_cells $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Put back the fill cells that no new cell covers
set covers {}
foreach inst $eco_new_cells {
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  foreach key [bin_keys $box] {
    dict lappend covers $key $box
  }
}
set fill_removed {}
foreach item $fill_taken {
  lassign $item name master x y orient status
  set found [$db findMaster $master]
  set box [list $x $y [expr {$x + [$found getWidth]}] [expr {$y + [$found getHeight]}]]
  set covered 0
  foreach key [bin_keys $box] {
    if {![dict exists $covers $key]} continue
    foreach other [dict get $covers $key] {
      if {[overlaps $box $other]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $found $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
puts "Fill cells under new cells: [llength $fill_removed]"
check_placement -verbose
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set eco_touched [[$iterm getNet] getName] 1
    }
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route the touched nets again
set touched_nets {}
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  lappend touched_nets $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set stream [open $flow_dir/reports/eco_touched_nets.txt w]
puts $stream [join [lsort $touched_nets] \n]
close $stream
puts "Nets to route again: [llength $touched_nets]"
set route_args [list -verbose 1 -output_drc $flow_dir/reports/eco_drc.rpt]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas -report_file $flow_dir/reports/antennas_eco.txt]} {incr round} {
  puts "Antenna repair round $round"
  remove_fillers
  repair_antennas -iterations 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $flow_dir/reports/antennas_eco.txt]} {
  error "the routed nets break the antenna rules"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# List what changed against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $start_places $name] x y master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    puts "moved: $name"
  }
}
puts "ECO cells: $added added, [llength $removed] removed, $resized resized, $moved moved (fill cells aside)"
save_stage 5_4_eco
