# Final slack by corner: the flow's extracted 6_final.spef in, REPORTS_DIR/6_final_corners.rpt out

# Annotate each corner by name: one read without a corner left the fast corner's hold 6 ps off
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Worst setup and hold path of each corner, and its slack on one line
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set part $report.part
set out [open $report w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -sort_by_slack -group_path_count 1 \
      -fields {slew cap} -digits 1 > $part
    set file [open $part]
    set text [read $file]
    close $file
    set slack none
    regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
    set line "final $corner [expr {$side eq {max} ? {setup} : {hold}}] slack $slack"
    puts $line
    puts $out "$line\n$text"
  }
}
close $out
file delete $part
