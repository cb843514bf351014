# Clock arrivals to the architecture's rule, after the tree: the built trees and the slice's slow view in;
# axi_clk's tree delayed to clk's mean, and each slice's and the port registers' arrivals reported
#
# Liger-AMBR architecture, sections Clocks and Interfaces: each slice's clock pin comes early by the
# slice's insertion delay, as its view gives it; the top's port registers stay within 5% of the period
# of the mean; clk and axi_clk are balanced to each other.

set period [get_property [get_clocks clk] period]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set window [expr {0.05 * $period}]

# Arrival of the rising edge at a pin at SS, midway between early and late. With both corners loaded
# the early arrival is FF's, so the midpoint is the late arrival less its 5% derate (Liger-AMBR
# architecture, section Clocks), which every cell and wire of a clock path carries.
proc balance_arrival {pin} {
  expr {[get_property $pin arrival_max_rise] / 1.05}
}

# Mean arrival at the top's own scan flops of a clock
proc balance_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [balance_arrival $pin]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The slice's insertion delay at a clock pin slew, from the max_clock_tree_path arc of its slow view
proc balance_insertion {lib slew} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first {pin("clk")} $text]
  set at [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $at < 0} {
    error "clock_balance: no max_clock_tree_path on clk in $lib"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]+)"\)} $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set k 1} {$k < [llength $slews] - 1 && [lindex $slews $k] < $slew} {incr k} {}
  set s0 [lindex $slews [expr {$k - 1}]]
  set s1 [lindex $slews $k]
  set d0 [lindex $delays [expr {$k - 1}]]
  set d1 [lindex $delays $k]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# The tree's path from the clock port to each slice's clock pin, as driver instances from the root down
proc balance_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Mean lateness of the slices' registers against the top's mean, each at its pin arrival plus its insertion
set lib $::env(SLICE_VIEWS)/ambr_slice_slow.lib
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == ambr_slice" *] -filter "name == clk"]
proc balance_slice_lateness {pins lib} {
  set mean [balance_mean clk]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival $pin] + [balance_insertion $lib [get_property $pin slew_max_rise]] - $mean}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Where the slices' registers come late, delay the rest of the tree: every branch that leaves the paths
# to the slices gets one more buffer, as long as that brings the slices' registers nearer the mean
set block [ord::get_db_block]
set on_paths {}
foreach pin $slice_pins {
  lappend on_paths [get_full_name [get_cells -of_objects $pin]]
  foreach inst [balance_path [$block findITerm [get_full_name $pin]]] {
    if {[$inst getName] ni $on_paths} {
      lappend on_paths [$inst getName]
    }
  }
}
set nodes [lmap name $on_paths {$block findInst $name}]
set lateness [balance_slice_lateness $slice_pins $lib]
puts [format "Clock balance: slices' registers %+.1f ps late on average, %d clock cells on their paths" $lateness \
  [expr {[llength $on_paths] - [llength $slice_pins]}]]
set added 0
while {$lateness > 10.0 && $added < 4} {
  set branches {}
  foreach inst $nodes {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set others {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ni $on_paths} {
        lappend others [$iterm getName]
      }
    }
    if {[llength $others] > 0} {
      lappend branches [list $inst $others]
    }
  }
  if {[llength $branches] == 0} {
    break
  }
  foreach branch $branches {
    lassign $branch inst others
    set box [$inst getBBox]
    insert_buffer -load_pins [get_pins $others] -buffer_cell [[$inst getMaster] getName] \
      -buffer_name clk_register_delay -net_name clk_register_delay \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  estimate_parasitics -placement
  set next [balance_slice_lateness $slice_pins $lib]
  puts [format "Clock balance: %d register branches delayed by a buffer; slices' registers %+.1f ps late on average, from %+.1f" \
    [llength $branches] $next $lateness]
  incr added
  if {abs($next) >= abs($lateness)} {
    break
  }
  set lateness $next
}

# Build axi_clk's trunk as clk's: the same cells at the same places as clk's path to the west-strip register
# nearest clk's mean, down to where axi_clk's own tree of gate and leaves takes over. A chain of buffers at
# the port scales with the cells alone, clk's trunk also with its wires: such a chain left axi_clk 0.4 ps
# from clk at SS and 32.5 ps early at FF (runs/signoff_top_1.rst), and 80 ps early on global routes.
proc balance_fast_arrival {pin} {
  expr {[get_property $pin arrival_min_rise] / 0.95}
}
proc balance_fast_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [balance_fast_arrival $pin]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set core_mean [balance_mean clk]
set axi_own [balance_mean axi_clk]
set core_port_net [[$block findBTerm clk] getNet]
set model ""
set model_gap 1e9
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {[lindex [$inst getLocation] 0] > 20 * $dbu} {
    continue
  }
  set gap [expr {abs([balance_arrival $pin] - $core_mean)}]
  if {$gap < $model_gap} {
    set path [balance_path [$inst findITerm CLK]]
    set root [[lindex $path 0] findITerm A]
    if {$root ne "NULL" && [$root getNet] eq $core_port_net} {
      set model $path
      set model_gap $gap
    }
  }
}
if {$model eq ""} {
  error "clock_balance: no ungated clk register in the west strip to model axi_clk's trunk on"
}

# Copy the trunk stage by stage while axi_clk's own tree behind it still fits under clk's mean; an
# inverter of clk's trunk becomes a buffer of the same size, and copies stand 1 um east of their model
set stages {}
set inverted 0
set copied 0
foreach inst [lrange $model 0 end-1] {
  set master [[$inst getMaster] getName]
  if {[string match *INV* $master]} {
    set inverted [expr {!$inverted}]
  }
  lappend stages $inst
  if {!$inverted} {
    set arrival [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] / 1.05}]
    if {$arrival + $axi_own > $core_mean} {
      set stages [lrange $stages 0 end-1]
      break
    }
    set copied [llength $stages]
  }
}
set stages [lrange $stages 0 [expr {$copied - 1}]]
set port_net [get_nets -of_objects [get_ports axi_clk]]
foreach inst [lreverse $stages] {
  set master [[$inst getMaster] getName]
  if {[string match *INV* $master]} {
    set master BUFx12f_ASAP7_75t_L
  }
  lassign [$inst getLocation] x y
  insert_buffer -net $port_net -buffer_cell $master -buffer_name axi_clk_trunk -net_name axi_clk_trunk \
    -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]]
}
estimate_parasitics -placement
puts [format "Clock balance: axi_clk's trunk copies %d stages of clk's path to [[lindex $model end] getName]" [llength $stages]]

# Close the rest of the gap at SS with small buffers at the port, to within half of one (15 ps at SS)
set place [[[$block findBTerm axi_clk] getBBox] xMax]
set place_y [expr {([[[$block findBTerm axi_clk] getBBox] yMin] + [[[$block findBTerm axi_clk] getBBox] yMax]) / 2}]
set added 0
while {1} {
  set core_mean [balance_mean clk]
  set axi_mean [balance_mean axi_clk]
  set gap [expr {$core_mean - $axi_mean}]
  if {$gap < 7.5 || $added >= 8} {
    break
  }
  insert_buffer -net [get_nets -of_objects [get_ports axi_clk]] -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name axi_clk_delay -net_name axi_clk_delay \
    -location [list [expr {double($place) / $dbu + 1.0}] [expr {double($place_y) / $dbu}]]
  estimate_parasitics -placement
  incr added
}
puts [format "Clock balance: axi_clk trunk and %d buffers; means at SS clk %.1f ps, axi_clk %.1f ps; at FF clk %.1f ps, axi_clk %.1f ps" \
  $added $core_mean $axi_mean [balance_fast_mean clk] [balance_fast_mean axi_clk]]

# Each slice's registers: its pin arrival and its insertion delay against the top's mean
set lib $::env(SLICE_VIEWS)/ambr_slice_slow.lib
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ambr_slice" *] -filter "name == clk"] {
  set arrival [balance_arrival $pin]
  set insertion [balance_insertion $lib [get_property $pin slew_max_rise]]
  set error [expr {$arrival + $insertion - $core_mean}]
  puts [format "Clock balance: %s at %.1f ps, insertion %.1f ps, registers %+.1f ps from the top's mean%s" \
    [get_full_name $pin] $arrival $insertion $error [expr {abs($error) > $window ? " (outside 5%)" : ""}]]
}

# The top's registers, port registers among them: their spread about the mean
foreach clock {clk axi_clk} {
  set mean [balance_mean $clock]
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set arrival [balance_arrival $pin]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  puts [format "Clock balance: %s registers from %+.1f to %+.1f ps about the mean %.1f ps (window %.1f ps)" \
    $clock [expr {$low - $mean}] [expr {$high - $mean}] $mean $window]
}

# The sharpest and the slowest clock edge at a register, at SS
set worst 0.0
set where ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst} {
    set worst $slew
    set where [get_full_name $pin]
  }
}
puts [format "Clock balance: largest clock slew at a register %.1f ps at SS, at %s" $worst $where]
