# Clock insertion delay and skew

proc fail {message} {
  puts "clock tree: FAIL, $message"
  exit 1
}

foreach variable {CLOCK_TREE_ODB SDC_FUNC SLOW_LIBS PLATFORM_PATH CLOCK_REPORT_DIR} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set database $::env(CLOCK_TREE_ODB)
if {![file exists $database]} {
  fail "$database is missing"
}

try {
  # Read the slow corner alone
  foreach liberty $::env(SLOW_LIBS) {
    read_liberty $liberty
  }
  puts "Reading $database"
  read_db $database

  # Read the functional constraints with propagated clocks
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_PATH)/setRC.tcl

  # Load the parasitics
  set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
  puts "Parasitics: $parasitics, latencies are late rising arrivals with the SDC's derates"
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  } elseif {[file exists $parasitics]} {
    read_spef $parasitics
  } else {
    fail "CLOCK_PARASITICS is '$parasitics', which is neither placement, global_routing nor a SPEF file"
  }

  # Find both trunk gates
  set block [ord::get_db_block]
  set root_gate [$block findInst u_clock_reset/u_root_gate/u_cell]
  if {$root_gate eq "NULL"} {
    fail "the root gate u_clock_reset/u_root_gate/u_cell is missing"
  }
  set cfg_source [lindex [get_property [get_clocks clk_cfg] sources] 0]
  set cfg_gate [[sta::sta_to_db_pin $cfg_source] getInst]
  puts "Root gate [$root_gate getName], clk_cfg gate [$cfg_gate getName]"

  # Trace a clock pin back through buffers, inverters and gates to its port
  # Returns the port and the trunk gate passed, or an empty list when the path is not a clock path.
  proc trace_clock {iterm} {
    global root_gate cfg_gate
    set trunk ""
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return {}
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $trunk]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return {}
      }
      if {$driver eq $root_gate || $driver eq $cfg_gate} {
        if {$trunk eq ""} {
          set trunk [expr {$driver eq $root_gate ? "root" : "cfg"}]
        }
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
        set iterm [$driver findITerm CLK]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
        set iterm [$driver findITerm A]
      } else {
        return {}
      }
    }
  }

  # Collect every register and SRAM clock pin
  set sinks [all_registers -edge_triggered -clock_pins]
  puts "Clock pins of registers and SRAMs: [llength $sinks]"
  set sink_names [lmap pin $sinks {get_full_name $pin}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach mterm [[$inst getMaster] getMTerms] {
      set name [$mterm getName]
      set pin_name "[string map {\\ {}} [$inst getName]]/$name"
      if {$name in {A_CLK B_CLK} && [[$inst findITerm $name] getNet] ne "NULL"
          && [lsearch -exact $sink_names $pin_name] < 0} {
        fail "SRAM clock pin $pin_name is not among the register clock pins"
      }
    }
  }

  # Sort the sinks into domains and read the clock arrival of each
  set domain_clocks {
    clk_core_gated clk_core clk_core_free clk_core clk_cfg clk_cfg
    rx_clk0 rx_clk0 rx_clk1 rx_clk1 rx_clk2 rx_clk2 rx_clk3 rx_clk3
  }
  puts "Tracing each sink to its clock port and reading its arrival"
  set latencies {}
  set tsv [open $::env(CLOCK_REPORT_DIR)/clock_latency.tsv w]
  puts $tsv "domain\tlatency_ns\tpin"
  foreach pin $sinks {
    set name [get_full_name $pin]
    set path [trace_clock [sta::sta_to_db_pin $pin]]
    if {$path eq {}} {
      fail "the clock of $name does not trace back to a port through buffers and gates"
    }
    lassign $path port trunk
    if {$port eq "clk_core"} {
      set domain [dict get {root clk_core_gated cfg clk_cfg "" clk_core_free} $trunk]
    } elseif {[regexp {^rx_clk[0-3]$} $port]} {
      set domain $port
    } else {
      fail "$name is clocked from the port $port"
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[dict get $domain_clocks $domain] ni $clocks} {
      fail "$name lies in $domain but sees the clocks {$clocks}"
    }
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency]} {
      fail "$name has no clock arrival"
    }
    dict lappend latencies $domain [list $latency $name]
    puts $tsv "$domain\t[format %.4f $latency]\t$name"
  }
  close $tsv
} on error {message} {
  fail $message
}

# Judge each domain against its targets
# clk_core's skew spans its gated and free-running sinks together, and each part keeps its own
# insertion limit (a dash leaves the skew of a part unjudged).
foreach part {clk_core_gated clk_core_free} {
  if {[dict exists $latencies $part]} {
    dict set latencies clk_core [concat [expr {[dict exists $latencies clk_core] ? [dict get $latencies clk_core] : {}}] \
      [dict get $latencies $part]]
  }
}
set targets {
  clk_core {3.0 0.6} clk_core_gated {3.0 -} clk_core_free {2.7 -} clk_cfg {2.7 0.6}
  rx_clk0 {2.7 0.6} rx_clk1 {2.7 0.6} rx_clk2 {2.7 0.6} rx_clk3 {2.7 0.6}
}
set failures 0
set summary [open $::env(CLOCK_REPORT_DIR)/clock_tree.txt w]
set header [format "%-15s %6s %8s %8s %8s %10s %9s  %s" domain sinks max_ns min_ns skew_ns insertion skew result]
puts $header
puts $summary $header
dict for {domain limits} $targets {
  lassign $limits insertion_limit skew_limit
  if {![dict exists $latencies $domain]} {
    set line [format "%-15s %6d %8s %8s %8s %10.2f %9s  FAIL (no sinks)" $domain 0 - - - $insertion_limit $skew_limit]
    incr failures
  } else {
    set sorted [lsort -real -index 0 [dict get $latencies $domain]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    if {$latest <= $insertion_limit && ($skew_limit eq "-" || $skew <= $skew_limit)} {
      set verdict "PASS"
    } else {
      set verdict "FAIL (latest $latest_pin, earliest $earliest_pin)"
      incr failures
    }
    set line [format "%-15s %6d %8.3f %8.3f %8.3f %10.2f %9s  %s" $domain [llength $sorted] $latest $earliest \
      $skew $insertion_limit $skew_limit $verdict]
  }
  puts $line
  puts $summary $line
}
close $summary
puts "Sink latencies written to $::env(CLOCK_REPORT_DIR)/clock_latency.tsv"

if {$failures} {
  fail "$failures of [dict size $targets] domains miss their targets"
}
puts "clock tree: PASS, every domain within its insertion and skew targets"
