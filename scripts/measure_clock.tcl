# Clock insertion and skew: final netlists, SPEFs and the functional SDC in; arrivals by level and slice out
#
# Settings by environment: CLOCK_LIBS (one corner), CLOCK_NETLISTS, CLOCK_TOP, CLOCK_SPEF, CLOCK_SDC,
# CLOCK_LABEL, and for a flat run of the top CLOCK_BLOCK (the hardened module) and CLOCK_BLOCK_SPEF.

# The top delivers each slice's clock pin early by the slice's insertion, so that the slice's registers
# see the clock within 5% of the period of the top's mean (design review, DR-10)
set window_share 0.05

proc say {text} { puts "measure_clock: $text"; flush stdout }

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

# Read a SPEF with its own hierarchy divider, which names its nets, then go back to the netlist's
proc read_parasitics {file args} {
    set divider /
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

proc owner_of {name blocks} {
    foreach block $blocks {
        if {[string first "$block/" $name] == 0} { return $block }
    }
    return $::level
}

# Midway between early and late arrival of the rising edge, at each register clock pin, by clock and owner
proc register_arrivals {blocks} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        # skip clock gates and SRAMs, as sign-off's mean does
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || ![string match *_ASAP7_75t_* $master]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} continue
        set name [get_full_name $pin]
        dict set arrivals [get_name [lindex $clocks 0]] [owner_of $name $blocks] $name [expr {($early + $late) / 2}]
    }
    return $arrivals
}

proc summary {times} {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {[catch {
    set label [setting CLOCK_LABEL]

    # Libraries and netlists
    say "$label: reading [llength [setting CLOCK_LIBS]] Liberty files"
    foreach lib [setting CLOCK_LIBS] { read_liberty $lib }
    foreach netlist [setting CLOCK_NETLISTS] {
        say "$label: reading $netlist"
        read_verilog $netlist
    }
    set level [setting CLOCK_TOP]
    link_design $level
    set blocks {}
    set block [setting CLOCK_BLOCK none]
    if {$block ne "none"} {
        set blocks [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
        if {![llength $blocks]} { error "no instance of $block in [setting CLOCK_TOP]" }
    }

    # Parasitics
    foreach file [concat [setting CLOCK_SPEF] [expr {[llength $blocks] ? [setting CLOCK_BLOCK_SPEF] : ""}]] {
        if {![file readable $file]} { error "no parasitics file $file" }
    }
    say "$label: reading [setting CLOCK_SPEF]"
    read_parasitics [setting CLOCK_SPEF]
    foreach instance $blocks {
        say "$label: reading [setting CLOCK_BLOCK_SPEF] for $instance"
        read_parasitics [setting CLOCK_BLOCK_SPEF] -path $instance
    }

    # Constraints, with the tree built
    set ::clock_tree_built 1
    foreach sdc [setting CLOCK_SDC] {
        say "$label: reading $sdc"
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks clk] period]
    set window [expr {$window_share * $period}]

    # Arrivals at every register
    say "$label: clock arrivals at [llength [all_registers -clock_pins]] register clock pins"
    set arrivals [register_arrivals $blocks]
    if {![dict exists $arrivals clk $level]} { error "clk reaches no register of $level" }
    say "$label: clock  owner      registers  mean_ps  earliest_ps  latest_ps  spread_ps"
    foreach clock [dict keys $arrivals] {
        foreach owner [concat $level $blocks] {
            if {![dict exists $arrivals $clock $owner]} continue
            lassign [summary [dict get $arrivals $clock $owner]] count mean earliest latest
            say [format "%s: %-6s %-10s %9d %8.1f %12.1f %10.1f %10.1f" $label $clock $owner $count $mean $earliest \
                $latest [expr {$latest - $earliest}]]
        }
    }
    set top_mean [lindex [summary [dict get $arrivals clk $level]] 1]

    # Port registers
    # Sign-off's clocks check judges them at each level; they are listed here beside the slices.
    set port_registers {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_registers [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_registers [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
    }
    set offsets {}
    dict for {pin time} [dict get $arrivals clk $level] {
        if {[dict exists $port_registers [file dirname $pin]]} { lappend offsets [expr {$time - $top_mean}] }
    }
    if {[llength $offsets]} {
        set port_mean [expr {$top_mean + [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        say [format "%s: %d port registers of %s at %.1f ps on average, %.1f to %.1f ps from its mean (DR-10 asks within %.1f ps; sign-off judges them)" \
            $label [llength $offsets] $level $port_mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $window]
    }

    # Slice clock pins
    # A slice's registers see the clock at the top's mean when its pin is early by its insertion.
    set failed 0
    foreach instance $blocks {
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
            if {![get_property $pin is_hierarchical] && [string first "$instance/" [get_full_name $pin]] == 0
                && [get_property $pin direction] eq "input"} { lappend pins $pin }
        }
        set pin_times [lmap pin $pins { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2} }]
        if {![llength $pin_times]} { error "$instance/clk reaches no cell inside $instance" }
        set pin_time [tcl::mathfunc::min {*}$pin_times]
        lassign [summary [dict get $arrivals clk $instance]] count mean
        set offset [expr {$mean - $top_mean}]
        set verdict [expr {abs($offset) <= $window ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failed }
        say [format "%s: %s clock pin at %.1f ps, %.1f ps before the top's mean; insertion %.1f ps; registers %+.1f ps from the top's mean (within %.1f): %s" \
            $label $instance $pin_time [expr {$top_mean - $pin_time}] [expr {$mean - $pin_time}] $offset $window $verdict]
    }
    say "$label: [expr {$failed ? "FAIL, $failed slices off the top's mean" : "pass"}]"
} message]} {
    say "FAIL, $message"
    exit 1
}
exit [expr {$failed > 0}]
