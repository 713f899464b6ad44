# Naos-PPE clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

load_stage 3_5_place_dp
source $::flow_scripts/set_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
create_tree_clocks

# Release the RTL clock gates for the tree builder
# The builder moves their clock pins onto its buffers and stops on a dont_touch instance
# (ODB-0370). Every gate is held again once the trees stand.
set rtl_gates [rtl_clock_gates]
foreach gate $rtl_gates {
  $gate setDoNotTouch 0
}
set root_gate [$block findInst u_clock_reset/u_root_gate/u_cell]
set cfg_gate [$block findInst u_clock_reset/u_cfg_gate/u_cell]
set slow_gate [$block findInst u_clock_reset/u_slow_gate/u_cell]
foreach gate [list $root_gate $cfg_gate $slow_gate] {
  if {$gate eq "NULL"} {
    error "a trunk gate of clock_reset is missing"
  }
}
set trunk_gates [list $root_gate $cfg_gate $slow_gate]

# Group pins whose cells lie within a distance of each other, in um
proc near_groups {iterms distance} {
  global dbu
  set limit [expr {$distance * $dbu}]
  set places {}
  foreach iterm $iterms {
    dict set places $iterm [[$iterm getInst] getLocation]
  }
  set groups [lmap iterm $iterms {list $iterm}]
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
        foreach a [lindex $groups $i] {
          lassign [dict get $places $a] ax ay
          foreach b [lindex $groups $j] {
            lassign [dict get $places $b] bx by
            if {abs($ax - $bx) + abs($ay - $by) <= $limit} {
              set merged 1
              break
            }
          }
          if {$merged} break
        }
        if {$merged} {
          set joined [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
        }
      }
    }
  }
  return $groups
}

# Run a chain of buffers from a net to a place, the last driving the loads
proc add_clock_chain {name source from to loads {spacing 300.0} {master sg13g2_buf_16}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $source
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($x1 - $x0)} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set rest [expr {$along - abs($x1 - $x0)}]
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
    set net [add_driver_cell ${name}_$step $master $point $net \
      [expr {$step == $count ? $loads : {}}] CLOCK]
  }
  return $net
}

# Split the port net into the three trunk gates and the free-running sinks
set port [$block findBTerm clk_core]
set port_net [$port getNet]
$port_net setSigType CLOCK
set port_box [$port getBBox]
set port_x [expr {double([$port_box xCenter]) / $dbu}]
set port_y [expr {double([$port_box yCenter]) / $dbu}]
set free_loads {}
foreach iterm [net_loads $port_net] {
  if {[$iterm getInst] ni $trunk_gates} {
    lappend free_loads $iterm
  }
}
puts "Free-running sinks on the port net: [llength $free_loads]"

# Put the root gate in the middle of the gated sinks, and the clk_slow and clk_cfg gates beside it
# The clk_cfg gate sat beside axil_slave in run C, at the end of a 1.2 mm chain of five buf_16
# from the hub that ran whenever clk_core did and drew 0.122 mW of the 1.031 mW idle power. At the
# hub, that distance is crossed behind the gate, which is shut while the block is idle, and its
# enable register's path to the gate is the longer one. Every RTL clock gate stays fixed while
# the builder runs, which would otherwise move it onto the middle of its sinks: it put the frame
# gate of port 2 into the back channel, half a millimetre from its tree.
lassign [place_clock_hub] root_x root_y hub_x
foreach gate $rtl_gates {
  $gate setPlacementStatus FIRM
}
puts [format "Clock root at %.0f %.0f um" $root_x $root_y]

# Run the trunk from the pin to the gates, a buffer every 450 um
# The trunk runs whenever clk_core does and drives only the three gates and the free-running root,
# so its buffers are buf_8: buf_16 drew twice the internal power for no needed drive. At 400 um
# the 850 um from the pin took three buf_8, which drew 0.053 mW of run P's 0.750 mW idle power,
# 0.026 mW of it in the cells; at 450 um it takes two, each driving about 425 um of wire.
set hub_net [add_clock_chain clock_trunk $port_net [list $port_x [expr {$port_y - 8.0}]] \
  [list $hub_x $root_y] [list [$root_gate findITerm CLK] [$slow_gate findITerm CLK] \
  [$cfg_gate findITerm CLK]] 450.0 sg13g2_buf_8]

# Gather the free-running sinks under a root of their own
add_driver_cell clock_free_root sg13g2_buf_8 [list $hub_x [expr {$root_y + 7.56}]] $hub_net \
  $free_loads CLOCK

# Build the trees under the root and clk_cfg gates and the MII pins
# A clock on each gate makes it a root of its own, in which the builder balances the clock gates
# below it. The trunk, the free-running branch and clk_slow are left to the steps below.
create_clock -name tree_gated -period 8.695 [get_pins u_clock_reset/u_root_gate/u_cell/GCLK]
create_clock -name tree_cfg -period 17.39 [get_pins u_clock_reset/u_cfg_gate/u_cell/GCLK]
set_cts_config -skip_nets [get_nets clk_core]
# Clusters of up to eight clock gates within 100 um keep the gates' first branches short.
# A buf_16 stage costs about 0.14 ns, mostly in the cell, so buffers go every 500 um: at 300 um
# the gated tree was one to two stages deeper.
# The builder takes buf_8 for every buffer. Left to itself it chose buf_16 throughout, whose
# leaves drive a median of 29 fF with 23 ps edges. In a trial of this stage on run L's placement,
# buf_8 cut the clock cells' power at full clock activity from 13.4 to 9.0 mW and their area from
# 112,500 to 60,000 um2, for 0.42 ns of gated skew and 2.96 ns of latency in the stage's report.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 500 -repair_clock_nets \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8
foreach clock {tree_gated tree_cfg} {
  delete_clock [get_clocks $clock]
}
set_propagated_clock [all_clocks]
foreach gate $rtl_gates {
  $gate setPlacementStatus PLACED
}
estimate_parasitics -placement

# Mean latency of some register clock pins at the slow corner, in ns
proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get [lindex $times 1] slow]}]
  }
  expr {$total / [llength $pins] * 1e9}
}

# Latest latency of some register clock pins at the slow corner, in ns
proc latest_latency {pins} {
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set latest [expr {max($latest, [dict get [lindex $times 1] slow])}]
  }
  expr {$latest * 1e9}
}

# The register clock pins among some pins
proc register_pins {iterms} {
  global clock_pins
  lmap iterm $iterms {
    if {![dict exists $clock_pins $iterm]} continue
    dict get $clock_pins $iterm
  }
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}

# Pick a cell for a step of clock delay, in ns
# The first cell of a chain drives the wire to the branch and is a buf_16. Further steps use delay
# cells, which draw a fraction of a buf_16's internal power for each nanosecond of delay: chains of
# buf_16 on the MII trees ran while the block was idle and drew about a third of its idle power.
proc delay_master {gap cells} {
  if {$cells == 0} {
    return sg13g2_buf_16
  } elseif {$gap > 0.8} {
    return sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.35} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

# Delay the register branch of a tree to the clock gates' branches
# The builder delays the plain registers of a root with a chain of up to 16 buffers to match the
# gates below it, and overshoots by up to 0.4 ns. The chain is replaced by one that matches the
# mean latencies of both branches, or their latest registers where that needs less delay. The
# register branch spreads wider than the gates' branches, and on the gated tree its far registers
# set the insertion delay when the means are matched. A branch may stay up to short ns early.
proc rebalance_register_branch {top short} {
  global block
  set top_inst [$block findInst $top]
  set load [$top_inst findITerm A]
  set chain {}
  set nets {}
  set source [$load getNet]
  while {[$source getFirstOutput] ne "NULL"
      && [string match delaybuf_* [[[$source getFirstOutput] getInst] getName]]} {
    set inst [[$source getFirstOutput] getInst]
    lappend chain $inst
    lappend nets $source
    set source [[$inst findITerm A] getNet]
  }
  if {[llength $chain]} {
    $load disconnect
    foreach inst $chain {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    $load connect $source
  }
  set branch [register_pins [clock_tree_sinks [[$top_inst findITerm X] getNet]]]
  set in_branch {}
  foreach pin $branch {
    dict set in_branch $pin 1
  }
  set others {}
  foreach pin [register_pins [clock_tree_sinks $source]] {
    if {![dict exists $in_branch $pin]} {
      lappend others $pin
    }
  }
  set added 0
  set head $top_inst

  # Put the chain beside the driver of the branch
  # A clock gate drives the chain's first buffer, and its weak output adds about 0.2 ns to the
  # whole tree when that buffer sits 250 um away beside the branch.
  set driver [$source getFirstOutput]
  set place [location_um [expr {$driver eq "NULL" ? $top_inst : [$driver getInst]}]]
  if {[llength $others]} {
    estimate_parasitics -placement
    while {1} {
      set gap [expr {min([mean_latency $others] - [mean_latency $branch],
        [latest_latency $others] - [latest_latency $branch])}]
      if {$gap < $short} break
      set master [delay_master $gap $added]
      add_driver_cell ${top}_delay_[incr added] $master $place $source [list [$head findITerm A]] CLOCK
      set head [$block findInst ${top}_delay_$added]
      if {$added > 24} {
        error "the register branch of $top needs more than 24 delay cells"
      }
      estimate_parasitics -placement
    }
  }
  puts [format "%s: %d delay buffers in place of %d" $top $added [llength $chain]]
  if {[llength $others]} {
    puts [format "%s: latest register %.3f ns, latest of the other branches %.3f ns" $top \
      [latest_latency $branch] [latest_latency $others]]
  }
}

# Clock arrival at one pin at the slow corner, in ns
proc pin_latency {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get [lindex $times 1] slow] * 1e9}
}

# Whether a delay buffer starts the chain in front of a register branch
proc feeds_register_branch {inst} {
  while {1} {
    set loads [net_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match clkbuf_regs_* [$inst getName]]} {
      return 1
    }
    if {![string match delaybuf_* [$inst getName]]} {
      return 0
    }
  }
}

# Take out the builder's delay buffers that lift a branch of the gated tree above the rest
# The builder matches the clock gates' mean latencies with a lumped wire model, and its chains
# overshoot the latest register that no chain delays by up to 0.13 ns. That register sets the
# latency the tree needs, so a buffer goes where the latest register behind it comes nearer to it
# without the buffer. The chain that delays the register branch is left to the rebalancing below.
proc trim_delay_buffers {root_net} {
  global block

  # Find the delay buffers, from the root out, and the registers that no buffer delays
  set buffers {}
  set plain {}
  set pending [list [list $root_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net delayed
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]] && $output ne "NULL"
          && [$output getNet] ne "NULL"} {
        if {[string match clkbuf_regs_* [$inst getName]]} continue
        set delay [string match delaybuf_*_tree_gated [$inst getName]]
        if {$delay && ![feeds_register_branch $inst]} {
          lappend buffers $inst
        }
        lappend pending [list [$output getNet] [expr {$delayed || $delay}]]
      } elseif {!$delayed} {
        lappend plain $iterm
      }
    }
  }
  set reference [latest_latency [register_pins $plain]]
  puts [format "Latest register without delay buffers: %.3f ns" $reference]

  # Remove each buffer whose branch stays late enough without it
  set removed 0
  foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set pins [register_pins [clock_tree_sinks $output]]
    if {![llength $pins]} continue
    set delay [expr {[pin_latency [$inst findITerm X]] - [pin_latency [$inst findITerm A]]}]
    if {[latest_latency $pins] - $delay / 2 < $reference} continue
    foreach load [net_loads $output] {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    estimate_parasitics -placement
  }
  puts "Delay buffers removed from the gated tree: $removed of [llength $buffers]"
}

trim_delay_buffers [[$root_gate findITerm GCLK] getNet]

# Rebalance the gates' own trees first, then the roots
set tops [lmap inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} continue
  $inst getName
}]
foreach inner {1 0} {
  foreach top $tops {
    set source [[[$block findInst $top] findITerm A] getNet]
    while {[$source getFirstOutput] ne "NULL"
        && [string match delaybuf_* [[[$source getFirstOutput] getInst] getName]]} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    set driver [$source getFirstOutput]
    set behind_gate [expr {$driver ne "NULL" && [[$driver getInst] getName] ni
      [lmap gate $trunk_gates {$gate getName}]}]
    # Leave the MII trees' register branches up to 0.15 ns early
    # Their chains run while the block is idle, and the MII trees have most of the 0.6 ns skew
    # limit to spare (0.163 to 0.317 ns in run AE).
    if {$behind_gate == $inner} {
      rebalance_register_branch $top [expr {[string match *rx_clk* $top] ? 0.15 : 0.06}]
    }
  }
}

# Replace the builder's delay chains on the MII trees
# The builder matches the MII trees' branches with chains of buf_16, 30 to 37 a tree on the first
# layout, which drew 0.56 mW of its 1.86 mW while the block was idle. Each chain gives way to a
# buf_8 that drives its loads, with delay cells ahead of it.
# The builder's chains overshoot: in run C the registers and SRAMs behind them sat 0.5 to 0.6 ns
# after the rest of their tree (skew 0.728 ns on rx_clk2), and rebuilding each chain to its former
# latency kept that. Each chain is now rebuilt until the registers that it alone delays reach
# the mean latency of the tree's registers that no chain delays. A chain inside another (an
# SRAM's behind a clock gate's) starts once the outer one is done. All chains take a step in
# the same round, with one estimate of the parasitics per round: one estimate per cell made the
# tree stage take 47 minutes. A chain stops within 0.15 ns of the reference, since most of these
# chains run while the block is idle: with 0.05 ns they drew 0.077 mW of run AE's 0.698 mW idle.
proc replace_delay_chains {pattern} {
  global block
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match $pattern [[$driver getInst] getName]]
        && [llength [net_loads [$driver getNet]]] == 1} continue
    set chain [list $inst]
    while {1} {
      set loads [net_loads [[[lindex $chain end] findITerm X] getNet]]
      if {[llength $loads] != 1 || ![string match $pattern [[[lindex $loads 0] getInst] getName]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    if {![regexp {rx_clk(\d)} [$inst getName] -> port]} {
      error "delay chain [$inst getName] names no MII clock"
    }
    set pins [register_pins [clock_tree_sinks [[[lindex $chain end] findITerm X] getNet]]]
    if {[llength $pins]} {
      lappend chains [list $chain $pins $port]
    }
  }

  # The registers that no chain delays set each tree's reference
  set chained {}
  foreach item $chains {
    foreach pin [lindex $item 1] {
      dict set chained $pin 1
    }
  }
  estimate_parasitics -placement
  foreach port {0 1 2 3} {
    set plain [lmap pin [register_pins [clock_tree_sinks [[$block findBTerm rx_clk$port] getNet]]] {
      if {[dict exists $chained $pin]} continue
      set pin
    }]
    set reference($port) [mean_latency $plain]
    puts [format "rx_clk%d: %d registers behind no delay chain, mean latency %.3f ns" $port \
      [llength $plain] $reference($port)]
  }

  # Rebuild each chain as one buf_8 from its source
  set removed 0
  set rebuilt {}
  foreach item $chains {
    lassign $item chain pins port
    set first [lindex $chain 0]
    set name [$first getName]
    set source [[$first findITerm A] getNet]
    set place [location_um $first]
    set loads [net_loads [[[lindex $chain end] findITerm X] getNet]]
    foreach inst $chain {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    add_driver_cell $name sg13g2_buf_8 $place $source $loads CLOCK
    lappend rebuilt [dict create name $name head $name source $source place $place pins $pins \
      port $port cells 1 done 0]
  }

  # Each chain's own registers: those behind no chain inside it
  set count [llength $rebuilt]
  for {set i 0} {$i < $count} {incr i} {
    set inner {}
    set outer {}
    set pins_i [dict get [lindex $rebuilt $i] pins]
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} continue
      set pins_j [dict get [lindex $rebuilt $j] pins]
      if {[llength $pins_j] < [llength $pins_i] && [all_within $pins_j $pins_i]} {
        lappend inner {*}$pins_j
      } elseif {[llength $pins_j] > [llength $pins_i] && [all_within $pins_i $pins_j]} {
        lappend outer $j
      }
    }
    set own [lmap pin $pins_i {
      if {$pin in $inner} continue
      set pin
    }]
    lset rebuilt $i [dict replace [lindex $rebuilt $i] own $own outer $outer]
  }

  # Add delay cells in rounds
  set added $count
  for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    for {set i 0} {$i < $count} {incr i} {
      set item [lindex $rebuilt $i]
      if {[dict get $item done]} continue
      set waiting 0
      foreach j [dict get $item outer] {
        if {![dict get [lindex $rebuilt $j] done]} {
          set waiting 1
        }
      }
      if {$waiting} continue
      set own [dict get $item own]
      set gap [expr {[llength $own] ? $reference([dict get $item port]) - [mean_latency $own] : 0.0}]
      if {$gap < 0.15} {
        dict set item done 1
        puts [format "%s: %d cells, %d own registers, %.3f ns short of the reference" \
          [dict get $item name] [dict get $item cells] [llength $own] $gap]
        lset rebuilt $i $item
        continue
      }
      set cells [dict get $item cells]
      set head [$block findInst [dict get $item head]]
      set name [dict get $item name]_delay_$cells
      add_driver_cell $name [delay_master $gap $cells] [dict get $item place] [dict get $item source] \
        [list [$head findITerm A]] CLOCK
      dict set item head $name
      dict set item cells [incr cells]
      if {$cells > 16} {
        error "the delay chain at [dict get $item name] needs more than 16 cells"
      }
      lset rebuilt $i $item
      incr added
    }
    if {![llength [lsearch -all -exact [lmap item $rebuilt {dict get $item done}] 0]]} break
    if {$round > 40} {
      error "the delay chains did not settle in 40 rounds"
    }
  }
  puts "Delay chains replaced: $count, $removed buffers out, $added cells in, $round rounds"
}

# Whether every pin of a list is in another
proc all_within {pins others} {
  set in_others {}
  foreach pin $others {
    dict set in_others $pin 1
  }
  foreach pin $pins {
    if {![dict exists $in_others $pin]} {
      return 0
    }
  }
  return 1
}

# Downsize the clock buffers that run while the block is idle
# The builder's MII trees are of buf_16, and the hand-built trees of buf_8, most of them driving
# one to eight loads: in run D the 32 buf_16 of the MII trees that run while the block is idle drew
# 0.117 mW of internal power, of 0.880 mW in all. Every buffer ahead of the first clock gate of
# these trees becomes the smallest of buf_2, buf_4, buf_8 and its own cell that keeps the edges at
# its loads within a target at the slow corner. All buffers step up together, one estimate of the
# parasitics a round. The trunk and the gated trees are left as built, and so are the MII trees'
# delay chains, which are rebuilt below. The free-running root, a buf_8 beside its loads, is
# downsized with its tree. Downsized to the same edge target, the trunk came out 0.25 ns slower
# to every clk_core tree in a trial of this stage on run P's placement, which the gated tree's
# insertion of 3.0 ns cannot take. Each tree is downsized before it is balanced: done
# after, it raised the MII trees' skew from 0.10 to 0.22 ns to 0.26 to 0.41 ns at the tree stage.
proc downsize_running_buffers {roots target} {
  set steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set db [ord::get_db]
  set candidates {}
  set pending $roots
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} continue
      lappend pending [[$inst findITerm X] getNet]
      set top [lsearch -exact $steps $master]
      if {$top > 0 && ![string match *delaybuf_* [$inst getName]]} {
        lappend candidates [list $inst $top 0]
      }
    }
  }
  set changed [llength $candidates]
  for {set round 1} {$changed} {incr round} {
    foreach item $candidates {
      lassign $item inst top step
      if {[[$inst getMaster] getName] ne [lindex $steps $step]} {
        $inst swapMaster [$db findMaster [lindex $steps $step]]
      }
    }
    estimate_parasitics -placement
    set changed 0
    set next {}
    foreach item $candidates {
      lassign $item inst top step
      set edge 0.0
      foreach load [net_loads [[$inst findITerm X] getNet]] {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set edge [expr {max($edge, [get_property $pin slew_max])}]
      }
      if {$edge > $target && $step < $top} {
        incr step
        incr changed
      }
      lappend next [list $inst $top $step]
    }
    set candidates $next
  }
  set sizes {}
  foreach item $candidates {
    dict incr sizes [[[lindex $item 0] getMaster] getName]
  }
  puts "Running clock buffers after [expr {$round - 1}] rounds: $sizes"
}

downsize_running_buffers [lmap port {0 1 2 3} {
  [[ord::get_db_block] findBTerm rx_clk$port] getNet
}] 0.15

replace_delay_chains *delaybuf_*_rx_clk*

# Join each group of fewer than eight sinks to the nearest group of eight or more
# A small group gets a chain of its own from the gate, and delay cells to come as late as the
# others, all of which run while the block is idle. In run AH, clk_slow's groups of one and five
# sinks (port_monitor registers that placement drew towards the hub) drew 14 uW at idle with
# the heavier load on the gate, and the idle ratio read 0.2011. Joined, their sinks share the
# leaves of the larger group, which has room for them while it stays within 64 sinks.
proc join_small_groups {groups} {
  set large {}
  set small {}
  foreach group $groups {
    if {[llength $group] >= 8} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  if {![llength $large]} {
    return $groups
  }
  set kept {}
  foreach group $small {
    lassign [centroid $group] x y
    set best -1
    set best_distance 0.0
    for {set i 0} {$i < [llength $large]} {incr i} {
      set other [lindex $large $i]
      if {[llength $other] + [llength $group] > 64} continue
      lassign [centroid $other] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend kept $group
      continue
    }
    puts [format "Group of %d sinks around %.0f %.0f um joins the group of %d, %.0f um away" \
      [llength $group] $x $y [llength [lindex $large $best]] $best_distance]
    lset large $best [concat [lindex $large $best] $group]
  }
  concat $large $kept
}

# Build a sparse tree by hand: a chain to each group of nearby sinks and a leaf per eight sinks
# The builder spreads such sinks, which lie in both channels, beside the root and at the east
# edge, over leaves up to a millimetre wide. The chains run whenever clk_core does, clk_slow's
# while the block is idle too, so their buffers are buf_8: in run D the buf_16 at the head of
# each chain drew 5 to 20 uW while idle, for loads that a buf_8 drives.
proc build_group_tree {tree source} {
  set from [location_um [[$source getFirstOutput] getInst]]
  set index 0
  foreach group [join_small_groups [near_groups [net_loads $source] 150.0]] {
    set prefix clock_[string range $tree 4 end]_group_[incr index]
    set net [add_clock_chain $prefix $source $from [centroid $group] $group 300.0 sg13g2_buf_8]
    puts [format "%s group %d: %d sinks around %.0f %.0f um" $tree $index [llength $group] \
      {*}[centroid $group]]
    if {[llength $group] > 8} {
      set leaf 0
      foreach leaf_loads [load_groups $group] {
        add_driver_cell ${prefix}_leaf_[incr leaf] sg13g2_buf_8 [centroid $leaf_loads] $net \
          $leaf_loads CLOCK
      }
    }
  }
  return $index
}

set group_count(clk_free) [build_group_tree clk_free [[[$block findInst clock_free_root] findITerm X] getNet]]
set group_count(clk_slow) [build_group_tree clk_slow [[$slow_gate findITerm GCLK] getNet]]

# Buffer the clock nets that the builder left with more than eight loads
# Where a gate's loads lie close together, the builder hangs up to 32 leaf buffers on its first
# buffer. Each group of eight gets a buffer of its own.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads [net_loads $net]
  if {[llength $loads] <= 8} continue
  foreach group [load_groups $loads] {
    add_driver_cell clock_split_[incr split] sg13g2_buf_16 [centroid $group] $net $group CLOCK
  }
}
puts "Buffers added to clock nets over fanout 8: $split"
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Delay the earliest group of a hand-built tree until every group is within 100 ps of the latest
# Each delay cell loads the tree's root, so all groups are measured again after each one.
proc balance_groups {tree} {
  global block clock_pins group_count
  set source [[[$block findInst clock_[string range $tree 4 end]_group_1_1] findITerm A] getNet]
  set group_pins {}
  set heads {}
  set counts {}
  for {set group 1} {$group <= $group_count($tree)} {incr group} {
    set head clock_[string range $tree 4 end]_group_${group}_1
    dict set group_pins $group [lmap iterm [clock_tree_sinks [[[$block findInst $head] findITerm X] getNet]] {
      if {![dict exists $clock_pins $iterm]} continue
      dict get $clock_pins $iterm
    }]
    dict set heads $group $head
    dict set counts $group 0
  }
  while {1} {
    set means [dict map {group pins} $group_pins {mean_latency $pins}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
    set gap [expr {$latest - [dict get $means $earliest]}]
    if {$gap < 0.1} break
    dict incr counts $earliest
    if {[dict get $counts $earliest] > 12} {
      error "$tree group $earliest needs more than 12 delay cells"
    }
    set master [expr {$gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set name [dict get $heads $earliest]_delay_[dict get $counts $earliest]
    set head [$block findInst [dict get $heads $earliest]]
    add_driver_cell $name $master [location_um $head] $source [list [$head findITerm A]] CLOCK
    dict set heads $earliest $name
    estimate_parasitics -placement
  }
  dict for {group mean} $means {
    puts [format "%s group %d: %d delay cells, mean latency %.3f ns" $tree $group \
      [dict get $counts $group] $mean]
  }
}

downsize_running_buffers [list [[[$block findInst clock_free_root] findITerm A] getNet] \
  [[$slow_gate findITerm GCLK] getNet]] 0.15
balance_groups clk_free
balance_groups clk_slow

# Clock s_axil_phase ahead of the other free-running registers
# The register lies at the hub with its loads, and its output crosses the core to the AXI4-Lite
# port as data (global_place.tcl). Its clock comes from the free-running root through a leaf of
# its own, and every other branch of the root gets delay cells until its registers' mean latency
# lies a lead behind the register's, so that the output wire's delay is taken off the clock.
# The lead keeps clk_core's free-running registers, the clk_slow tree among them, within the skew
# target of 0.6 ns, and sign-off lists the register as clocked apart for pin timing.
proc clock_phase_early {lead} {
  global block
  set phase {}
  foreach inst [$block getInsts] {
    if {[string match {u_clock_reset/s_axil_phase*} [$inst getName]]
        && [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
      lappend phase $inst
    }
  }
  if {[llength $phase] != 1} {
    error "one s_axil_phase register expected, found [llength $phase]"
  }
  set root_net [[[$block findInst clock_free_root] findITerm X] getNet]
  set clock_pin [$phase findITerm CLK]
  if {$clock_pin ni [clock_tree_sinks $root_net]} {
    error "s_axil_phase is not clocked from the free-running root"
  }
  add_driver_cell clock_free_phase_leaf sg13g2_buf_2 [location_um $phase] $root_net \
    [list $clock_pin] CLOCK
  estimate_parasitics -placement
  set heads [lmap iterm [net_loads $root_net] {
    if {[[$iterm getInst] getName] eq "clock_free_phase_leaf"} continue
    $iterm getInst
  }]
  set cells 0
  foreach head $heads {
    set branch [$head getName]
    set pins [register_pins [clock_tree_sinks [[$head findITerm X] getNet]]]
    if {![llength $pins]} continue
    set step 0
    while {1} {
      set gap [expr {[pin_latency $clock_pin] + $lead - [mean_latency $pins]}]
      if {$gap < 0.05} break
      if {[incr step] > 8} {
        error "[$head getName] needs more than 8 delay cells for the s_axil_phase lead"
      }
      set master [expr {$gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      add_driver_cell ${branch}_delay_$step $master [location_um $head] $root_net \
        [list [$head findITerm A]] CLOCK
      set head [$block findInst ${branch}_delay_$step]
      estimate_parasitics -placement
      incr cells
    }
    puts [format "Free-running branch %s: %d delay cells, mean latency %.3f ns" $branch $step \
      [mean_latency $pins]]
  }
  puts [format "s_axil_phase clocked at %.3f ns through its own leaf, %d delay cells on the other branches" \
    [pin_latency $clock_pin] $cells]
}

# The lead counts against clk_core's skew, which spans the gated and free-running sinks together.
# Run W's 0.50 ns lead put s_axil_phase's register 0.743 ns before the gated tree's latest sink
# (limit 0.6 ns). The lead is 0.20 ns, and the short trees below are delayed to 0.35 ns under
# the gated tree's latest sink. In a trial of the tree stage a lead of 0.25 ns left the domain at
# 0.570 ns, and 0.20 ns takes the register 0.05 ns closer.
clock_phase_early 0.20

# Give each far group of registers on a leaf clock net a buffer of its own
# A leaf net can serve registers that lie far apart: in run D the builder's long-wire repeater on
# the free-running tree drove five clock_reset registers beside it and three more (s_axil_phase,
# cfg_request_seen and cfg_enable) a millimetre away at the AXI4-Lite ports, and their clock edges
# were 219 ps at the typical corner (at most 150). On a net that drives only registers and spans
# over 600 um, the group of registers nearest the driver stays on it, and every other group of
# registers within 150 um of each other gets a chain of buf_8 to its centre, one every 300 um.
# Where the driver is a buffer, the chain starts from the driver's input, so that the far group
# gets no extra stage: from the driver's output it came 0.3 ns after the rest of the free-running
# tree. A single buffer at the group fed that input's millimetre of wire from a buf_8 with
# 0.557 ns edges at the slow corner in a trial of the tree stage. At a spread of 300 um
# the step also split nine leaf nets of the builder's trees, each for one or two registers
# 230 to 450 um away, and those registers came up to 0.08 ns after the rest.
proc split_far_register_groups {spread} {
  global block dbu
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [net_loads $net]
    if {[llength $loads] < 2} continue
    set leaf 1
    foreach load $loads {
      if {[macro_pin $load] || [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} \
          [[[$load getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
    set xs [lmap load $loads {lindex [pin_point $load] 0}]
    set ys [lmap load $loads {lindex [pin_point $load] 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {max($width, $height) <= $spread} continue
    set groups [near_groups $loads 150.0]
    if {[llength $groups] < 2} continue
    lassign [location_um [$driver getInst]] dx dy
    set ranked [lsort -real -index 0 [lmap group $groups {
      lassign [centroid $group] cx cy
      list [expr {abs($cx - $dx) + abs($cy - $dy)}] $group
    }]]
    set name [[$driver getInst] getName]
    set source $net
    set input [[$driver getInst] findITerm A]
    if {[regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]] && $input ne "NULL"
        && [$input getNet] ne "NULL"
        && [llength [net_loads [$input getNet]]] + [llength $ranked] - 1 <= 8} {
      set source [$input getNet]
    }
    set source_driver [$source getFirstOutput]
    set from [expr {$source_driver eq "NULL" ? [location_um [$driver getInst]]
      : [location_um [$source_driver getInst]]}]
    foreach item [lrange $ranked 1 end] {
      set group [lindex $item 1]
      add_clock_chain [regsub -all {[^A-Za-z0-9_]} $name _]_far_[incr added] $source $from \
        [centroid $group] $group 300.0 sg13g2_buf_8
      puts [format "Clock net %s: %d registers %.0f um from its driver get a buffer" \
        [$net getName] [llength $group] [lindex $item 0]]
    }
  }
  return $added
}

set split_far [split_far_register_groups 600.0]
puts "Buffers added for far register groups: $split_far"
if {$split_far} {
  detailed_placement
  estimate_parasitics -placement
}

# Put one delay cell at the root of the free-running, clk_slow or clk_cfg tree
# The cells of the gated trees go behind their gates, where they toggle only while it is open.
proc add_tree_delay {tree master} {
  global block cfg_gate slow_gate
  set name [format "clock_%s_delay_%d" [string range $tree 4 end] [incr ::delay_cells($tree)]]
  if {$::delay_cells($tree) > 16} {
    error "$tree needs more than 16 delay cells"
  }
  if {$tree eq "clk_free"} {
    set root [$block findInst clock_free_root]
    set load [$root findITerm A]
    add_driver_cell $name $master [location_um $root] [$load getNet] [list $load] CLOCK
  } else {
    set gate [expr {$tree eq "clk_cfg" ? $cfg_gate : $slow_gate}]
    set source [[$gate findITerm GCLK] getNet]
    add_driver_cell $name $master [location_um $gate] $source [net_loads $source] CLOCK
  }
  estimate_parasitics -placement
}

# Delay the short trees to just below the gated tree
# The free-running, clk_slow and clk_cfg trees come out shorter than the gated one. Delay cells
# at their roots bring their registers within 0.6 ns of every gated register, which keeps hold
# repair between the trees small, while each stays under 2.7 ns. The free-running root's cells
# run while the block is idle, so large steps take one dlygate4sd3 (about 0.6 ns) rather than
# three dlygate4sd1; then dlygate4sd1 (about 0.2 ns) and buffers close the rest. The free-running
# tree goes nearer the gated tree's latest sink than the others, for s_axil_phase's register.
lassign [tree_latency clk_gated slow] gated_low gated_mean gated_high
set targets [list clk_free [expr {min($gated_high - 0.35, 2.5)}] \
  clk_slow [expr {min($gated_high - 0.45, 2.35)}] clk_cfg [expr {min($gated_high - 0.45, 2.35)}]]
puts [format "Gated tree %.3f to %.3f ns, target means of the short trees %s" \
  $gated_low $gated_high $targets]
foreach tree {clk_free clk_slow clk_cfg} {
  set ::delay_cells($tree) 0
  set target [dict get $targets $tree]
  while {[lindex [tree_latency $tree slow] 1] < $target - 0.8} {
    add_tree_delay $tree sg13g2_dlygate4sd3_1
  }
  while {[lindex [tree_latency $tree slow] 1] < $target - 0.2} {
    add_tree_delay $tree sg13g2_dlygate4sd1_1
  }
  while {[lindex [tree_latency $tree slow] 1] < $target - 0.05} {
    add_tree_delay $tree sg13g2_buf_2
  }
  puts [format "%s: %d delay cells, latency %.3f %.3f %.3f ns" $tree $::delay_cells($tree) \
    {*}[tree_latency $tree slow]]
}
# Delay clk_cfg one step further for s_axil_phase
# s_axil_phase leaves a clk_core register at the hub and is timed against clk_cfg's mean arrival,
# 1.1 mm away at the port. The lead of its clock (above) is bounded by the free-running tree's
# skew, and in a trial of the stages up to the repair after the trees the output read +0.425 ns
# in a slow-corner session, where run P's read +0.572 ns and signed off at +0.401 ns. One more
# delay cell behind the clk_cfg gate gives the output about 0.2 ns more and takes as much from
# its hold (+0.232 ns at the fast corner in that trial). The cell runs only while the gate is
# open, and clk_cfg's insertion delay stays within 2.7 ns.
add_tree_delay clk_cfg sg13g2_dlygate4sd1_1
puts [format "clk_cfg: %d delay cells for s_axil_phase, latency %.3f %.3f %.3f ns" \
  $::delay_cells(clk_cfg) {*}[tree_latency clk_cfg slow]]

detailed_placement
estimate_parasitics -placement

# Bring back leaf clock buffers that legalization put far from their registers
# Where the builder's branch point falls on an SRAM, legalization moves the buffer into the next
# free rows, which in the first routed layout lay 500 um from the four registers that it drove and
# gave them 280 ps clock edges. A buffer that drives only registers and lies over 120 um from
# their centroid goes to the register nearest that centroid, on rows, and is legalized there.
# Buffers that drive other buffers stay where the builder put them, and so do the builder's
# long-wire repeaters (wire*): moved to its registers, one left a 498 um wire at its input and
# 157 ps clock edges at cfg_request_seen.
proc pull_far_clock_buffers {limit} {
  global block dbu
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    if {[string match wire* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [net_loads [$output getNet]] {
      if {[macro_pin $iterm]} continue
      set iterm
    }]
    if {![llength $loads]} continue
    set leaf 1
    foreach load $loads {
      if {[regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} [[[$load getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
    lassign [centroid $loads] cx cy
    lassign [location_um $inst] x y
    if {abs($x - $cx) + abs($y - $cy) <= $limit} continue
    set nearest ""
    set best 1e12
    foreach load $loads {
      lassign [location_um [$load getInst]] lx ly
      set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
      if {$distance < $best} {
        set best $distance
        set nearest [$load getInst]
      }
    }
    puts [format "Clock buffer %s: %.0f um from its loads, moved beside %s" [$inst getName] \
      [expr {abs($x - $cx) + abs($y - $cy)}] [$nearest getName]]
    $inst setLocation {*}[$nearest getLocation]
    incr moved
  }
  return $moved
}

set moved [pull_far_clock_buffers 120.0]
puts "Clock buffers moved back to their loads: $moved"
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
}


# Hold the RTL clock gates again
foreach gate $rtl_gates {
  $gate setDoNotTouch 1
}

check_clock_fanout
report_clock_trees $flow_dir/reports/clock_trees_cts.txt

save_stage 4_1_cts
