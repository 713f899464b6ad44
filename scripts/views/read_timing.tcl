# Naos-PPE read-back of the netlist with its parasitics and constraints

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set netlist [expr {[info exists ::env(VIEWS_NETLIST)] ? $::env(VIEWS_NETLIST) : "$views/naos_ppe.v"}]
set parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views/naos_ppe_$corner.spef"}]
set constraints [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views/naos_ppe_$mode.sdc"}]

# Run one read command and fail on any warning it gives
proc read_cleanly {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    fail "$args: $result"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  if {[llength $warnings]} {
    fail "$args gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Read this corner's libraries and link the netlist
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
puts "Reading $netlist"
read_cleanly read_verilog $netlist
read_cleanly link_design naos_ppe
if {![sta::network_is_linked]} {
  fail "$netlist does not link"
}

# Read the parasitics and the constraints
puts "Reading $parasitics and $constraints"
read_cleanly read_spef $parasitics
set stream [open $constraints]
set problems [standalone_problems [read $stream]]
close $stream
if {[llength $problems]} {
  fail "$constraints does not stand alone, it contains [join $problems {, }]"
}
read_cleanly read_sdc $constraints

# Count the nets left without parasitics
# Clock tree dummy loads have no output net, and unused SRAM outputs drive nets without loads.
# Neither carries a wire, so a driver counts only where its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]]} {
    lappend unannotated $name
  }
}

# Report the worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
note [format "Timing %s %s: setup WNS %.4f ns TNS %.4f ns, hold WNS %.4f ns TNS %.4f ns,\
unannotated nets %d (drivers without a loaded net %d, partly annotated %d)" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min] [llength $unannotated] \
  [expr {$drivers - [llength $unannotated]}] $partial]
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] nets without parasitics, $partial partly annotated, first [lindex $unannotated 0]"
}

# Report the worst slack at each interface's ports
# Inputs are judged at the registers they reach, outputs at the ports themselves.
set interfaces {
  MII {mii*} AXI4-Stream {m_axis_*} AXI4-Lite {s_axil_*} scan {scan_in* scan_out*}
}
dict for {interface patterns} $interfaces {
  set inputs [get_ports -quiet [lmap pattern $patterns {set pattern}] -filter "direction == input"]
  set outputs [get_ports -quiet [lmap pattern $patterns {set pattern}] -filter "direction == output"]
  set figures {}
  foreach {label ports delay} [list input_setup $inputs max input_hold $inputs min \
      output_setup $outputs max output_hold $outputs min] {
    if {![llength $ports]} continue
    set option [expr {[string match input* $label] ? "-from" : "-to"}]
    set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend figures "$label unconstrained"
      continue
    }
    lappend figures [format "%s %.3f ns" $label [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
  note "Ports $interface $mode $corner: [join $figures {, }]"
}

# Report the branch loop in func
# The next program counter is computed and registered in one cycle, into the PC register and the
# microcode address pins at the same edge, so both ends are timed from the PC register.
if {$mode eq "func"} {
  set pc_registers {}
  set address_pins {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^u_branch_unit\\?/pc\\?\[\d+\\?\]} $name]} {
      lappend pc_registers $cell
    }
    if {[get_property $cell ref_name] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      lappend address_pins {*}[get_pins -of_objects $cell -filter "name =~ A_ADDR*"]
    }
  }
  if {[llength $pc_registers] != 8 || [llength $address_pins] != 8} {
    fail "branch loop: found [llength $pc_registers] PC registers and [llength $address_pins] microcode address pins, not 8 and 8"
  }
  set figures {}
  foreach {label ends} [list "PC to microcode address" $address_pins "PC to PC" $pc_registers] {
    set paths [find_timing_paths -from $pc_registers -to $ends -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      fail "branch loop: no timed path $label"
    }
    lappend figures [format "%s %.3f ns" $label [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
  note "Branch loop $mode $corner, one clk_core cycle of [format %.3f [get_property [get_clocks clk_core] period]] ns: [join $figures {, }]"
}
