# Parasitics as sign-off extracts them: RC_LEFS, RC_DEF, PLATFORM_DIR (setRC.tcl and rcx_patterns.rules)
# in, RC_SPEF out. Run in OpenROAD, whose extraction builds a resistor for each via from its cut
# layer's resistance.
#
# The router's extraction (extract_parasitics with the platform's rules) draws the vias at no
# resistance, while sign-off's extraction sets each cut layer's resistance first. On the routed top of
# release 2.0's first pass, axi_clk's tree then read 7.8 ps earlier at FF than sign-off read it, clk's
# 9.3 ps, and the worst hold 2.0 ps better (run record Top hold 1). The repair steps that end at
# sign-off's margins time the wires from this file instead.

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Each cut layer's resistance from the platform's setRC.tcl, which gives it to the estimator alone
# (set_layer_rc -via, in kohm, the Liberty files' unit); the technology LEF gives the cut layers none
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "rc_spef: no layer $name in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  error "rc_spef: no set_layer_rc -via line in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "rc_spef: $cuts cut layers given their resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
