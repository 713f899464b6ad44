# Naos-PPE abstract, netlists and parasitics

source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS_DIR)
set database $::env(FLOW_DIR)/final.odb

puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set fillers {sg13g2_fill_1 sg13g2_fill_2}
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr filler_count
  }
}
note [format "Database %s: die %.2f x %.2f um, %d instances and %d fillers" $database \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[llength [$block getInsts]] - $filler_count}] $filler_count]

# Write the abstract and the netlists
# Both are written ahead of extraction, which drops the router's patches from the database.
puts "Writing $views/naos_ppe.lef"
write_abstract_lef $views/naos_ppe.lef
puts "Writing $views/naos_ppe.v and $views/naos_ppe_pwr.v without $fillers"
write_verilog -remove_cells $fillers $views/naos_ppe.v
write_verilog -include_pwr_gnd -remove_cells $fillers $views/naos_ppe_pwr.v

# Extract each corner
# adjust_rc scales by the ratio of the new factor to the last one it applied, and a new extraction
# does not reset that factor. The factor therefore goes back to 1 before each extraction; left at
# 1.12, the fast corner came out at 0.88 / 1.12 of nominal capacitance.
foreach {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
foreach {corner scale} $capacitance_scale {
  puts "Extracting the $corner corner, capacitance x $scale"
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  extract_parasitics -ext_model_file $extraction_rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $views/naos_ppe_$corner.spef
}

# Compare the corners' total capacitance
foreach corner [dict keys $capacitance_scale] {
  set stream [open $views/naos_ppe_$corner.spef]
  set nets 0
  set total 0.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
      incr nets
      set total [expr {$total + $capacitance}]
    }
  }
  close $stream
  dict set totals $corner $total
  note [format "SPEF %s naos_ppe_%s.spef: %d nets, %.1f pF in all" $corner $corner $nets $total]
}
set ratio [expr {[dict get $totals fast] / [dict get $totals slow]}]
set expected [expr {[dict get $capacitance_scale fast] / [dict get $capacitance_scale slow]}]
note [format "  Fast to slow capacitance %.4f, scale factors give %.4f" $ratio $expected]
if {abs($ratio / $expected - 1.0) > 0.002} {
  fail "the corners' capacitance is not scaled as set"
}
