# Placement checks: the placed design and the first SDC read in, the flow stopped on any fault

set block [ord::get_db_block]
set faults {}

# Every endpoint constrained
set report $::env(REPORTS_DIR)/3_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set text [read [set file [open $report]]]
close $file
if {[regexp {There (is|are) (\d+) unconstrained endpoint} $text -> _ count]} {
  lappend faults "$count unconstrained endpoints (see $report)"
}

# Every name in the SDC matches something, as the synthesis-to-database step read it first
set file [open $::env(LOG_DIR)/1_synth.log]
set unmatched 0
while {[gets $file line] >= 0} {
  if {[regexp {WARNING STA-\d+\].*(not found|does nothing)} $line]} {
    incr unmatched
    puts "  $line"
  }
}
close $file
if {$unmatched > 0} {
  lappend faults "$unmatched SDC names that match nothing"
}

# Every macro fixed, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# Every supply pin on a supply net, and each supply net one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  lappend faults "$open supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}

puts "Placement checks: [llength $macros] macros, [llength $faults] faults"
if {[llength $faults] > 0} {
  error "place_checks: [join $faults {; }]"
}
