# Naos-PPE macro placement

source [file join [file dirname [info script]] load.tcl]

load_stage 2_2_scan_replace
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set row_height 3.78

# Place one SRAM on the 5 nm manufacturing grid
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 200) * $dbu / 200}] [expr {round($y * 200) * $dbu / 200}]
  $inst setPlacementStatus FIRM
  puts [format "%-60s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

proc add_blockage {x1 y1 x2 y2 soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

# Split the west side into four SRAM rows and three channels
# The free height is shared by channel A, the back channel and channel B in the ratio 320 to 150
# to 320, and the channel edges that face SRAM pins are put on row boundaries.
set ring_height 219.77
set ring_width 685.49
set column_gap 28.8
set free_height [expr {$core_height - 4 * $ring_height}]
set channel_a [expr {$free_height * 320.0 / 790.0}]
set back_channel [expr {$free_height * 150.0 / 790.0}]
set port0_y [expr {$core_height - $ring_height}]
set port1_top [expr {floor(($port0_y - $channel_a) / $row_height) * $row_height}]
set port1_y [expr {$port1_top - $ring_height}]
set port2_y [expr {floor(($port1_y - $back_channel - $ring_height) / $row_height) * $row_height}]
set port3_y 0.0

# Place the ring SRAMs, pins facing the channels
set rows [dict create 0 [list $port0_y R0] 1 [list $port1_y MX] 2 [list $port2_y R0] 3 [list $port3_y MX]]
set columns [list 0.0 [expr {$ring_width + $column_gap}]]
dict for {port srams} [ring_srams] {
  lassign [dict get $rows $port] y orient
  foreach inst $srams x $columns {
    place_sram $inst [expr {$core_x + $x}] [expr {$core_y + $y}] $orient
  }

  # Keep cells out of the slot between the two banks
  add_blockage [expr {$core_x + $ring_width}] [expr {$core_y + $y}] \
    [expr {$core_x + $ring_width + $column_gap}] [expr {$core_y + $y + $ring_height}] 0
}

# Keep the placer out of the channel between the SRAM backs of ports 1 and 2
# It is a routing channel; repair buffers may still land in it.
set ring_right [expr {2 * $ring_width + $column_gap}]
add_blockage $core_x [expr {$core_y + $port2_y + $ring_height}] \
  [expr {$core_x + $ring_right}] [expr {$core_y + $port1_y}] 1

# Place the engine SRAMs, microcode flush north and connections flush south
# The 40 um between the rings and the engine holds the clock root and the free-running logic.
set engine_x [expr {$ring_right + 40.0}]
set engine_width [expr {$core_width - $engine_x}]
set engine_sram_width 784.48
set sram_x [expr {$engine_x + round(($engine_width - $engine_sram_width) / 2.0 / 0.48) * 0.48}]
place_sram [single_instance RM_IHPSG13_1P_256x64_c2_bm_bist] \
  [expr {$core_x + $sram_x}] [expr {$core_y + $core_height - 118.78}] R0
place_sram [single_instance RM_IHPSG13_1P_512x64_c2_bm_bist] \
  [expr {$core_x + $sram_x}] [expr {$core_y}] MX

# Remove the rows under the SRAMs and their halos
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 30

# Report the channels
set report [open $flow_dir/reports/macros.txt w]
foreach {label low high} [list \
    "channel A, ports 0 and 1" [expr {$port1_top}] $port0_y \
    "back channel" [expr {$port2_y + $ring_height}] $port1_y \
    "channel B, ports 2 and 3" [expr {$ring_height}] $port2_y] {
  set line [format "%-26s y %.2f to %.2f um, %.2f um high" $label $low $high [expr {$high - $low}]]
  puts $report $line
  puts $line
}
close $report

save_stage 2_3_macro_place
