# Block views: VIEW_ODB, VIEW_SDC and one corner's VIEW_LIBS in, VIEW_LIB (library VIEW_NAME, cell VIEW_CELL, default ambr_slice) and VIEW_LEF out

# One corner a session: with several corners loaded, the fast view took the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The SDC comes without set_driving_cell, which the model would count into every arc
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted wires on a routed slice, estimated ones before routing
if {$::env(VIEW_EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set cell ambr_slice
if {[info exists ::env(VIEW_CELL)]} { set cell $::env(VIEW_CELL) }
puts "Writing $::env(VIEW_LIB)"
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $cell $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  puts "Writing $::env(VIEW_LEF)"
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
