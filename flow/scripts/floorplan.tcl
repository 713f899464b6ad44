# Naos-PPE floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the synthesized netlist
read_views
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the synthesis buffers
# Placement repair buffers the nets that need it, once their lengths are known.
set buffers_before [llength [$block getInsts]]
remove_buffers
puts "Buffers removed: [expr {$buffers_before - [llength [$block getInsts]]}]"

# Add up the cell area as it will be after scan replacement
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the outline fixed at RTL freeze
# Run D sized the core for 52% at the start of placement with the die at 1.5:1, and every release
# keeps that outline and its pins. The margins keep the core corner on the site and row grid and on
# the Metal1 and Metal2 tracks. The floorplan check holds the start of placement to 52 +/- 0.5%.
set margin_x 10.08
set margin_y 11.34
set core_width 2518.08
set core_height 1670.76
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Check that the macro plan fits
# The west rings take two SRAM columns and a gap, the engine takes the widest 1P SRAM, and
# the clock root sits between them.
set ring_width [expr {2 * 685.49 + 28.8}]
set needed_width [expr {$ring_width + 40.0 + 784.48 + 100.0}]
set needed_height [expr {4 * 219.77 + 3 * 100.0}]
if {$core_width < $needed_width || $core_height < $needed_height} {
  error [format "core %.2f x %.2f um is too small for the macros (%.2f x %.2f um)" \
    $core_width $core_height $needed_width $needed_height]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make the routing tracks
# The cells' pins sit on a 0.48 by 0.42 grid, so every signal layer gets that grid in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Report the numbers
set report [open $flow_dir/reports/floorplan.txt w]
foreach {label value} [list \
    "flip-flops" $flops \
    "cell area after scan replacement (um2)" [format %.1f $cell_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
    "die (um)" [format "%.2f x %.2f" $die_width $die_height] \
    "core area (mm2)" [format %.4f [expr {$core_width * $core_height / 1e6}]] \
    "utilization at placement (%)" [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
  puts $report "$label: $value"
  puts "$label: $value"
}
close $report

save_stage 2_1_floorplan
