# Naos-PPE timing model at one corner

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set database $::env(FLOW_DIR)/final.odb

# Load this corner alone
# With both corners in one session the model is built from the late paths of all of them, so the
# fast model would carry the slow clock-to-output times and hide hold misses in the parent.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
puts "Reading $database"
read_db $database
read_spef -corner $corner $views/naos_ppe_$corner.spef

# Read the functional constraints without driving cells
# A driving cell on clk_core would add its own delay to the clock latency in every arc, and the
# parent's driver counts again on top of it.
set stream [open $views/naos_ppe_func.sdc]
set lines [split [read $stream] \n]
close $stream
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "set_driving_cell continues on the next line: $line"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc $views/work/naos_ppe_func_model.sdc
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream
puts "Reading $model_sdc, $dropped set_driving_cell lines left out"
read_sdc $model_sdc

# Write the model
set model $views/naos_ppe_$corner.lib
puts "Writing $model"
write_timing_model -library_name naos_ppe_$corner -cell_name naos_ppe $model
