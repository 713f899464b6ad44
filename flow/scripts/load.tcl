# Naos-PPE stage setup

set_thread_count $::env(NUM_THREADS)
set ::flow_scripts [file dirname [file normalize [info script]]]
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

# Flip-flops and their scan twins
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc read_views {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name} {
  read_views
  puts "Reading $::flow_dir/$name.odb"
  read_db $::flow_dir/$name.odb
}

proc save_stage {name} {
  puts "Writing $::flow_dir/$name.odb"
  write_db $::flow_dir/$name.odb
}

# Read the functional SDC, and stop on any name that matches nothing
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FUNC)]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $warnings]} {
    error "the SDC does not apply cleanly:\n[join $warnings \n]"
  }
  source $::flow_scripts/set_rc.tcl
  puts "Constraints read from $::env(SDC_FUNC)"
}

# Find the ring SRAMs of each port, in bank order
proc ring_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    if {![regexp {g_port\\?\[(\d)} [$inst getName] -> port]} {
      error "ring SRAM [$inst getName] names no port"
    }
    dict lappend found $port $inst
  }
  foreach port {0 1 2 3} {
    if {![dict exists $found $port] || [llength [dict get $found $port]] != 2} {
      error "port $port does not have two ring SRAMs"
    }
    dict set found $port [lsort -command compare_names [dict get $found $port]]
  }
  return $found
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc single_instance {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Check the database: supplies, macros, cell legality and timing constraints
proc check_database {{legal 1}} {
  set block [ord::get_db_block]
  set failures {}

  # Count unconnected supply pins
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open_supplies
      }
    }
  }
  puts "Unconnected supply pins: $open_supplies"
  if {$open_supplies} {
    lappend failures "$open_supplies supply pins unconnected"
  }
  # Before legalization only the grid itself is checked, since cells are not on their rails yet
  set grid_scope [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
      lappend failures "power grid $net: $message"
    }
  }

  # Check the macros against the core, the grid and each other
  set core [$block getCoreArea]
  set grid [[$block getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "Macros checked: [llength $macros]"

  # Check the standard cells once they are legalized
  if {$legal && [catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }

  # Check the timing constraints
  set report $::flow_dir/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    lappend failures "check_setup:\n$text"
  }

  if {[llength $failures]} {
    error "database check failed:\n[join $failures \n]"
  }
  puts "Database check passed"
}

# Ask the hold repair for more margin at the SRAMs' inputs
# In the first sign-off run every hold miss but one was at an SRAM input (A_DIN, A_ADDR, A_MEN,
# A_WEN, B_REN; worst -0.121 ns at the fast corner), where the repair with estimated parasitics
# had left 30 ps. Extra hold uncertainty on the SRAMs' clock pins, in the flow's session only,
# covers that step. The sign-off constraints are unchanged.
proc add_sram_hold_margin {margin} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp {_CLK$} [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != 36} {
    error "expected 36 SRAM clock pins, found [llength $pins]"
  }
  set_clock_uncertainty -hold $margin $pins
  puts "Hold margin of $margin ns on [llength $pins] SRAM clock pins"
}

# Hold the MII inputs to the scan shift mode's hold budget as well
# In func the MII inputs count from the rx_clk pin with the PHY's 10 ns of hold; in shift they
# count from the mean register arrival of their rx domain with none. The flow repairs with the
# func constraints alone, and run C missed hold in shift by 0.252 ns at 13 to 19 of these
# inputs, whose capture registers sit 0.31 ns after that mean. This adds the shift mode's hold
# budget (the shift SDC's -min 0.0) to the func one, in the flow's session only.
# The reference register must be the one that sign-off picks in its fast-corner session: the
# register nearest the fast corner's mean arrival. at_mean_arrival, with both corners loaded,
# picks the register nearest the mean at both, which put the reference up to 12 ps later.
proc fast_mean_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means fast]} {
    error "no fast-corner arrival for $clock"
  }
  set mean [dict get $means fast]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name fast]} continue
    lappend ranked [list [expr {abs([dict get $rising $name fast] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "no register of $clock has a rising fast-corner arrival"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "Shift hold reference of %s: %s, %.1f ps from the fast mean" $clock $label [expr {$off * 1e12}]]
  list -clock $name -reference_pin $pin
}

# The inputs get 100 ps of hold margin beyond the repair's own 30 ps. On run I's global route
# database this session read the worst shift-mode inputs 82 to 112 ps kinder than sign-off did on
# the routed wires (scripts/hold_gap.py), since the estimate put about twice the extracted
# capacitance on the input buffers' nets and on the rx tree. With 10 ps to keep at sign-off and
# 5 ps of spread between builds, 127 ps must be asked for. Each input can take delay cheaply,
# because its setup budget is half the 40 ns period.
proc add_shift_input_hold {} {
  foreach port {0 1 2 3} {
    set inputs [get_ports "mii${port}_rxd* mii${port}_rx_dv mii${port}_rx_er"]
    if {[llength $inputs] != 6} {
      error "expected 6 MII inputs on port $port, found [llength $inputs]"
    }
    set_input_delay {*}[fast_mean_reference rx_clk$port] -min -0.100 -add_delay $inputs
  }
  puts "Shift mode hold budget added on 24 MII inputs"
}

# Give clk_cfg the fast corner's own source latency while hold is repaired
# With both corners in one session, OpenSTA gives the generated clock one source latency for both:
# the early one of the fast corner and the late one of the slow corner. A fast hold check into
# clk_cfg then captures about 1 ns late, and the repair pads paths that sign-off times with 0.6 ns
# of slack and more. The late latency is set to the fast corner's own, which is the early one
# scaled by the late and early derates of the SDC. Slow setup from clk_cfg to clk_core then reads
# the launch early by the difference, which is added to that setup uncertainty so that no hold
# cell spends slow setup there. Slow hold into clk_cfg reads late by the same amount, so check it
# after the repair. The sign-off constraints are unchanged.
proc set_cfg_hold_latency {} {
  set report [sta::redirect_string_begin]
  report_clock_latency -clocks clk_cfg -digits 6
  set report [sta::redirect_string_end]
  set source [regexp -all -inline -line {^\s*(\S+)\s+(\S+) source latency$} $report]
  if {[llength $source] != 6} {
    error "cannot read the source latency of clk_cfg:\n$report"
  }
  set scale [expr {1.05 / 0.95}]
  set spread 0.0
  foreach {_ early slow_late} $source edge {rise fall} {
    set late [expr {$early * $scale}]
    set_clock_latency -source -late -$edge $late [get_clocks clk_cfg]
    set spread [expr {max($spread, $slow_late - $late)}]
    puts [format "clk_cfg %s source latency for hold: late %.3f ns (was %.3f)" $edge $late $slow_late]
  }
  set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup \
    [expr {0.261 + $spread}]
}

proc release_cfg_hold_latency {} {
  unset_clock_latency -source [get_clocks clk_cfg]
  unset_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup
}

# Give clk_cfg the slow corner's own source latency while setup is repaired
# The mirror of the hold case above: the early source latency of the generated clock is the fast
# corner's, so a slow setup check into clk_cfg captures about 0.5 ns early. In a trial of the
# repair after the trees, the session read s_axil_phase at -0.595 ns where a session with the slow
# corner alone read about +0.4 ns, and the repair strung buf_16 on that wire, which toggles every
# cycle while the block is idle. The early latency is set to the slow corner's own, which is the
# late one scaled by the early and late derates of the SDC. The sign-off constraints are unchanged.
proc set_cfg_setup_latency {} {
  set report [sta::redirect_string_begin]
  report_clock_latency -clocks clk_cfg -digits 6
  set report [sta::redirect_string_end]
  set source [regexp -all -inline -line {^\s*(\S+)\s+(\S+) source latency$} $report]
  if {[llength $source] != 6} {
    error "cannot read the source latency of clk_cfg:\n$report"
  }
  set scale [expr {0.95 / 1.05}]
  foreach {_ fast_early late} $source edge {rise fall} {
    set early [expr {$late * $scale}]
    set_clock_latency -source -early -$edge $early [get_clocks clk_cfg]
    puts [format "clk_cfg %s source latency for setup: early %.3f ns (was %.3f)" $edge $early $fast_early]
  }
}

proc release_cfg_setup_latency {} {
  unset_clock_latency -source [get_clocks clk_cfg]
}

# Put the trunk gates at the clock root, the middle of the gated tree's sinks
# The root gate sits on a row boundary there, and the clk_slow and clk_cfg gates 14 um west of
# it, at the hub where the trunk ends. Returns the root and the hub in um.
proc place_clock_hub {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {root cfg slow} {
    set gate($name) [$block findInst u_clock_reset/u_${name}_gate/u_cell]
    if {$gate($name) eq "NULL"} {
      error "the $name gate of clock_reset is missing"
    }
  }
  set box [[[$gate(root) findITerm GCLK] getNet] getTermBBox]
  set root_x [expr {double([$box xCenter]) / $dbu}]
  set root_y [expr {round([$box yCenter] / $dbu / 3.78) * 3.78}]
  set hub_x [expr {$root_x - 14.0}]
  $gate(root) setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
  $gate(slow) setLocation [expr {round($hub_x * $dbu)}] [expr {round(($root_y - 7.56) * $dbu)}]
  $gate(cfg) setLocation [expr {round($hub_x * $dbu)}] [expr {round(($root_y + 15.12) * $dbu)}]
  list $root_x $root_y $hub_x
}
