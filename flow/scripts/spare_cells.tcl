# Naos-PPE spare cells

# Gates of one cluster, from the kinds that the refusal count change used (per port: 6 nand2, 3 o21ai,
# 2 inv, 2 nand3 and one each of nor2, a21oi, mux2, xnor2, nor3, nor4, nand4), with a buffer for
# hold and drive fixes
set spare_cluster {
  sg13g2_nand2_1 3
  sg13g2_o21ai_1 2
  sg13g2_inv_1 2
  sg13g2_nand3_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_mux2_1 1
  sg13g2_xnor2_1 1
  sg13g2_buf_2 1
}
set spare_gates_per_cluster 13
set spare_flop_master sg13g2_sdfrbpq_1

# Count clusters by unit, about 1% of each unit's logic cells
# A unit of 400 logic cells or more gets at least one cluster, and the clk_cfg unit gets one for its
# own domain. The smaller units lie beside a larger one and share its clusters.
proc unit_of {name} {
  set slash [string first / $name]
  if {$slash < 0} {
    return ""
  }
  string range $name 0 [expr {$slash - 1}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  expr {![string match sg13g2_tie* [$master getName]] && ![string match sg13g2_buf_* [$master getName]]}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit_cells {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  dict lappend unit_cells $unit $inst
}
set clusters {}
foreach unit [lsort [dict keys $unit_cells]] {
  set count [llength [dict get $unit_cells $unit]]
  set wanted [expr {round($count * 0.01 / $spare_gates_per_cluster)}]
  if {$count >= 400 || $unit eq "u_axil_slave"} {
    set wanted [expr {max($wanted, 1)}]
  }
  if {$wanted} {
    dict set clusters $unit $wanted
  }
}

# Clock each spare flop from its unit's gated clock net
# Port spares sit under the port's frame gate, the AXI4-Lite spares under the clk_cfg gate and the
# rest under the root gate. Stitching then chains them, and the tree builder counts them as sinks.
proc gate_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock gate $name is missing"
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate $name drives nothing"
  }
  return $net
}

proc spare_clock {unit} {
  if {[regexp {^g_port\\?\[\d\\?\]\.u_port_rx$} $unit]} {
    return [list [gate_output $unit/u_frame_gate/u_cell] 2]
  }
  if {$unit eq "u_axil_slave"} {
    return [list [gate_output u_clock_reset/u_cfg_gate/u_cell] 2]
  }
  return [list [gate_output u_clock_reset/u_root_gate/u_cell] 1]
}

# Place each cluster on a cell of its unit, spread along the unit's own cells
# The unit's cells are taken in serpentine order over bands of 60 um, and cluster k of n goes to the
# cell at (k + 0.5) / n of that order, so the clusters follow where the unit's logic lies.
proc cluster_anchors {cells wanted} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (60.0 * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName] $x $y]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set anchors {}
  for {set k 0} {$k < $wanted} {incr k} {
    set entry [lindex $ordered [expr {int(($k + 0.5) * [llength $ordered] / $wanted)}]]
    lappend anchors [lrange $entry 3 4]
  }
  return $anchors
}

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set held {}
set gates 0
set flops 0
set number 0
dict for {unit wanted} $clusters {
  lassign [spare_clock $unit] clock flop_count
  foreach anchor [cluster_anchors [dict get $unit_cells $unit] $wanted] {
    lassign $anchor x y
    set prefix spare_[incr number]

    # Add one tie of each kind
    set ties {}
    foreach {kind pin} {lo L_LO hi L_HI} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$kind] ${prefix}_tie$kind]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      # The net is named apart from its tie cell: SPEF names a wire node net:number, and where an
      # instance has the net's name OpenSTA reads the node as that instance's pin and drops the
      # net's wires (STA-1652), so each of the 56 tie nets read as open in run N's reroute check.
      set net [odb::dbNet_create $block ${prefix}_${kind}_net]
      [$tie findITerm $pin] connect $net
      dict set ties $kind $net
    }

    # Add the gates, inputs low, outputs open
    set offset 0
    set index 0
    foreach {master count} $spare_cluster {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_gate[incr index]]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
          $iterm connect [dict get $ties lo]
        }
        lappend held $inst
        incr gates
      }
    }

    # Add the flops, data low, reset off, scan input parked on the output until stitching
    for {set copy 1} {$copy <= $flop_count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${prefix}_flop$copy]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      incr offset [[$inst getMaster] getWidth]
      set output [odb::dbNet_create $block ${prefix}_flop${copy}_q]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm D] connect [dict get $ties lo]
      [$inst findITerm RESET_B] connect [dict get $ties hi]
      [$inst findITerm CLK] connect $clock
      incr flops
    }
  }
}

# Connect the supplies before the gates are held, since global_connect skips held cells
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "Spare clusters: $number, gates: $gates, flops: $flops"
dict for {unit wanted} $clusters {
  puts [format "  %-24s %d" $unit $wanted]
}
