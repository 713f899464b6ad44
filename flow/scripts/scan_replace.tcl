# Naos-PPE scan replacement

source [file join [file dirname [info script]] load.tcl]

# Swap every flip-flop for its scan twin
# scan_replace crashes on this kit once the power grid exists, and odb's swapMaster refuses a
# master with more pins, so each flop is rebuilt under its own name with the same connections.
load_stage 2_1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # Park the scan data input on the flop's own output until the chains are stitched
  # A floating scan input would be an unconstrained endpoint; with scan_en held low by case
  # analysis the parked loop is never timed.
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Flip-flops replaced by scan flip-flops: $replaced"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flip-flop"
  }
}

save_stage 2_2_scan_replace
