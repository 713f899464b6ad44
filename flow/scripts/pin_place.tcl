# Naos-PPE pin placement

source [file join [file dirname [info script]] load.tcl]

load_stage 2_3_macro_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set placed {}

# Spread pins evenly along one edge, the first name at the start
# West and east run north to south, north and south run west to east.
proc place_edge_pins {names edge start end} {
  global die_width die_height placed
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $step}]
    switch $edge {
      west {
        set location [list 0.4 [expr {round($position / 0.42) * 0.42}]]
        set layer Metal3
        set size {0.8 0.2}
      }
      east {
        set location [list [expr {$die_width - 0.4}] [expr {round($position / 0.42) * 0.42}]]
        set layer Metal3
        set size {0.8 0.2}
      }
      north {
        set location [list [expr {round($position / 0.48) * 0.48}] [expr {$die_height - 0.4}]]
        set layer Metal2
        set size {0.2 0.8}
      }
      south {
        set location [list [expr {round($position / 0.48) * 0.48}] 0.4]
        set layer Metal2
        set size {0.2 0.8}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

# Expand bus names into bits, most significant first
proc bits {names} {
  set found {}
  foreach name $names {
    set bterms [lsort -dictionary -decreasing [lmap bterm [[ord::get_db_block] getBTerms] {
      set bit [$bterm getName]
      if {$bit ne $name && ![string match "$name\\\[*\\\]" $bit]} continue
      set bit
    }]]
    if {![llength $bterms]} {
      error "no port named $name"
    }
    lappend found {*}$bterms
  }
  return $found
}

# Find the channels from the placed ring SRAMs
set srams [ring_srams]
proc sram_edge {srams port side} {
  set box [[lindex [dict get $srams $port] 0] getBBox]
  expr {double([$box $side]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set channel_a [list [sram_edge $srams 0 yMin] [sram_edge $srams 1 yMax]]
set channel_b [list [sram_edge $srams 2 yMin] [sram_edge $srams 3 yMax]]

# MII ports on the west edge, each beside its half of a channel
foreach port {0 1 2 3} {
  lassign [expr {$port < 2 ? $channel_a : $channel_b}] top bottom
  set middle [expr {($top + $bottom) / 2.0}]
  if {$port % 2 == 0} {
    set center [expr {($top + $middle) / 2.0}]
  } else {
    set center [expr {($middle + $bottom) / 2.0}]
  }
  set names [concat rx_clk$port [lreverse [bits mii${port}_rxd]] mii${port}_rx_dv mii${port}_rx_er]
  place_edge_pins $names west [expr {$center + 12.0}] [expr {$center - 12.0}]
}

# Clock, reset and test controls on the north edge, above the clock root
set ring_right [expr {double([[[lindex [dict get $srams 0] 1] getBBox] xMax]) / $dbu}]
set engine_left [expr {$ring_right + 40.0}]
place_edge_pins {clk_core rst_n test_mode scan_en} north [expr {$ring_right + 8.0}] [expr {$engine_left - 8.0}]

# Scan chain ends on the south edge, from the gap eastwards
set scan_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan_names south [expr {$ring_right + 4.0}] [expr {$ring_right + 4.0 + 31 * 1.92}]

# Register port and streams on the east edge, AXI4-Lite to the north
set east_names [bits {s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb
  s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid
  s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready s_axil_phase
  m_axis_pl_tdata m_axis_pl_tkeep m_axis_pl_tlast m_axis_pl_tvalid m_axis_pl_tready
  m_axis_desc_tdata m_axis_desc_tvalid m_axis_desc_tready}]
place_edge_pins $east_names east [expr {$die_height - 150.0}] 150.0

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] was not placed"
  }
}
puts "Pins placed: [llength $placed]"

save_stage 2_4_pin_place
