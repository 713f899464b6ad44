# Naos-PPE clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

load_stage 3_5_place_dp
source $::env(PLATFORM_PATH)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
create_tree_clocks

# Release the trunk gates for the tree builder
# The builder moves their output loads onto its buffers and stops on a dont_touch instance
# (ODB-0370). Both gates are held again once the trees stand.
set root_gate [$block findInst u_clock_reset/u_root_gate/u_cell]
set cfg_gate [$block findInst u_clock_reset/u_cfg_gate/u_cell]
foreach gate [list $root_gate $cfg_gate] {
  if {$gate eq "NULL"} {
    error "a trunk gate of clock_reset is missing"
  }
  $gate setDoNotTouch 0
}

# Split the port net into the two trunk gates and the free-running sinks
set port [$block findBTerm clk_core]
set port_net [$port getNet]
$port_net setSigType CLOCK
set port_box [$port getBBox]
set port_x [expr {double([$port_box xCenter]) / $dbu}]
set port_y [expr {double([$port_box yCenter]) / $dbu}]
lassign [location_um $root_gate] root_x root_y
set free_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ni [list $root_gate $cfg_gate]} {
    lappend free_loads $iterm
  }
}
puts "Free-running sinks on the port net: [llength $free_loads]"

# Move the clk_cfg gate beside the root gate
# The placer put it beside axil_slave, which left a millimetre of trunk toggling at idle. Beside
# the root only its enable wire runs east, and the clk_cfg tree toggles only while the gate is open.
set hub_x [expr {$root_x - 14.0}]
$cfg_gate setLocation [expr {round($hub_x * $dbu)}] [expr {round(($root_y - 7.56) * $dbu)}]

# Build the trunk, one strong buffer at the pin and one beside the gates
set pin_net [add_driver_cell clock_trunk_pin sg13g2_buf_16 [list $port_x [expr {$port_y - 8.0}]] $port_net {} CLOCK]
set hub_net [add_driver_cell clock_trunk_hub sg13g2_buf_16 [list $hub_x $root_y] $pin_net \
  [list [$root_gate findITerm CLK] [$cfg_gate findITerm CLK]] CLOCK]

# Gather the free-running sinks under a root of their own
add_driver_cell clock_free_root sg13g2_buf_8 [list $hub_x [expr {$root_y + 7.56}]] $hub_net $free_loads CLOCK

# Build the trees under both gates and the MII pins
# A clock on each gate makes it a root of its own, in which the builder balances the clock gates
# below it. The trunk and the free-running branch are left as placed here.
create_clock -name tree_gated -period 8.695 [get_pins u_clock_reset/u_root_gate/u_cell/GCLK]
create_clock -name tree_cfg -period 17.39 [get_pins u_clock_reset/u_cfg_gate/u_cell/GCLK]
set_cts_config -skip_nets [get_nets clk_core]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -repair_clock_nets
foreach clock {tree_gated tree_cfg} {
  delete_clock [get_clocks $clock]
}

# Buffer the clock nets that the builder left with more than eight loads
# Where a gate's loads lie close together, the builder hangs up to 32 leaf buffers on its first
# buffer. Each group of eight gets a buffer of its own.
proc split_clock_nets {} {
  global block
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] <= 8} continue
    foreach group [load_groups $loads] {
      add_driver_cell clock_split_[incr ::split_buffers] sg13g2_buf_16 [centroid $group] $net $group CLOCK
      incr added
    }
  }
  puts "Buffers added to clock nets over fanout 8: $added"
}

set split_buffers 0
set_propagated_clock [all_clocks]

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

# Run a chain of buffers from a net to a place, one every 300 um, the last driving the loads
proc add_clock_chain {name source from to loads} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / 300.0)))}]
  set net $source
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($x1 - $x0)} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set rest [expr {$along - abs($x1 - $x0)}]
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
    set net [add_driver_cell ${name}_$step sg13g2_buf_16 $point $net [expr {$step == $count ? $loads : {}}] CLOCK]
  }
  return $net
}

# Build the free-running tree by hand
# The builder spreads these few sinks, which lie in both channels, beside the root and at the east
# edge, over leaves up to a millimetre wide. Each group of nearby sinks gets a chain of its own
# from the free root and a leaf buffer for every eight sinks, and the groups are then brought to
# the same mean latency.
set free_net [[[$block findInst clock_free_root] findITerm X] getNet]
set free_sinks [lmap iterm [$free_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set from [location_um [$block findInst clock_free_root]]
set index 0
foreach group [near_groups $free_sinks 150.0] {
  set net [add_clock_chain clock_free_group_[incr index] $free_net $from [centroid $group] $group]
  puts [format "Free-running group %d: %d sinks around %.0f %.0f um" $index [llength $group] {*}[centroid $group]]
  if {[llength $group] > 8} {
    set leaf 0
    foreach leaf_loads [load_groups $group] {
      add_driver_cell clock_free_group_${index}_leaf_[incr leaf] sg13g2_buf_8 [centroid $leaf_loads] \
        $net $leaf_loads CLOCK
    }
  }
}
split_clock_nets
estimate_parasitics -placement
detailed_placement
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

# Find the register clock pins below each free-running group
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
for {set group 1} {$group <= $index} {incr group} {
  set net [[[$block findInst clock_free_group_${group}_1] findITerm X] getNet]
  dict set group_pins $group [lmap iterm [clock_tree_sinks $net] {
    if {![dict exists $clock_pins $iterm]} continue
    dict get $clock_pins $iterm
  }]
  dict set heads $group clock_free_group_${group}_1
  dict set counts $group 0
}

# Delay the earliest group until every group is within 100 ps of the latest
# Each delay cell loads the free root, so all groups are measured again after each one.
while {1} {
  set means [dict map {group pins} $group_pins {mean_latency $pins}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
  set gap [expr {$latest - [dict get $means $earliest]}]
  if {$gap < 0.1} break
  dict incr counts $earliest
  set count [dict get $counts $earliest]
  if {$count > 12} {
    error "free-running group $earliest needs more than 12 delay cells"
  }
  set master [expr {$gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  puts [format "Free-running group %d is %.3f ns early, adding %s" $earliest $gap $master]
  set name clock_free_group_${earliest}_delay_$count
  set head [$block findInst [dict get $heads $earliest]]
  add_driver_cell $name $master [location_um $head] $free_net [list [$head findITerm A]] CLOCK
  dict set heads $earliest $name
  estimate_parasitics -placement
}
dict for {group mean} $means {
  puts [format "Free-running group %d: %d delay cells, mean latency %.3f ns" $group [dict get $counts $group] $mean]
}

# Put one delay cell at the root of the free-running or the clk_cfg tree
proc add_tree_delay {tree master} {
  global block cfg_gate
  set name [format "clock_%s_delay_%d" [string range $tree 4 end] [incr ::delay_cells($tree)]]
  if {$::delay_cells($tree) > 16} {
    error "$tree needs more than 16 delay cells"
  }
  if {$tree eq "clk_free"} {
    set root [$block findInst clock_free_root]
    set load [$root findITerm A]
    add_driver_cell $name $master [location_um $root] [$load getNet] [list $load] CLOCK
  } else {
    set source [[$cfg_gate findITerm GCLK] getNet]
    set loads [lmap iterm [$source getITerms] {
      if {[$iterm getInst] eq $cfg_gate} continue
      set iterm
    }]
    add_driver_cell $name $master [location_um $cfg_gate] $source $loads CLOCK
  }
  estimate_parasitics -placement
}

# Delay the free-running and clk_cfg trees to just below the gated tree
# Both trees come out shorter than the gated one. Delay cells at their roots (coarse steps, then
# buffers) bring their registers within 0.6 ns of every gated register, which keeps hold repair
# between the trees small, while both stay under 2.7 ns.
lassign [tree_latency clk_gated slow] gated_low gated_mean gated_high
set target [expr {min($gated_high - 0.45, 2.35)}]
puts [format "Gated tree %.3f to %.3f ns, target mean of clk_free and clk_cfg %.3f ns" \
  $gated_low $gated_high $target]
foreach tree {clk_free clk_cfg} {
  set ::delay_cells($tree) 0
  while {[lindex [tree_latency $tree slow] 1] < $target - 0.2} {
    add_tree_delay $tree sg13g2_dlygate4sd1_1
  }
  while {[lindex [tree_latency $tree slow] 1] < $target - 0.05} {
    add_tree_delay $tree sg13g2_buf_2
  }
  puts [format "%s: %d delay cells, latency %.3f %.3f %.3f ns" $tree $::delay_cells($tree) \
    {*}[tree_latency $tree slow]]
}
detailed_placement
estimate_parasitics -placement

# Hold the trunk gates again
foreach gate [list $root_gate $cfg_gate] {
  $gate setDoNotTouch 1
}

check_clock_fanout
report_clock_trees $flow_dir/reports/clock_trees_cts.txt

save_stage 4_1_cts
