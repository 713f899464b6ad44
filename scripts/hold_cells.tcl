# Hold cells by the clocks of the worst fast-corner hold path through each, and delay cells on s_axil_phase
#
# Reads HOLD_ODB with its extraction HOLD_SPEF at the fast corner alone, in func, as runs/clock_trees.rst
# counts hold cells (one corner, no flow margins), here on extracted wires. A hold cell is an instance
# that the resizer named holdN. The check fails when a hold cell whose worst hold path is captured by
# clk_cfg has more than HOLD_CELL_SLACK (0.6 ns) of slack, or when a delay cell (sg13g2_dlygate*) lies
# on the worst slow-corner setup path to s_axil_phase, which the second session times.
# With HOLD_SELFTEST set, the session adds two delay cells named hold999998 and hold999999 in front of
# the D pin of the clk_cfg register with the most fast hold slack, and a delay cell before the
# s_axil_phase port, and writes the result as a bad input, on which both sessions must fail.

proc fail {message} {
  puts "hold cells: FAIL, $message"
  exit 1
}

foreach variable {HOLD_ODB HOLD_SPEF HOLD_CORNER HOLD_REPORT FAST_LIBS SLOW_LIBS PLATFORM_PATH} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(HOLD_ODB)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
set corner $::env(HOLD_CORNER)
if {$corner ni {fast slow}} {
  fail "HOLD_CORNER is '$corner', not fast or slow"
}
# HOLD_SPEF is the extraction, or placement or global_routing for a trial on an unrouted stage
proc read_parasitics {} {
  set spef $::env(HOLD_SPEF)
  if {$spef in {placement global_routing}} {
    estimate_parasitics -$spef
  } elseif {[file exists $spef]} {
    read_spef $spef
  } else {
    fail "HOLD_SPEF is '$spef', which is neither placement, global_routing nor a SPEF file"
  }
}
set limit [expr {[info exists ::env(HOLD_CELL_SLACK)] ? $::env(HOLD_CELL_SLACK) : 0.6}]

try {
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
  puts "Reading $::env(HOLD_ODB)"
  read_db $::env(HOLD_ODB)
  set block [ord::get_db_block]

  # The bad input: a buffer named as a hold cell in front of a clk_cfg register
  if {[info exists ::env(HOLD_SELFTEST)] && $corner eq "fast"} {
    set ::clock_tree_built 1
    read_sdc constraints/naos_ppe_func.sdc
    source $::env(PLATFORM_PATH)/setRC.tcl
    read_parasitics
    set best ""
    set best_slack -1e9
    foreach cell [all_registers -cells -clock [get_clocks clk_cfg]] {
      set d [get_pins -quiet [get_full_name $cell]/D]
      if {![llength $d]} continue
      set slack [get_property $d slack_min]
      if {$slack ne "INF" && $slack > $best_slack} {
        set best_slack $slack
        set best $d
      }
    }
    if {$best eq ""} {
      fail "self-test found no clk_cfg register with a D pin"
    }
    # two delay cells in series, each named as the resizer names a hold cell
    set iterm [sta::sta_to_db_pin $best]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    foreach name {hold999998 hold999999} {
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      # placed on its register, so that the wire estimate stays short
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
    }
    puts [format "Self-test: hold999998 and hold999999 added before %s (%.3f ns of fast hold slack)" \
      [get_full_name $best] $best_slack]
    # and a delay cell between s_axil_phase's driver and its port
    set bterm [$block findBTerm s_axil_phase]
    set port_net [$bterm getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] selftest_delay]
    set delay_net [odb::dbNet_create $block selftest_delay_net]
    $bterm disconnect
    $bterm connect $delay_net
    [$delay findITerm A] connect $port_net
    [$delay findITerm X] connect $delay_net
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
      $delay setLocation {*}[[$driver getInst] getLocation]
      $delay setPlacementStatus PLACED
    }
    puts "Self-test: selftest_delay (sg13g2_dlygate4sd3_1) added before the s_axil_phase port"
    # Time the changed netlist afresh in a new session
    set scratch [file rootname $::env(HOLD_REPORT)]_selftest.odb
    write_db $scratch
    puts "HOLD_SELFTEST_ODB $scratch"
    exit 0
  }

  set ::clock_tree_built 1
  read_sdc constraints/naos_ppe_func.sdc
  source $::env(PLATFORM_PATH)/setRC.tcl
  read_parasitics

  set out [open $::env(HOLD_REPORT) w]
  puts $out "# $::env(HOLD_ODB), $::env(HOLD_SPEF), $corner corner alone, func"
  set status 0

  if {$corner eq "fast"} {
    # Launch clock of a path by its start register
    suppress_message STA 1010
    set reg_clock [dict create]
    foreach clk [all_clocks] {
      foreach cell [all_registers -cells -clock $clk] {
        dict lappend reg_clock [get_full_name $cell] [get_name $clk]
      }
    }
    proc launch_clock {pe} {
      set start [[$pe path] start_path]
      if {$start eq "NULL"} {
        return none
      }
      set inst [[$start pin] instance]
      if {$inst ne "NULL" && [dict exists $::reg_clock [get_full_name $inst]]} {
        return [join [lsort -unique [dict get $::reg_clock [get_full_name $inst]]] +]
      }
      return input
    }

    set hold_cells {}
    foreach inst [$block getInsts] {
      if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells $inst
      }
    }
    set by_key [dict create]
    set over_key [dict create]
    set into_cfg 0
    set over_cfg 0
    foreach inst $hold_cells {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
      if {$output eq ""} {
        fail "hold cell [$inst getName] has no output pin"
      }
      set found [find_timing_paths -path_delay min -through [get_pins $output]]
      if {![llength $found]} {
        dict incr by_key unconstrained
        puts $out [format "%s\tunconstrained" [$inst getName]]
        continue
      }
      set pe [lindex $found 0]
      set capture [$pe target_clk]
      set capture_name [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
      set key "[launch_clock $pe] -> $capture_name"
      set slack [sta::time_sta_ui [$pe slack]]
      dict incr by_key $key
      puts $out [format "%s\t%s\t%s\t%.4f" [$inst getName] [[$inst getMaster] getName] $key $slack]
      if {$slack > $limit} {
        dict incr over_key $key
      }
      if {$capture_name eq "clk_cfg"} {
        incr into_cfg
        if {$slack > $limit} {
          incr over_cfg
          puts "hold cell [$inst getName] ($key) has [format %.3f $slack] ns of fast hold slack"
        }
      }
    }
    puts [format "Hold cells %d, by the clocks of the worst fast hold path through each:" [llength $hold_cells]]
    foreach key [lsort [dict keys $by_key]] {
      set over [expr {[dict exists $over_key $key] ? [dict get $over_key $key] : 0}]
      puts [format "  %-28s %5d, %d with over %.1f ns of slack" $key [dict get $by_key $key] $over $limit]
    }
    puts [format "HOLD_CELLS total %d into_clk_cfg %d over_%.1f_ns %d" [llength $hold_cells] $into_cfg $limit $over_cfg]
    if {![llength $hold_cells]} {
      puts "hold cells: FAIL, no cell named holdN in the database, so the count cannot be read"
      set status 1
    } elseif {$over_cfg > 0} {
      puts "hold cells: FAIL, $over_cfg hold cells into clk_cfg have over $limit ns of fast hold slack"
      set status 1
    } else {
      puts "hold cells: PASS, none of the $into_cfg hold cells into clk_cfg has over $limit ns of fast hold slack"
    }
  } else {
    # Worst setup path to s_axil_phase and the cells on it
    set paths [find_timing_paths -path_delay max -to [get_ports s_axil_phase]]
    if {![llength $paths]} {
      fail "no setup path ends at s_axil_phase"
    }
    set pe [lindex $paths 0]
    set slack [sta::time_sta_ui [$pe slack]]
    set cells {}
    foreach pin [[$pe path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {$name eq ""} continue
      set master [get_property $inst ref_name]
      if {[lindex $cells end] ne [list $name $master]} {
        lappend cells [list $name $master]
      }
    }
    # The pins run from the endpoint back through the launch register into its clock tree; the data
    # path is the launch register and what follows it
    set cells [lreverse $cells]
    set start_inst [get_full_name [[[[$pe path] start_path] pin] instance]]
    set start_index [lsearch -exact -index 0 $cells $start_inst]
    if {$start_index < 0} {
      fail "the launch register $start_inst is not among the path's cells"
    }
    set data_delay {}
    set clock_delay {}
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] name master
      set part [expr {$index < $start_index ? "clock" : "data"}]
      puts $out "s_axil_phase $part path cell\t$name\t$master"
      if {[string match sg13g2_dlygate* $master]} {
        lappend ${part}_delay $name
      }
    }
    set data_cells [expr {[llength $cells] - $start_index}]
    puts [format "S_AXIL_PHASE slack %.4f ns data_cells %d data_delay_cells %d clock_path_delay_cells %d" \
      $slack $data_cells [llength $data_delay] [llength $clock_delay]]
    if {[llength $clock_delay]} {
      puts "Delay cells in the launch clock's path (the tree's own): [join $clock_delay {, }]"
    }
    if {[llength $data_delay]} {
      puts "hold cells: FAIL, delay cells on s_axil_phase's data path: [join $data_delay {, }]"
      set status 1
    } else {
      puts "hold cells: PASS, no delay cell among the $data_cells cells of s_axil_phase's data path"
    }
  }
  close $out
  exit $status
} on error {message} {
  fail "the script stopped: $message"
}
