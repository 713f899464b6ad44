# Naos-PPE clock tree figures

if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Make the clocks that the trees are built and measured with
# Only the pin clocks are made, and clk_core runs through both trunk gates. A session with two
# corners gives a generated clock one source latency for both, so clk_cfg is measured here
# through its gate, with the same cells and wires as the functional clk_cfg.
proc create_tree_clocks {} {
  create_clock -name clk_core -period 8.695 [get_ports clk_core]
  foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 39.996 [get_ports rx_clk$port]
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core rx_clk*}]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Name each tree by the net at its root
proc clock_tree_roots {} {
  set block [ord::get_db_block]
  set roots [dict create \
    clk_free [[$block findInst clock_free_root] findITerm X] \
    clk_gated [[$block findInst u_clock_reset/u_root_gate/u_cell] findITerm GCLK] \
    clk_cfg [[$block findInst u_clock_reset/u_cfg_gate/u_cell] findITerm GCLK] \
    clk_slow [[$block findInst u_clock_reset/u_slow_gate/u_cell] findITerm GCLK]]
  foreach port {0 1 2 3} {
    dict set roots rx_clk$port [$block findBTerm rx_clk$port]
  }
  dict map {tree term} $roots {
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "the root of $tree is missing"
    }
    $term getNet
  }
}

# Follow a clock net through buffers, inverters, delay cells and clock gates to its sinks
proc clock_tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] in {SCE GATE}} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Register latencies by clock pin, {corner seconds} each
# A latency is taken midway between early and late arrival, as the port budgets take it.
proc register_latencies {} {
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set registers [sta::sta_to_db_pin $pin] $corners
    }
  }
  return $registers
}

# Least, mean and most register latency of one tree at one corner, in ns
proc tree_latency {tree corner {registers {}}} {
  if {![dict size $registers]} {
    set registers [register_latencies]
  }
  set times {}
  foreach iterm [clock_tree_sinks [dict get [clock_tree_roots] $tree]] {
    if {[dict exists $registers $iterm $corner]} {
      lappend times [expr {[dict get $registers $iterm $corner] * 1e9}]
    }
  }
  if {![llength $times]} {
    error "no register latency for $tree at $corner"
  }
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]
}

# Check that no clock net drives more than eight pins
proc check_clock_fanout {} {
  set worst 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 8} {
      error "clock net [$net getName] drives $loads pins"
    }
    set worst [expr {max($worst, $loads)}]
  }
  puts "Largest clock net fanout: $worst"
}

# Report insertion delay and skew of each tree at each corner, and the SRAM clock pins
proc report_clock_trees {file} {
  set registers [register_latencies]
  set corners [lsort -decreasing [dict keys [lindex [dict values $registers] 0]]]
  set stream [open $file w]
  set line [format "%-10s %6s %6s  %-6s %8s %8s %8s %8s" tree flops srams corner min mean max skew]
  puts $stream $line
  puts $line
  set reached {}
  dict for {tree net} [clock_tree_roots] {
    set flops 0
    set srams 0
    foreach iterm [clock_tree_sinks $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr srams
        dict set reached $iterm $tree
      } elseif {[dict exists $registers $iterm]} {
        incr flops
      }
    }
    foreach corner $corners {
      lassign [tree_latency $tree $corner $registers] low mean high
      set line [format "%-10s %6d %6d  %-6s %8.3f %8.3f %8.3f %8.3f" $tree $flops $srams \
        $corner $low $mean $high [expr {$high - $low}]]
      puts $stream $line
      puts $line
    }
  }

  # Check that every SRAM clock pin hangs on a tree
  set line [format "%-48s %-10s" "SRAM clock pin" tree]
  foreach corner $corners {
    append line [format " %8s" $corner]
  }
  puts $stream $line
  puts $line
  foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set name [get_full_name $pin]
    if {![dict exists $reached $iterm]} {
      close $stream
      error "$name is on no clock tree"
    }
    set times [lindex [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] 1]
    set line [format "%-48s %-10s" $name [dict get $reached $iterm]]
    foreach corner $corners {
      append line [format " %8.3f" [expr {[dict get $times $corner] * 1e9}]]
    }
    puts $stream $line
    puts $line
  }
  close $stream
}
