# Slice port budgets as timing constraints at the top, for the top's budget repair on its routed database
#
# The top owns 65% of the cycle on every slice input and output, the slice 35%, each counted from its
# own level's mean clock arrival (Liger-AMBR architecture, section Interfaces). Sign-off's port check
# and the flat budget measurement (scripts/budget_check.py) count them so; repair at the top sees only
# setup slack, which the whole path meets while the top's part overruns. Here each slice pin gets the
# top's part as a constraint of its own, counted from the mean clock arrival at the top's registers:
#  - a slice input: an output delay at the pin, so that data must arrive by the top's mean + 65% of the
#    period, less the margin;
#  - a slice output: an input delay at the pin of the top's mean + 35% of the period, plus the margin,
#    so that the top's logic after the pin must fit into 65%.
# The input delay at a slice output has no common clock path with the capture register, so these
# constraints are stricter than the budget by the clock reconvergence credit (about 15 to 21 ps at SS
# on Top route 3); the flat measurement after the layout judges the result.

# Mean of the midway clock arrival at the top's registers of one clock: standard-cell registers only,
# clock gates and the slices left out, as the flat measurement counts the top's mean
proc budget_top_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || ![string match *_ASAP7_75t_* $master]} continue
    if {$clock ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    lappend arrivals [expr {($early + $late) / 2}]
  }
  if {![llength $arrivals]} {
    error "budget: no register of the top on $clock"
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# Constrain every data pin of every slice instance on clk; the clock and scan pins are left out
# (scan ports are timed in shift mode, which has no budget)
proc budget_constrain {share margin} {
  set clock clk
  set period [get_property [get_clocks $clock] period]
  # Sign-off's setup uncertainty, as the top's SDC sets it (set_clock_uncertainty -setup)
  set uncertainty $::env(ECO_BUDGET_UNCERTAINTY)
  lassign [budget_top_mean $clock] mean registers
  set top [expr {$share * $period}]
  set inputs 0
  set outputs 0
  foreach inst [get_cells -filter "ref_name == ambr_slice" *] {
    foreach pin [get_pins [get_full_name $inst]/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {[regexp {^(clk|axi_clk|scan_en|scan_in.*|scan_out.*)$} $port]} continue
      if {[get_property $pin direction] eq "input"} {
        set_output_delay -max -clock $clock -add_delay [expr {$period - $uncertainty - ($mean + $top - $margin)}] $pin
        incr inputs
      } else {
        set_input_delay -max -clock $clock -add_delay [expr {$mean + $period - $top + $margin}] $pin
        incr outputs
      }
    }
  }
  if {!$inputs || !$outputs} {
    error "budget: no slice pins found"
  }
  puts [format "eco: budget: top's mean arrival %.1f ps over %d registers, period %.1f ps, top's part %.1f ps, margin %.1f ps, %d slice inputs and %d outputs constrained" \
    $mean $registers $period $top $margin $inputs $outputs]
}
