# After global placement: anchors and fence released, pass-through cells onto the spine, then the scan chains by their
# new places

# Release the column anchors, so that repair and legalization may move them like any cell
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Anchors released: $released"

# Lift the east fence: the placer keeps other cells out of a fence, and clock and repair buffers
# that stand outside the east strip's fence left 19 to 25 flops on a leaf 47 um long, at 80 ps of slew
foreach region [$block getRegions] {
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr members
    }
    odb::dbGroup_destroy $group
  }
  puts "Fence [$region getName] lifted from $members instances"
  odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/ambr_top/pass_through.tcl
source $::env(FLOW_DIR)/hooks/scan_stitch.tcl

# Rename a net that still bears an output port's name after the stitch moved the port to another net:
# the netlist would give the port two drivers, the chain's end and the slice output on the old net
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {[ _ ] {}} $name]_chain"
    incr renamed
  }
}
puts "Nets renamed off their former ports: $renamed"
