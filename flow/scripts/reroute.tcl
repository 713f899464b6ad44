# Naos-PPE repair after detailed routing

source [file join [file dirname [info script]] load.tcl]

set edge_limit 0.14
set larger_buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Check a stage on its extracted wires, in a session of its own
# This script starts that session with REROUTE_EXTRACT set to the stage, because extraction
# rewrites the wires of the database it reads. The session lists the loaded nets that extraction
# leaves without full parasitics, and the clock buffers whose sinks see slower edges than
# edge_limit at the typical corner, where sign-off judges clock edges (at most 0.15 ns).
# OpenRCX can leave a branch of a connected wire out of the net's resistor network: run F's first
# sign-off run read B_DIN[24] of a ring SRAM as open on its tie net, where the branch started
# mid-segment on Metal2.
if {[info exists ::env(REROUTE_EXTRACT)]} {
  set stage $::env(REROUTE_EXTRACT)

  # Read the typical corner alone
  define_corners typ
  foreach lib $::env(SLOW_LIBS) {
    set typical [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
    if {$typical eq $lib || ![file exists $typical]} {
      error "no typical view beside $lib"
    }
    read_liberty -corner typ $typical
  }
  read_db $flow_dir/$stage.odb

  # Extract with the kit's rules and via cut resistances
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $flow_dir/reports/${stage}_check.spef
  read_spef $flow_dir/reports/${stage}_check.spef

  # Read the drivers without parasitics or with part of them
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  puts "Drivers without parasitics: $unannotated, with part of them: $partial"

  # Keep the nets that have loads
  # Unused SRAM outputs and clock tree dummy loads drive nets without loads, which carry no wire.
  set names {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq "" || ![llength [sta::net_load_pins $net]]} continue
    lappend names [get_full_name $net]
  }
  set names [lsort -unique $names]
  set stream [open $flow_dir/reports/${stage}_open_nets.txt w]
  puts $stream [join $names \n]
  close $stream
  puts "Loaded nets without full parasitics: [llength $names]"

  # Find the clock pins with slow edges and their drivers
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set pins [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}]
  if {![llength $pins]} {
    error "no clock pins found"
  }
  set drivers {}
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $edge_limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $pin] has a slow edge and no single driver"
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    puts [format "Clock edge %.3f ns at %s, driven by %s" $slew [get_full_name $pin] $cell]
    lappend drivers $cell
  }
  set drivers [lsort -unique $drivers]
  set stream [open $flow_dir/reports/${stage}_slow_clock_drivers.txt w]
  puts $stream [join $drivers \n]
  close $stream
  puts [format "Clock pins: %d, slowest edge %.3f ns, drivers of edges over %.2f ns: %d" [llength $pins] \
    $worst $edge_limit [llength $drivers]]
  exit
}

# Check a saved stage in a session of its own and read back its lists
proc check_stage {stage} {
  global flow_dir
  exec env REROUTE_EXTRACT=$stage openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    [file join $::flow_scripts reroute.tcl] >@ stdout 2>@ stderr
  set lists {}
  foreach list {open_nets slow_clock_drivers} {
    set stream [open $flow_dir/reports/${stage}_$list.txt]
    lappend lists [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] ""]
    close $stream
  }
  return $lists
}

# Give the far registers of a clock branch net a buffer of their own
# A register can hang on a branch net beside the leaf buffers that the net drives. In run AG two
# spare flops sat 650 um from their branch buffer (0.33 ns edges), where a buf_16 left 0.31 ns,
# since the wire sets the edge. The registers over 150 um from the driver get a buf_8 at their
# centroid, one stage later, as a leaf buffer would give them.
proc split_far_registers {driver} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set output [$driver getFirstOutput]
  set net [$output getNet]
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {dfrbp} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > 150.0} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    error "[$driver getName] is a [[$driver getMaster] getName] with no register over 150 um away"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name [$driver getName]_far
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  # The net takes a name of its own, since SPEF reads a net node named after a cell as that
  # cell's pin, and the net then reads as open.
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $leaf
  }
  puts [format "%s: %d registers over 150 um away moved to %s" [$driver getName] [llength $far] $name]
  return $name
}

load_stage 5_2_route
source [file join [file dirname [info script]] macro_diodes.tcl]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set route_args [list -verbose 1 -output_drc $flow_dir/reports/reroute_drc.rpt]

# Take the trees' non-default rules off
# Read back from the database, the clock wires break the rules' doubled spacing at the Metal1 rails
# and beside other nets on Metal2, which the router did not count when it laid them. With the
# rules on, the router reported 1,312 such violations on run F after its first pass. The wires
# stay as laid, and the kit's own spacing holds for them.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "Non-default rules taken off $rules nets"

# Repair the antenna violations that the wires still break
# The detailed route stage stops after three rounds of one diode pass each. In run N one scan net
# (ring_capture[253]) kept its violation after three diodes: a 249 um Metal2 run from the SCD pin of
# a scan flop (Metal2 at 234 of 200 times the gate area) reached its diodes only through Metal3, so
# they did not count at Metal2. Each round here moves such a net's long guides up two layers
# (Metal2 to Metal4, Metal3 to Metal5), with the layers between at each end, and routes it again; a
# net with no long guide gets a diode pass with 20% margin instead. It stops if a violation remains
# after three rounds.
proc antenna_nets {report} {
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}

proc promote_long_guides {net} {
  set tech [ord::get_db_tech]
  set up {Metal2 {Metal3 Metal4} Metal3 {Metal4 Metal5}}
  set gcell 7200
  set old {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend old [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  set promoted 0
  foreach item $old {
    lassign $item layer via x0 y0 x1 y1 congested
    if {[dict exists $up [$layer getName]] && max($x1 - $x0, $y1 - $y0) > 3 * $gcell} {
      incr promoted
    }
  }
  if {!$promoted} {
    return 0
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach item $old {
    lassign $item layer via x0 y0 x1 y1 congested
    set name [$layer getName]
    if {![dict exists $up $name] || max($x1 - $x0, $y1 - $y0) <= 3 * $gcell} {
      odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] $congested
      continue
    }
    lassign [dict get $up $name] mid high
    set mid [$tech findLayer $mid]
    set high [$tech findLayer $high]
    puts [format "%s: %s guide (%.1f, %.1f) to (%.1f, %.1f) moved to %s" [$net getName] $name \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [$high getName]]
    odb::dbGuide_create $net $high $high [odb::Rect x $x0 $y0 $x1 $y1] 0
    if {$y1 - $y0 > $x1 - $x0} {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
    }
    foreach end $ends {
      foreach end_layer [list $layer $mid $high] {
        odb::dbGuide_create $net $end_layer $end_layer [odb::Rect x {*}$end] 0
      }
    }
  }
  return 1
}

proc repair_antenna_rounds {label} {
  global flow_dir route_args
  set block [ord::get_db_block]
  for {set round 1} {[check_antennas -report_file $flow_dir/reports/antennas_$label.txt]} {incr round} {
    if {$round > 3} {
      error "the routed nets break the antenna rules after three repair rounds ($label)"
    }
    set diodes 0
    foreach name [antenna_nets $flow_dir/reports/antennas_$label.txt] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the antenna report names $name, which is not in the database"
      }
      if {[promote_long_guides $net]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      } else {
        set diodes 1
      }
    }
    puts "Antenna repair ($label), round $round[expr {$diodes ? ", with a diode pass" : ""}]"
    if {$diodes} {
      remove_fillers
      repair_antennas -iterations 1 -ratio_margin 20
      filler_placement {sg13g2_fill_2 sg13g2_fill_1}
      global_connect
    }
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
}
repair_antenna_rounds reroute_start

# Repair until the extracted wires show no open net and no slow clock edge
for {set round 1} {1} {incr round} {
  save_stage 5_3_reroute
  lassign [check_stage 5_3_reroute] open_nets slow_drivers
  puts "Round $round: [llength $open_nets] nets read as open, [llength $slow_drivers] clock buffers too weak"
  if {![llength $open_nets] && ![llength $slow_drivers]} break
  if {$round > 3} {
    error "the routed wires still have open nets or slow clock edges after three rounds"
  }
  set touched {}
  foreach name $open_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the database"
    }
    dict set touched $name $net
  }

  # Give each weak clock buffer the next drive strength
  # The tree stage sizes the running buffers on placement parasitics. Run F's routed leaf net
  # of clkbuf_1_0__f_rx_clk1_regs, a sg13g2_buf_2, gave 0.204 ns edges at six registers.
  if {[llength $slow_drivers]} {
    remove_fillers
    global_route -start_incremental
    set places {}
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    set new_cells {}
    foreach name $slow_drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the database"
      }
      set master [[$inst getMaster] getName]
      if {[dict exists $larger_buffer $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
        puts "$name: $master replaced by [dict get $larger_buffer $master]"
        continue
      }
      lappend new_cells [split_far_registers $inst]
    }

    # A split clock net that reaches an SRAM's clock pin needs a diode beside the pin again
    # The diodes go on free sites and stay where they are put while the new cells are legalized.
    place_macro_diodes sram_diode_reroute_$round

    # Legalize the resized and new cells alone
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $slow_drivers [$inst getName]] >= 0
          || [lsearch -exact $new_cells [$inst getName]] >= 0} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route the nets of every cell that moved or changed
    foreach inst [$block getInsts] {
      set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
      if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq $now} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_reroute.rpt
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
  }

  # Clear the wires of the listed nets and route them again
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Round $round: routing [dict size $touched] nets again"
  detailed_route {*}$route_args
  repair_antenna_rounds reroute
}
