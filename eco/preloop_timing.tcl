# Slack of the bucket's read stage and loop stage in the frozen slice, where the overhead adder goes.
# Inputs: environment SIGNOFF_DIR (a slice sign-off folder with layout/final.odb and parasitics/SS.spef),
# LIBS (the SS Liberty files, space-separated, as that run's timing/func/SS/sta.tcl lists them), and
# constraints/ambr_slice.func.sdc. Output: one line per register group with its worst setup slack at SS,
# the arrival at the overhead select and the length, and the worst path into the burst-less-charge registers.
# Run: openroad -no_splash -no_init -threads 1 -exit eco/preloop_timing.tcl

set signoff_dir $::env(SIGNOFF_DIR)

# Load the routed slice with its SS parasitics
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $signoff_dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff_dir/parasitics/SS.spef] 1]
read_spef $signoff_dir/parasitics/SS.spef
sta::set_path_divider /
read_sdc constraints/ambr_slice.func.sdc
set_propagated_clock [all_clocks]

# Worst slack into each register group of the read and loop stages
foreach group {u_bucket.p2_refill_q* u_bucket.p2_charge_q* u_bucket.p2_burst_less_charge_q* u_bucket.p2_level_q*
               u_bucket.p2_burst_q* u_bqm.p2_word_q* u_bucket.p3_word_q* u_bqm.p3_word_q* u_bucket.p3_charged_q*} {
  set registers [get_cells -quiet $group]
  if {[llength $registers] == 0} {
    puts "$group: no register"
    continue
  }
  set pins [get_pins -of_objects $registers -filter "name == D"]
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  puts [format "%-36s %3d registers, worst slack %7.1f ps at %s" $group [llength $registers] \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Arrival of the overhead select (bearer word bits 62:61) and of the length at the read-stage registers
foreach pin_name {u_bqm.p2_word_q[61]$_DFF_P_/D u_bqm.p2_word_q[62]$_DFF_P_/D
                  u_bucket.p2_charge_q[0]$_DFF_P_/D u_bucket.p2_charge_q[10]$_DFF_P_/D} {
  set pin [get_pins $pin_name]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  puts [format "%-36s slack %7.1f ps, arrival %7.1f ps" $pin_name [get_property $path slack] \
          [get_property [get_property $path endpoint] arrival_max_rise]]
}

# The read stage's burst less charge, which an adder in series would lengthen
report_checks -to [get_pins -of_objects [get_cells u_bucket.p2_burst_less_charge_q*] -filter "name == D"] -format full
