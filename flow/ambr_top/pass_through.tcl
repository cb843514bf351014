# Pass-through cells onto the spine: each bit's path from pb_in[i] to pb_out[i] stacked at the bit's x

# Global placement pulls the output side toward the south pins, over the slices, and the detailed
# placer then moves those cells up to 137 um. Each path goes into the spine before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(0.27 * $dbu)}]

# Spine: between the south row's top and the north row's bottom
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
}
set top $south_top
set bottom $north_bottom
foreach r [$block getRows] {
  set y [lindex [$r getOrigin] 1]
  if {$y >= $south_top && $y < $north_bottom} {
    set top [expr {max($top, $y)}]
    set bottom [expr {min($bottom, $y)}]
  }
}
puts "Spine rows from [ord::dbu_to_microns $bottom] to [ord::dbu_to_microns [expr {$top + $row}]] um"

# Next cell on a bit's path: the one load of a net, through its output
proc pass_next {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  return [[lindex $loads 0] getInst]
}

# A bit's path from its north pin to its south pin
proc pass_path {block bit} {
  set in [$block findBTerm "pb_in\[$bit\]"]
  set out [$block findBTerm "pb_out\[$bit\]"]
  set path {}
  set net [$in getNet]
  while {$net ne [$out getNet]} {
    set inst [pass_next $net]
    if {$inst eq {} || [llength $path] > 64} {
      error "pass_through: bit $bit leaves a straight path after [llength $path] cells"
    }
    lappend path $inst
    set net {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $path
}

# Drop the buffers that placement put on the paths, all but the port buffers: each bit is one straight
# wire over a slice on each side of the spine, and buffers can only stand in the spine, where they add delay.
# A port buffer reads the input port's net or drives the output port's net.
set buffers {}
set bits 0
while {[$block findBTerm "pb_in\[$bits\]"] ne "NULL"} {
  set path [pass_path $block $bits]
  set ports [list [lindex $path 0] [lindex $path end]]
  foreach inst $path {
    if {[get_property [get_cells [$inst getName]] is_buffer] && $inst ni $ports} {
      lappend buffers [$inst getName]
    }
  }
  incr bits
}
puts "Pass-through: removing [llength $buffers] buffers from $bits bits"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# Give every port of the bus a buffer of its own in the spine, where there is none: the port's wire
# over the slice then ends at the buffer, and hold repair can pad between the buffer and the flop.
# The cell is the one that the flow's port buffering uses (the platform's MIN_BUF_CELL_AND_PORTS).
set port_buffer BUFx2_ASAP7_75t_L
set added 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set path [pass_path $block $bit]
  foreach port [list "pb_in\[$bit\]" "pb_out\[$bit\]"] inst [list [lindex $path 0] [lindex $path end]] {
    if {![get_property [get_cells [$inst getName]] is_buffer]} {
      insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer \
        -buffer_name pass_port_buffer -net_name pass_port
      incr added
    }
  }
}
puts "Pass-through: $added port buffers added"

# Give each first stage's input one more buffer, so that its data come after the latest first stage's
# clock. The port's minimum delay of 0 ps counts from the register nearest the mean, while the first
# stages spread about the mean and their own clocks carry the late derate: at FF they missed hold by up
# to 16.4 ps on extracted wires, which hold repair met with 2.4 buffers a bit wherever it saw them.
set input_delays {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set path [pass_path $block $bit]
  set flop [lindex $path 1]
  if {![string match SDF* [[$flop getMaster] getName]]} {
    continue
  }
  set load [get_pins -of_objects [get_cells [$flop getName]] -filter "direction == input"]
  set load [lsearch -inline -all -glob [lmap pin $load {get_full_name $pin}] */D]
  lappend input_delays [insert_buffer -load_pins [get_pins $load] -buffer_cell $port_buffer \
    -buffer_name pass_input_delay -net_name pass_input]
}
puts "Pass-through: [llength $input_delays] first-stage inputs delayed by a buffer"

# Stack the cells at the bit's x in the spine's pass-through bands, clear of the column anchors: the
# first stage and the cells ahead of it in the north band, the rest in the south band. Neighbouring
# bits take turns of three rows, so their flops overlap less.
set band $::env(TOP_PASS_ROWS)
set moved 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set in [$block findBTerm "pb_in\[$bit\]"]
  set x [expr {([[$in getBBox] xMin] + [[$in getBBox] xMax]) / 2}]
  set path [pass_path $block $bit]
  set split [lsearch -regexp [lmap inst $path {[$inst getMaster] getName}] {^SDF}]
  if {$split < 0} {
    error "pass_through: bit $bit has no flop"
  }
  set north [lrange $path 0 $split]
  set south [lreverse [lrange $path [expr {$split + 1}] end]]
  foreach cells [list $north $south] side {-1 1} start [list $top $bottom] {
    set index 0
    foreach inst $cells {
      set y [expr {$start + $side * (($index + $bit % 3) % $band) * $row}]
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x - $width / 2}] $y
      $inst setPlacementStatus PLACED
      incr index
      incr moved
    }
  }
}
puts "Pass-through: $moved cells of $bits bits stacked at their pins' x in the spine's $band-row bands"

# Keep repairs off the wires over the slices: a buffer there has no row and ends far away
set wires {}
foreach port [get_ports {pb_in[*] pb_out[*]}] {
  lappend wires [get_nets -of_objects $port]
}
set_dont_touch $wires
puts "Pass-through: [llength $wires] pin wires kept as they are"

# Keep the input delays: setup repair removes buffers on paths with slack to spare
set delays {}
foreach inst [$block getInsts] {
  if {[string match pass_input_delay* [$inst getName]]} {
    lappend delays [$inst getName]
  }
}
set_dont_touch [get_cells $delays]
puts "Pass-through: [llength $delays] input delays kept as they are"
