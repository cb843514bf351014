# ECO steps' shared procedures: ECO_LIBS, ECO_LEFS, ECO_IN, ECO_SDC, ECO_FASTROUTE and PLATFORM_DIR in (ECO_RC_LEFS,
# ECO_RC_EXE and ECO_RC_THREADS where the wires are timed as sign-off extracts them), a loaded design out

# Load one corner's Liberty, the database and the constraints
proc eco_load {} {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ECO_IN)
  # Add the cell libraries that repair may take from (SLVT), once: the database keeps them
  foreach lef $::env(ECO_LEFS) {
    set name [file rootname [file tail $lef]]
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef -library $lef
    }
  }
  # Where the step times the wires as sign-off extracts them, the parasitics come before the
  # constraints, whose port budgets count from the registers' mean clock arrival on those wires
  if {[eco_signoff_rc]} {
    eco_read_signoff_rc
  }
  # The flow's SDC names the SS library in set_driving_cell: drop the name, so that the cell is
  # taken from the corner loaded
  set file [open $::env(ECO_SDC)]
  set sdc [regsub -all -- {-library \S+ } [read $file] {}]
  close $file
  set corner_sdc $::env(ECO_REPORTS)/[file rootname [file tail $::env(ECO_OUT)]].sdc
  set file [open $corner_sdc w]
  puts $file $sdc
  close $file
  # The design is routed: an SDC that counts port budgets from the clock tree's arrivals reads them
  set ::clock_tree_built 1
  read_sdc $corner_sdc
  set_dont_use $::env(ECO_DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  # Layers and capacities of the level's own flow: its FASTROUTE_TCL, with its layer settings
  source $::env(ECO_FASTROUTE)
}

# A step times the wires as sign-off extracts them where ECO_RC_LEFS is given: the router's own
# extraction draws every via at no resistance (flow/rc_spef.tcl)
proc eco_signoff_rc {} {
  expr {[info exists ::env(ECO_RC_LEFS)] && $::env(ECO_RC_LEFS) ne ""}
}

# The routed design as DEF to OpenROAD's extraction with the cut layers' resistance (ECO_RC_EXE,
# flow/rc_spef.tcl), and its SPEF back to the timer
proc eco_read_signoff_rc {} {
  set base $::env(ECO_REPORTS)/[file rootname [file tail $::env(ECO_OUT)]]_rc
  write_def $base.def
  exec env RC_LEFS=$::env(ECO_RC_LEFS) RC_DEF=$base.def RC_SPEF=$base.spef PLATFORM_DIR=$::env(PLATFORM_DIR) \
    $::env(ECO_RC_EXE) -no_splash -no_init -threads $::env(ECO_RC_THREADS) -exit $::env(ECO_STEPS)/../rc_spef.tcl \
    >& $base.log
  read_spef $base.spef
  file delete $base.def $base.spef
  puts "eco: wires timed as sign-off extracts them ($base.log)"
}

# Time the routed wires: as sign-off extracts them, or by the router's extraction
proc eco_time_wires {} {
  if {[eco_signoff_rc]} {
    eco_read_signoff_rc
  } else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}

# Placement and connections of every net, to find what an edit touched
proc eco_net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Instances' places and masters, to count what moved and what was resized
proc eco_inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Lock every placed cell but those named, so that legalization moves only new and resized cells
proc eco_lock {free} {
  set free_set [dict create]
  foreach name $free {
    dict set free_set $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_set [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed or moved, and route those nets again
proc eco_reroute {before} {
  set after [eco_net_state]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/[file rootname [file tail $::env(ECO_OUT)]]_drc.rpt \
    -droute_end_iter 64 -verbose 0
  return $touched
}

# Cells moved and resized between two states, for the step's report
proc eco_changes {before after} {
  set moved 0
  set resized 0
  dict for {name old} $before {
    if {![dict exists $after $name]} {
      continue
    }
    set new [dict get $after $name]
    if {[lindex $old 0] ne [lindex $new 0]} {
      incr resized
    } elseif {[lrange $old 1 2] ne [lrange $new 1 2]} {
      incr moved
    }
  }
  return [list $moved $resized]
}
