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

# Delay axi_clk's tree at its port until its registers' mean meets clk's, a buffer at a time
set port [get_ports axi_clk]
set bterm [[ord::get_db_block] findBTerm axi_clk]
set place [[$bterm getBBox] xMax]
set place_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
set added 0
while {1} {
  set core_mean [balance_mean clk]
  set axi_mean [balance_mean axi_clk]
  set gap [expr {$core_mean - $axi_mean}]
  if {$gap < 10 || $added >= 60} {
    break
  }
  set net [get_nets -of_objects $port]
  insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name axi_clk_delay -net_name axi_clk_delay \
    -location [list [expr {double($place) / $dbu + 1.0}] [expr {double($place_y) / $dbu}]]
  estimate_parasitics -placement
  incr added
}
puts "Clock balance: axi_clk delayed by $added buffers; means clk [format %.1f $core_mean] ps, axi_clk [format %.1f $axi_mean] ps"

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
