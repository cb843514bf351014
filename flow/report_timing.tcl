# Timing after a stage: REPORT_LIBS, REPORT_ODB and REPORT_SDC in, the worst setup paths at SS on stdout

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Behind a built tree the clocks are propagated
if {$::env(REPORT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Totals, then the worst path of each of the worst endpoints
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
