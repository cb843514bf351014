# Before global routing: clock leaves into the slices without the tree's spacing rule

# The tree gives every level of a clock net, the leaves into the slices' clk pins among them, a rule of
# double spacing. The clk pins of u_slice0 and u_slice4 lie under the top's M7 VSS strap at 68.04 um,
# whose gcell at the pin keeps 2 vertical tracks, one too few for the rule. Drop the rule on these leaves.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "ambr_slice"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {[lsearch -exact $::env(TOP_PLAIN_CLOCK_SLICES) [$inst getName]] >= 0 && [lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}
foreach net $leaves {
  puts "Clock leaf [$net getName]: no spacing rule"
  $net setNonDefaultRule NULL
}
