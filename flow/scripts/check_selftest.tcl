# Naos-PPE placement check self-test

source [file join [file dirname [info script]] load.tcl]

# Break the placed database or the SDC in one way
set fault $::env(FAULT)
puts "Self-test fault: $fault"
load_stage 3_5_place_dp
set block [ord::get_db_block]
set stream [open $::env(SDC_FUNC)]
set constraints [read $stream]
close $stream
switch $fault {
  unmatched_name {
    set constraints [string map {cfg_request_seen cfg_request_lost} $constraints]
  }
  unconstrained_endpoint {
    set constraints [regsub -all -line {^set_output_delay \{\*\}\$core_arrival.*$} $constraints {}]
  }
  illegal_macro {
    set sram [single_instance RM_IHPSG13_1P_256x64_c2_bm_bist]
    $sram setPlacementStatus PLACED
    lassign [$sram getLocation] x y
    $sram setLocation [expr {$x + 3}] [expr {$y - 50000}]
    $sram setPlacementStatus FIRM
  }
  open_supply {
    foreach inst [$block getInsts] {
      if {[$inst findITerm VDD] ne "NULL" && ![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}
set broken_sdc $flow_dir/reports/selftest_$fault.sdc
set stream [open $broken_sdc w]
puts -nonewline $stream $constraints
close $stream
set ::env(SDC_FUNC) $broken_sdc

# Require the check to fail
if {[catch {read_constraints; check_database} message]} {
  puts "Self-test $fault: detected"
  puts [string range $message 0 400]
} else {
  error "self-test $fault: the check passed a broken database"
}
