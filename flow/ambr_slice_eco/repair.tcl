# ECO repair step at one corner: a routed database (ECO_IN), that corner's Liberty (ECO_LIBS) and
# ECO_CHECK (setup or hold) in, the repaired and routed database (ECO_OUT) and its slack out

source $::env(ECO_STEPS)/common.tcl
eco_load

# A filled start database gives up its fillers, so that repairs find free sites
if {[info exists ::env(ECO_UNFILL)]} {
  remove_fillers
}
set check $::env(ECO_CHECK)

# Time the routed wires; eco_load has read them already where they are timed as sign-off extracts them
if {![eco_signoff_rc]} {
  eco_time_wires
}
# The top's budget repair adds the slice port budgets as constraints (flow/ambr_top/budget.tcl)
if {$check eq "setup" && [info exists ::env(ECO_BUDGET_MARGIN)]} {
  source $::env(ECO_BUDGET_TCL)
  budget_constrain 0.65 $::env(ECO_BUDGET_MARGIN)
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set before [expr {[sta::worst_slack_cmd $side] * 1e12}]
puts "eco: $check slack before repair [format %.1f $before] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]] ps"
report_checks -path_delay $side -group_path_count 3 -fields {slew cap} -digits 1 \
  > $::env(ECO_REPORTS)/[file rootname [file tail $::env(ECO_OUT)]]_before.rpt

# Repair only where the change left a miss. Hold repair then pads to the flow's margin
# (HOLD_SLACK_MARGIN, 8 ps); a slack inside that margin alone cost 368 buffers for 0.4 ps.
set hold_margin 8
set cells_before [eco_inst_state]
set nets_before [eco_net_state]
# A hold step on the wires as sign-off extracts them mends the ends under its own margin
# (ECO_HOLD_MISSED_MARGIN, ps) and pads none that meet it
if {$check eq "hold" && [info exists ::env(ECO_HOLD_MISSED_MARGIN)]} {
  set misses [expr {$before < $::env(ECO_HOLD_MISSED_MARGIN)}]
} else {
  set misses [expr {$before < 0}]
}
if {$misses} {
  global_route -start_incremental
  if {$check eq "setup"} {
    if {[info exists ::env(ECO_BUDGET_MARGIN)]} {
      # The budget's paths are long wires of small buffers: let repair spend area on them, and keep
      # the clock tree, from whose mean the budgets count
      set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
      repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
    } else {
      # Repair times global routes, and the detailed routes that follow read a few ps slower: on
      # the slice of the wheel stored by session it ended at +0.1 ps and read -3.6 ps once routed
      # (commit 8ae5a5f), so it aims 10 ps past the clock
      repair_timing -setup -setup_margin 10 -repair_tns 100
    }
  } elseif {[info exists ::env(ECO_HOLD_MISSED_MARGIN)]} {
    source $::env(ROUTER_TCL)
    router_repair_hold_missed $::env(ECO_HOLD_MISSED_MARGIN)
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }

  # Legalize only what repair added or resized
  set after [eco_inst_state]
  set free {}
  dict for {name cell} $after {
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
      lappend free $name
    }
  }
  set locked [eco_lock $free]
  detailed_placement
  eco_unlock $locked
  check_placement -verbose
  eco_reroute $nets_before
  eco_time_wires
}
lassign [eco_changes $cells_before [eco_inst_state]] moved resized
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $cells_before]}]
puts "eco: $check step added $added, moved $moved and resized $resized cells"
puts "eco: $check slack after repair [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]] ps"
report_checks -path_delay $side -group_path_count 3 -fields {slew cap} -digits 1 \
  > $::env(ECO_REPORTS)/[file rootname [file tail $::env(ECO_OUT)]]_after.rpt
write_db $::env(ECO_OUT)
