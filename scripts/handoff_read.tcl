# Hand-off read-back of one level and corner
#
# Settings by environment: READ_LABEL, READ_LIBS, READ_LEFS, READ_NETLIST, READ_TOP, and optionally
# READ_SPEF, READ_SDC, READ_BLOCK (a macro whose pins are listed) and READ_TIMING (1 for slack).
# Each result is a line "handoff_read: LABEL KEY VALUE" that scripts/handoff_check.py parses.

proc say {key args} { puts "handoff_read: $::label $key [join $args { }]"; flush stdout }

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

# Read a SPEF with its own hierarchy divider, then go back to the netlist's
proc read_parasitics {file} {
    set divider /
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

set label [setting READ_LABEL]
if {[catch {
    # Libraries
    foreach lib [setting READ_LIBS] {
        if {![file readable $lib]} { error "no Liberty file $lib" }
        read_liberty $lib
        say liberty $lib
    }
    foreach lef [setting READ_LEFS] {
        if {![file readable $lef]} { error "no LEF file $lef" }
        read_lef $lef
        say lef $lef
    }

    # Netlist
    set netlist [setting READ_NETLIST]
    if {![file readable $netlist]} { error "no netlist $netlist" }
    read_verilog $netlist
    link_design [setting READ_TOP]
    say linked [setting READ_TOP]

    # Instances without a timing view
    set cells [get_cells -hierarchical *]
    set unlinked {}
    foreach cell $cells {
        if {[get_property $cell liberty_cell] eq ""} { lappend unlinked [get_full_name $cell] }
    }
    say instances [llength $cells]
    say unlinked [llength $unlinked] [lrange $unlinked 0 9]
    say nets [llength [get_nets -hierarchical *]]

    # Pins of the macro's instances: those with a net and those without
    if {[info exists ::env(READ_BLOCK)] && $::env(READ_BLOCK) ne ""} {
        foreach cell [get_cells -filter "ref_name == $::env(READ_BLOCK)" *] {
            set open {}
            set pins [get_pins [get_full_name $cell]/*]
            foreach pin $pins {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} { lappend open [get_property $pin lib_pin_name] }
            }
            say block_pins [get_full_name $cell] [llength $pins] [llength $open] [lrange $open 0 9]
        }
    }

    # Constraints, with the tree built, then the parasitics once more, since a load set after them is
    # timed wrongly until they are read again
    if {[info exists ::env(READ_SDC)] && $::env(READ_SDC) ne ""} {
        set ::clock_tree_built 1
        if {[info exists ::env(READ_SPEF)] && $::env(READ_SPEF) ne ""} {
            read_parasitics $::env(READ_SPEF)
        }
        say sdc_start [setting READ_SDC]
        read_sdc [setting READ_SDC]
        say sdc_end [setting READ_SDC]
        foreach clock [all_clocks] {
            say clock [get_name $clock] [get_property $clock period] [expr {[get_property $clock sources] eq "" ? "virtual" : [get_full_name [get_property $clock sources]]}]
        }
        set_propagated_clock [all_clocks]
    }

    # Parasitics
    if {[info exists ::env(READ_SPEF)] && $::env(READ_SPEF) ne ""} {
        if {![file readable $::env(READ_SPEF)]} { error "no parasitics file $::env(READ_SPEF)" }
        say spef_start $::env(READ_SPEF)
        read_parasitics $::env(READ_SPEF)
        say spef_end $::env(READ_SPEF)

        # Unannotated drivers
        # A driver with no load has no net in the SPEF, so it is left out; any other unannotated or
        # partly annotated driver is a missing parasitic. Drivers stand one space in, their loads further.
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
                || ![regexp {Found (\d+) partially unannotated drivers} $text -> partly_count]} {
            error "the annotation report lacks its unannotated or partly annotated section"
        }
        set missing {}
        set partly 0
        set loadless 0
        foreach line [split $text "\n"] {
            if {[string match "Found * partially unannotated*" $line]} { set partly 1 }
            if {![regexp {^ (\S+)$} $line -> name]} continue
            if {$partly} {
                lappend missing $name
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
                set driver_pins 1
            } else {
                set net [get_nets -quiet $name]
                set driver_pins 0
            }
            if {$net in {"" NULL}} { incr loadless; continue }
            set leaf_pins 0
            foreach other [get_pins -quiet -of_objects $net] {
                if {![get_property $other is_hierarchical]} { incr leaf_pins }
            }
            if {$leaf_pins > $driver_pins} { lappend missing $name } else { incr loadless }
        }
        say annotation $unannotated $partly_count $loadless [llength $missing] [lrange $missing 0 9]
    }

    # Slack and unconstrained endpoints
    if {[setting READ_TIMING 0]} {
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        if {![finite $setup] || ![finite $hold]} { error "no finite slack: setup $setup, hold $hold" }
        say setup_ps [format %.1f $setup]
        say hold_ps [format %.1f $hold]
        say setup_tns_ps [format %.1f [total_negative_slack -max]]
        say hold_tns_ps [format %.1f [total_negative_slack -min]]
        with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
        set count 0
        regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count
        say unconstrained $count
        set listing [open [setting READ_OUT]/$label.unconstrained.txt w]
        puts $listing $text
        close $listing
        report_checks -path_delay max -digits 1 > [setting READ_OUT]/$label.paths.rpt
        report_checks -path_delay min -digits 1 >> [setting READ_OUT]/$label.paths.rpt
    }
    say done
} message]} {
    say error $message
    exit 1
}
exit 0
