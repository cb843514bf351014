# Synthesis of one level: RTL, Liberty and SDC in, netlist and reports out
#
# Inputs, from the environment:
#   SYNTH_TOP          top module
#   SYNTH_FILES        RTL files in dependency order
#   SYNTH_SDC          constraints of the functional mode
#   SYNTH_LIBS         kit Liberty files at the SS corner
#   SYNTH_MACRO_LIBS   SRAM and hardened-block Liberty files, read last
#   SYNTH_LEFS         technology, cell and macro LEF files, for wire estimates
#   SYNTH_RC           the platform's wire RC script
#   SYNTH_BLACKBOX     modules kept as instances (the slice at the top)
#   SYNTH_PARAMETERS   NAME=VALUE overrides of the top's parameters, for trials only
#   SYNTH_THREADS      thread count
#   SYNTH_OUT          output folder
# Outputs, in SYNTH_OUT:
#   TOP.v, stages/, registers.tsv, results.txt, cells.txt, area.txt, estimate.txt, timing.txt

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
puts "synthesis: $top into $out"

# Read the cells
# Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1), latches and the scan flops
# themselves are barred, so that every flop can be swapped for its scan twin after the
# floorplan. The small *xp* and *x1p* sizes are barred as the platform bars them for layout.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}
read_liberty -dont_use $dont_use $env(SYNTH_LIBS)
if {$env(SYNTH_MACRO_LIBS) ne ""} {
    read_liberty $env(SYNTH_MACRO_LIBS)
}
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# Read the design
set parameters {}
foreach override $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $override
    puts "synthesis: parameter $override"
}
set blackboxes {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
if {[llength $env(SYNTH_FILES)] == 0} {
    error "synthesis: no RTL files for $top"
}
read_rtl -top $top {*}$parameters {*}$blackboxes $env(SYNTH_FILES)

# Keep registers as the RTL names them
# Sign-off follows each register of the RTL by name, and equivalence pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart for their counts
set_keep_hierarchy -all -across
set_thread_count $env(SYNTH_THREADS)

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
# Port budgets count from the registers' mean clock arrival, so the tree adds nothing at the ports.
set_clock_latency 0 [all_clocks]

# Build
puts "synthesis: building $top"
file mkdir $out
synthesize -stages $out/stages

# Write
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 > $out/timing.txt
report_results
puts "synthesis: wrote $out/$top.v"
