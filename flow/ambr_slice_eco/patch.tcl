# ECO patch step: the frozen routed database (ECO_IN) and the edit lists (ECO_EDITS) in, the
# patched, placed and routed database (ECO_OUT) out

source $::env(ECO_STEPS)/common.tcl
eco_load
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the fillers out, so that new cells find free sites
remove_fillers
set cells_before [eco_inst_state]
set nets_before [eco_net_state]
global_route -start_incremental

# Move the changed registers' data pins off their old cones
foreach item $eco_disconnects {
  lassign $item inst_name pin
  [[$block findInst $inst_name] findITerm $pin] disconnect
}

# Add the copied cones
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach item $eco_new_insts {
  lassign $item name master
  odb::dbInst_create $block [$db findMaster $master] $name
}
foreach item $eco_connects {
  lassign $item inst_name pin net_name
  [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
}

# Drop the registers that the patched netlist lacks, and close each one's scan chain behind it
foreach name $eco_removed_flops {
  set flop [$block findInst $name]
  set chain_in [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $chain_in
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $chain_in
  }
  odb::dbNet_destroy $output
}
puts "eco: [llength $eco_removed_flops] registers dropped from their chains"

# Sweep the gates that drive nothing now
foreach name $eco_removed_insts {
  odb::dbInst_destroy [$block findInst $name]
}
foreach name $eco_removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "eco: [llength $eco_new_insts] cells added, [llength $eco_removed_insts] removed"

# Start each new cell at the mean of the placed cells it connects to, in three passes so that
# cells behind other new cells follow them; nets of more than 16 pins (clock, scan enable,
# reset) say nothing about place
set new_insts {}
foreach item $eco_new_insts {
  lappend new_insts [$block findInst [lindex $item 0]]
}
set placed [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour getPlacementStatus] ne "NONE" || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed [$inst getName] 1
    }
  }
}

# Keep new cells in the region left for the late change (floorplan record, keepouts.late_change)
set units [$block getDbUnitsPerMicron]
lassign $::env(ECO_REGION) region_x1 region_y1 region_x2 region_y2
set clamped 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set box_x [expr {min(max($x, $region_x1 * $units), $region_x2 * $units - [[$inst getMaster] getWidth])}]
  set box_y [expr {min(max($y, $region_y1 * $units), $region_y2 * $units)}]
  if {$box_x != $x || $box_y != $y} {
    incr clamped
  }
  $inst setLocation [expr {int($box_x)}] [expr {int($box_y)}]
  $inst setPlacementStatus PLACED
}
puts "eco: $clamped of [llength $new_insts] new cells brought into the region"

# Clock each new register from the leaf of its nearest sibling on the same clock source, and put
# it into that sibling's scan chain just ahead of it; the chain grows by one flop and one inversion
set scan_en [[$block findBTerm scan_en] getNet]
foreach item $eco_new_flops {
  lassign $item name siblings
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set nearest {}
  set best 0
  foreach sibling_name $siblings {
    set sibling [$block findInst $sibling_name]
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $sibling
      set best $distance
    }
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set chain_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_in
  [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
  puts "eco: new register $name clocked and chained beside [$nearest getName]"
}

# Legalize the new cells only
set locked [eco_lock [lmap inst $new_insts {$inst getName}]]
detailed_placement
eco_unlock $locked
check_placement -verbose

# Route the touched nets again
eco_reroute $nets_before
lassign [eco_changes $cells_before [eco_inst_state]] moved resized
puts "eco: patch step moved $moved and resized $resized frozen cells"
write_db $::env(ECO_OUT)
