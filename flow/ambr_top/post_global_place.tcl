# After global placement: anchors released, pass-through cells onto the spine, then the scan chains by their new places

# Release the column anchors, so that repair and legalization may move them like any cell
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Anchors released: $released"

source $::env(FLOW_DIR)/ambr_top/pass_through.tcl
source $::env(FLOW_DIR)/hooks/scan_stitch.tcl
