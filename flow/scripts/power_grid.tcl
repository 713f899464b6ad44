# Naos-PPE power grid

source [file join [file dirname [info script]] load.tcl]

load_stage 2_4_pin_place

# Connect the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids, Metal5 across the upright Metal4 supply pins
# The offset keeps every stripe edge clear of the ends of the short VDD! pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Lay Metal5 stripes over one VDD and one VSS rail every 20 rows
# pdngen stops on Metal5 stripes in the core grid (PDN-0179, channels it cannot repair), so the
# stripes are drawn here, each exactly over a Metal1 rail of its own net. The via stacks from the
# rails to TopMetal1 pass through Metal5 at every strap of that net, so each stripe joins its
# rail and TopMetal1 every 75.6 um and carries current alongside the rail. The other net's
# stacks lie on rails 3.78 um away, clear of the 1.6 um stripe.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set row_height 3780
set core_bottom [[$block getCoreArea] yMin]
set half_width 800
set stripes 0
foreach {net offset} {VDD 5 VSS 6} {
  set swires [[$block findNet $net] getSWires]
  if {![llength $swires]} {
    error "$net has no special wiring"
  }
  set rails {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $metal1 || [$box isVia]} continue
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set row [expr {($middle - $core_bottom) / double($row_height)}]
      if {abs($row - round($row)) > 1e-6} {
        error "a $net rail at y [expr {$middle / 1000.0}] um is off the row grid"
      }
      if {round($row) % 20 == $offset} {
        lappend rails [list [$box xMin] $middle [$box xMax]]
      }
    }
  }
  if {![llength $rails]} {
    error "no $net rail lies on rows $offset modulo 20"
  }
  set swire [lindex $swires 0]
  foreach rail $rails {
    lassign $rail left middle right
    odb::dbSBox_create $swire $metal5 $left [expr {$middle - $half_width}] $right \
      [expr {$middle + $half_width}] STRIPE
    incr stripes
  }
}
puts "Metal5 stripes over the rails: $stripes"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_5_power_grid
