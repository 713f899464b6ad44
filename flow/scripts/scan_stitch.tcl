# Naos-PPE scan stitching

source [file join [file dirname [info script]] load.tcl]

load_stage 3_3_place_gp
read_constraints
set block [ord::get_db_block]

# Add the spare cells first, so that their flops join the chains
source [file join $::flow_scripts spare_cells.tcl]

# Find the clk_cfg gate from the generated clock
set cfg_source [lindex [get_property [get_clocks clk_cfg] sources] 0]
set cfg_gate [[sta::sta_to_db_pin $cfg_source] getInst]
puts "clk_cfg gate: [$cfg_gate getName]"

# Trace a clock pin back through gates and buffers to its clock
proc clock_of {iterm} {
  global cfg_gate
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {$driver eq $cfg_gate} {
      return clk_cfg
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
}

proc get_or_make_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set domains {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_of [$inst findITerm CLK]]
  if {$clock ni {rx_clk0 rx_clk1 rx_clk2 rx_clk3 clk_cfg clk_core}} {
    error "[$inst getName] is clocked by '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
  dict set scan_flops $inst $clock
}
dict for {clock flops} $domains {
  puts "Scan flops on $clock: [llength $flops]"
}

# Pair each flop whose output feeds only the data pin of one flop of its clock
# Scan inputs are still parked on their own flops here, so they do not count as loads.
# A synchronizer's first stage must feed nothing but its second stage, so the pair stays
# adjacent in the chain and the first stage never ends one.
set next_flop {}
set has_previous {}
dict for {inst clock} $scan_flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set target [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $scan_flops $target]} continue
  if {[dict get $scan_flops $target] ne $clock || $target eq $inst} continue
  dict set next_flop $inst $target
  dict set has_previous $target 1
}

# Build the groups that must stay together
proc follow {inst} {
  global next_flop visited
  set group {}
  while {![dict exists $visited $inst]} {
    dict set visited $inst 1
    lappend group $inst
    if {![dict exists $next_flop $inst]} break
    set inst [dict get $next_flop $inst]
  }
  return $group
}
set visited {}
set groups {}
dict for {clock flops} $domains {
  foreach inst $flops {
    if {![dict exists $has_previous $inst]} {
      dict lappend groups $clock [follow $inst]
    }
  }
  foreach inst $flops {
    if {![dict exists $visited $inst]} {
      dict lappend groups $clock [follow $inst]
    }
  }
}
puts "Flops kept next to the flop they feed: [dict size $next_flop]"

# Order the groups in serpentine rows of 30 um
proc serpentine {groups} {
  set keyed {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach group $groups {
    lassign [[lindex $group 0] getLocation] x y
    set row [expr {int($y / (30.0 * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $group]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }
}

# Split each clock's flops into its chains
# Chains 0 to 3 take rx_clk0 to rx_clk3, chain 4 takes clk_cfg and chains 5 to 15 share clk_core.
set chain_plan {rx_clk0 {0} rx_clk1 {1} rx_clk2 {2} rx_clk3 {3} clk_cfg {4} clk_core {5 6 7 8 9 10 11 12 13 14 15}}
set chains {}
dict for {clock numbers} $chain_plan {
  if {![dict exists $groups $clock]} {
    error "no scan flops on $clock"
  }
  set ordered [serpentine [dict get $groups $clock]]
  set total [llength [dict get $domains $clock]]
  set index 0
  set filled 0
  foreach group $ordered {
    set chain [lindex $numbers $index]
    dict lappend chains $chain {*}$group
    incr filled [llength $group]
    if {$index < [llength $numbers] - 1 && $filled >= ($index + 1) * $total / double([llength $numbers])} {
      incr index
    }
  }
}

# Stitch the chains from scan_in to scan_out
set scan_enable [get_or_make_net [$block findBTerm scan_en]]
set stale_nets {}
set report [open $flow_dir/reports/scan_chains.txt w]
set order [open $flow_dir/reports/scan_chains.tsv w]
puts $order "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [dict get $chains $chain]
  set clock [dict get $scan_flops [lindex $flops 0]]
  set previous [get_or_make_net [$block findBTerm "scan_in\[$chain\]"]]
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    puts $order "$chain\t$position\t$clock\t[$inst getName]"
    incr position
  }
  if {[dict exists $next_flop [lindex $flops end]]} {
    error "chain $chain ends on [[lindex $flops end] getName], which feeds the flop after it"
  }

  # Take scan_out off its tie and drive it from the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    lappend stale_nets $old_net
  }
  if {[llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm X] connect $previous
  }
  $scan_out connect $previous
  set line [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $report $line
  puts $line
}
close $order
close $report

# Join the test enable of every clock gate that synthesis tied low to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net ne "NULL"} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} continue
    $enable disconnect
    lappend stale_nets $net
  }
  $enable connect $scan_enable
  incr gates
}
puts "Clock gates joined to scan_en: $gates"

# Remove the ties and nets that drive nothing now
set removed 0
# Take the nets in name order: sorting the handles sorts by memory address
foreach net [lmap name [lsort -unique [lmap net $stale_nets {$net getName}]] {$block findNet $name}] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach driver $drivers {
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
puts "Tie cells removed: $removed"

# Check that every scan flop is in exactly one chain
set stitched 0
dict for {chain flops} $chains {
  incr stitched [llength $flops]
}
if {$stitched != [dict size $scan_flops]} {
  error "stitched $stitched of [dict size $scan_flops] scan flops"
}
foreach inst [dict keys $scan_flops] {
  if {[[$inst findITerm SCE] getNet] ne $scan_enable || [[$inst findITerm SCD] getNet] eq "NULL"} {
    error "[$inst getName] is not stitched"
  }
}
puts "Scan flops stitched: $stitched"
global_connect

save_stage 3_4_scan_stitch
