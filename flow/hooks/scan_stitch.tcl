# Scan stitch by location: placed scan flops in, SCAN_CHAINS chains from scan_in[k] to scan_out[k] out

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Net on a port, made if the port has none
proc stitch_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin has none
proc stitch_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Drop a net that only tie cells drive and nothing reads
proc stitch_drop_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Input pins on a net
proc stitch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net after an input port's buffers
proc stitch_after_buffers {net} {
  while {1} {
    set loads [stitch_loads $net]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set next [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# The pin that an output port's buffers start from, and the net that it reads
proc stitch_before_buffers {bterm} {
  set hook $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set hook [$driver findITerm A]
    set net [$hook getNet]
  }
  return [list $hook $net]
}

# Repeaters that placement put between a scan port and its port buffer or slice pin
proc stitch_repeaters {block k} {
  set found {}
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  while {$net ne "NULL"} {
    set loads [stitch_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    if {![regexp {^input\d+$} [$inst getName]]} {
      lappend found [$inst getName]
    }
    set net [[$inst findITerm Y] getNet]
  }
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    if {![regexp {^output\d+$} [$driver getName]]} {
      lappend found [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# A buffer between a chain's last flop and its scan_out port, where the port has none: the RTL
# ties the port low, so the flow's port buffering passed it by. It takes the cell of the flow's
# other output buffers and stands at the port. Returns the buffer's input pin.
proc stitch_port_buffer {block bterm k} {
  set master ""
  foreach other [$block getBTerms] {
    set net [$other getNet]
    if {[$other getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set master [[$iterm getInst] getMaster]
        break
      }
    }
    if {$master ne ""} {
      break
    }
  }
  if {$master eq ""} {
    error "scan_stitch: no output port buffer to copy for scan_out\[$k\]"
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$k"]
  lassign [stitch_centre [$bterm getBBox]] px py
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_out_port_$k"]
  $bterm connect $net
  [$buffer findITerm Y] connect $net
  puts "  scan_out\[$k\]: [$master getName] added at its port"
  return [$buffer findITerm A]
}

# Centre of a box, as {x y}
proc stitch_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Link flops into a chain after a net; returns the net of the last one
proc stitch_flops {block previous insts} {
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [stitch_output_net $block [$inst findITerm QN] "scan_q_[$inst getName]"]
  }
  return $previous
}

# Take out the repeaters on the scan ports' old paths, since the chains now take other ways
set repeaters {}
for {set k 0} {$k < $chains} {incr k} {
  lappend repeaters {*}[stitch_repeaters $block $k]
}
puts "Removing [llength $repeaters] repeaters from the scan ports' paths"
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[stitch_centre [$inst getBBox]]]
  }
}
set total [llength $flops]

# Port buffers next to their ports: placement pulled some toward the slice chains that the
# ports reached before the stitch
set moved 0
for {set k 0} {$k < $chains} {incr k} {
  foreach port [list "scan_in\[$k\]" "scan_out\[$k\]"] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [stitch_centre [$bterm getBBox]] px py
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {int($px)}] [expr {int($py)}]
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
}
puts "Port buffers moved to their scan ports: $moved"

# Ports: the net after each scan_in's buffers, what it already drives (at the top, slice chains),
# and where each scan_out's buffers start
set heads {}
set starts {}
set ends {}
for {set k 0} {$k < $chains} {incr k} {
  set net [stitch_after_buffers [stitch_port_net $block "scan_in\[$k\]"]]
  lappend heads [list $net [stitch_loads $net]]
  lappend starts [stitch_centre [[$block findBTerm "scan_in\[$k\]"] getBBox]]
  lappend ends [stitch_before_buffers [$block findBTerm "scan_out\[$k\]"]]
}
puts "Stitching $total scan flops into $chains chains"

# Each chain begins and ends with the free flop nearest its port, so the port paths stay short
proc stitch_take_nearest {flopsName point} {
  upvar $flopsName flops
  lassign $point px py
  set best -1
  set pick 0
  set index 0
  foreach entry $flops {
    set d [expr {hypot([lindex $entry 1] - $px, [lindex $entry 2] - $py)}]
    if {$best < 0 || $d < $best} {
      set best $d
      set pick $index
    }
    incr index
  }
  set inst [lindex $flops $pick 0]
  set flops [lreplace $flops $pick $pick]
  return $inst
}
set first {}
set final {}
for {set k 0} {$k < $chains} {incr k} {
  lappend first [stitch_take_nearest flops [lindex $starts $k]]
  lappend final [stitch_take_nearest flops [stitch_centre [[$block findBTerm "scan_out\[$k\]"] getBBox]]]
}

# Order the rest in columns 10 um wide, up one column and down the next
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
set keyed {}
foreach entry $flops {
  lassign $entry inst x y
  set column [expr {int($x / $band)}]
  lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $inst $x $y]
}
# lsort is stable, so the second sort keeps the first within a column
set keyed [lsort -real -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# Keep the flops of each clock net together, in that order: a link between two gated branches,
# or a gated and a free one, meets a clock skew that costs hold buffers, and a link inside one does not
set position 0
set domains {}
foreach entry $keyed {
  set net [[[lindex $entry 2] findITerm CLK] getNet]
  set name [expr {$net eq "NULL" ? "" : [$net getName]}]
  dict lappend domains $name [list $position {*}$entry]
  incr position
}
set ranked {}
dict for {name members} $domains {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 0]}]
  }
  lappend ranked [list [expr {$sum / [llength $members]}] $members]
}
set keyed {}
foreach domain [lsort -real -index 0 $ranked] {
  foreach member [lindex $domain 1] {
    lappend keyed [lrange $member 1 end]
  }
}
puts "Scan order: [dict size $domains] clock nets, each kept together"

# Cut the order into one group a chain; a chain that drives slice chains takes the group nearest them
set count [llength $keyed]
set groups {}
for {set g 0} {$g < $chains} {incr g} {
  set members [lrange $keyed [expr {$g * $count / $chains}] [expr {($g + 1) * $count / $chains - 1}]]
  set sx 0.0
  set sy 0.0
  foreach entry $members {
    set sx [expr {$sx + [lindex $entry 3]}]
    set sy [expr {$sy + [lindex $entry 4]}]
  }
  set n [expr {max(1, [llength $members])}]
  set insts {}
  foreach entry $members {
    lappend insts [lindex $entry 2]
  }
  lappend groups [list [expr {$sx / $n}] [expr {$sy / $n}] $insts]
}
set free {}
for {set g 0} {$g < $chains} {incr g} {
  lappend free $g
}
set chain_group {}
for {set k 0} {$k < $chains} {incr k} {
  set pick [lindex $free 0]
  set loads [lindex $heads $k 1]
  if {[llength $loads] > 0} {
    lassign [stitch_centre [[[lindex $loads 0] getInst] getBBox]] tx ty
    set best -1
    foreach g $free {
      lassign [lindex $groups $g] gx gy
      set d [expr {hypot($gx - $tx, $gy - $ty)}]
      if {$best < 0 || $d < $best} {
        set best $d
        set pick $g
      }
    }
  }
  set free [lsearch -all -inline -not -exact $free $pick]
  lappend chain_group [lindex $groups $pick 2]
}

# Stitch each chain. Alone: port, flops, port. Where the port drove slice chains, half the flops
# go ahead of them and half after, so that no port-to-port path crosses the die through a slice.
# Port buffers stay at their ports: the chain starts after an input's and ends ahead of an output's.
set added 0
for {set k 0} {$k < $chains} {incr k} {
  set group [lindex $chain_group $k]
  lassign [lindex $heads $k] head loads
  lassign [lindex $ends $k] hook tail
  set ahead [list [lindex $first $k]]
  set after {}
  if {[llength $loads] == 0} {
    lappend ahead {*}$group
  } else {
    set half [expr {[llength $group] / 2}]
    lappend ahead {*}[lrange $group 0 [expr {$half - 1}]]
    lappend after {*}[lrange $group $half end]
  }
  lappend after [lindex $final $k]

  set last [stitch_flops $block $head $ahead]
  $hook disconnect
  if {[llength $loads] == 0} {
    if {$tail ne "NULL"} {
      stitch_drop_tie_net $tail
    }
    set last [stitch_flops $block $last $after]
    puts "  chain $k: [expr {[llength $ahead] + [llength $after]}] flops"
  } else {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $last
    }
    set last [stitch_flops $block $tail $after]
    puts "  chain $k: [llength $ahead] flops, [llength $loads] slice pins, [llength $after] flops"
  }
  if {$hook eq [$block findBTerm "scan_out\[$k\]"]} {
    set hook [stitch_port_buffer $block $hook $k]
    incr added
  }
  $hook connect $last
}

# Supply pins of the added buffers
if {$added > 0} {
  global_connect
}
