# Flat timing across both levels: final netlists, SPEFs and the top's SDC in; slack, worst paths and slice port times out
#
# Settings by environment: FLAT_LIBS (one corner), FLAT_NETLISTS, FLAT_TOP, FLAT_SPEF, FLAT_BLOCK (the
# hardened module), FLAT_BLOCK_CLOCKS (its clock ports), FLAT_BLOCK_SPEF (read once per instance),
# FLAT_SDC (one mode), FLAT_LABEL (mode and corner) and FLAT_OUT (report folder).
# FLAT_CLOCK names the clock whose registers' mean the port budgets count from (default clk).

proc say {text} { puts "flat_timing: $text"; flush stdout }

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

# Leaf pins inside one instance, on the net of its pin, that drive (out) or load (in) it
proc inside_pins {instance port direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
        if {[get_property $pin is_hierarchical]} continue
        if {[string first "$instance/" [get_full_name $pin]] != 0} continue
        if {[get_property $pin direction] eq $direction} { lappend found $pin }
    }
    return $found
}

# Leaf pins outside the instance that the port drives
proc outside_loads {instance port} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $instance/$port]]] {
        if {[get_property $pin is_hierarchical]} continue
        if {[string first "$instance/" [get_full_name $pin]] == 0} continue
        if {[get_property $pin direction] eq "input"} { lappend found $pin }
    }
    return $found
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

# The latest arrival at the boundary pins, and the earliest required time there, taken as that
# arrival plus the least slack of the same edge at the pins beyond
proc boundary {pins beyond} {
    set latest -1e30
    set required 1e30
    foreach edge {rise fall} {
        set arrival -1e30
        foreach pin $pins {
            set value [get_property $pin arrival_max_$edge]
            if {[finite $value]} { set arrival [expr {max($arrival, $value)}] }
        }
        set slack 1e30
        foreach pin $beyond {
            set value [get_property $pin slack_max_$edge]
            if {[finite $value]} { set slack [expr {min($slack, $value)}] }
        }
        if {$arrival < -1e29 || $slack > 1e29} continue
        set latest [expr {max($latest, $arrival)}]
        set required [expr {min($required, $arrival + $slack)}]
    }
    return [list $latest $required]
}

# Midway between early and late arrival of the rising edge at each register clock pin of one clock,
# by owner: the top or a slice instance
proc register_arrivals {clock blocks} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        # skip clock gates and SRAMs, as sign-off's mean does
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || ![string match *_ASAP7_75t_* $master]} continue
        if {$clock ni [lmap each [get_property $pin clocks] { get_name $each }]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} continue
        set owner top
        set name [get_full_name $pin]
        foreach block $blocks {
            if {[string first "$block/" $name] == 0} { set owner $block }
        }
        dict set arrivals $owner $name [expr {($early + $late) / 2}]
    }
    return $arrivals
}

proc average {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Startpoint or endpoint owner of a path: a port, the top, or a slice instance
proc owner_of {pin blocks} {
    set name [get_full_name $pin]
    foreach block $blocks {
        if {[string first "$block/" $name] == 0} { return slice }
    }
    # a port's name has no hierarchy
    if {[string first / $name] < 0} { return port }
    return top
}

# Worst slack of each kind of path, from the paths within reach of the worst
proc slack_by_kind {side worst reach blocks} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max [expr {$worst + $reach}]] {
        set kind "[owner_of [get_property $path startpoint] $blocks] to [owner_of [get_property $path endpoint] $blocks]"
        set slack [get_property $path slack]
        if {![dict exists $found $kind] || $slack < [dict get $found $kind]} { dict set found $kind $slack }
    }
    return $found
}

if {[catch {
    set label [setting FLAT_LABEL]
    set out [setting FLAT_OUT]
    file mkdir $out

    # Libraries and netlists
    say "$label: reading [llength [setting FLAT_LIBS]] Liberty files"
    foreach lib [setting FLAT_LIBS] { read_liberty $lib }
    foreach netlist [setting FLAT_NETLISTS] {
        say "$label: reading $netlist"
        read_verilog $netlist
    }
    link_design [setting FLAT_TOP]
    set block [setting FLAT_BLOCK]
    set blocks [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
    if {![llength $blocks]} { error "no instance of $block in [setting FLAT_TOP]" }
    say "$label: [llength [get_cells -hierarchical *]] instances, $block as [join $blocks { }]"

    # Parasitics of both levels
    foreach file [concat [setting FLAT_SPEF] [setting FLAT_BLOCK_SPEF]] {
        if {![file readable $file]} { error "no parasitics file $file" }
    }
    say "$label: reading [setting FLAT_SPEF]"
    read_parasitics [setting FLAT_SPEF]
    foreach instance $blocks {
        say "$label: reading [setting FLAT_BLOCK_SPEF] for $instance"
        read_parasitics [setting FLAT_BLOCK_SPEF] -path $instance
    }

    # Constraints of the top, with the tree built
    # The SDC counts port budgets from the register nearest the mean clock arrival of the registers that
    # it sees. Read flat, those take in the slices' registers (60,520 against the top's 4,198 in run
    # record Flat timing across the levels), so the mean moves to theirs and the reference into a slice.
    # The top's sign-off sees the slices as views and counts from the top's registers alone, as the
    # architecture's section Interfaces asks, so the clock is kept out of the slices while the SDC is
    # read and let in again before timing.
    set block_clocks [setting FLAT_BLOCK_CLOCKS]
    set clock_loads {}
    foreach instance $blocks {
        foreach port $block_clocks {
            set loads [inside_pins $instance $port input]
            if {![llength $loads]} { error "$instance/$port reaches no cell inside $instance" }
            lappend clock_loads {*}$loads
        }
    }
    set_disable_timing $clock_loads
    set ::clock_tree_built 1
    foreach sdc [setting FLAT_SDC] {
        say "$label: reading $sdc, the slices' clock held off at [llength $clock_loads] pins"
        read_sdc $sdc
    }
    unset_disable_timing $clock_loads
    set_propagated_clock [all_clocks]

    # SRAM derate
    # The top's SDC names no SRAM, so the slice SDC's 10% on the typical-only views is set here.
    set srams [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
    if {[llength $srams]} {
        set_timing_derate -early 0.90 -cell_delay $srams
        set_timing_derate -late 1.10 -cell_delay $srams
    }

    # Unannotated nets
    # A driver with no load has no net in the SPEF; any other unannotated or partly annotated
    # driver is a missing parasitic. Drivers stand one space in, their loads further.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set listing [open $out/$label.unannotated.txt w]
    puts $listing $text
    close $listing
    set missing {}
    set partly 0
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
            # a port's net carries its name
            set net [get_nets -quiet $name]
            set driver_pins 0
        }
        # an unconnected pin's net reads NULL
        if {$net in {"" NULL}} continue
        set leaf_pins 0
        foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical]} { incr leaf_pins }
        }
        if {$leaf_pins > $driver_pins} { lappend missing $name }
    }
    say "$label: [llength $missing] loaded nets without parasitics, of the report in $out/$label.unannotated.txt"

    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        error "the annotation report lacks its unannotated or partly annotated section"
    }

    # Registers without a clock
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
    }
    say "$label: [llength $unclocked] register clock pins without a clock"
    if {[llength $unclocked]} { say "$label: unclocked: [join [lrange $unclocked 0 9] { }]" }

    # Mean clock arrivals
    # Budgets count from the mean arrival at each level's registers of the budget clock.
    set budget_clock clk
    if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) ne ""} { set budget_clock $::env(FLAT_CLOCK) }
    set means {}
    set arrivals {}
    foreach clock [lmap each [all_clocks] { get_name $each }] {
        dict set arrivals $clock [register_arrivals $clock $blocks]
        foreach owner [dict keys [dict get $arrivals $clock]] {
            dict set means $clock $owner [average [dict values [dict get $arrivals $clock $owner]]]
        }
    }
    foreach owner [concat top $blocks] {
        if {![dict exists $means $budget_clock $owner]} { error "no register of $owner on $budget_clock" }
    }

    # Reference pins of the port delays
    # Each clock's port delays must count from one register of the top that lies nearest the mean of
    # the top's registers of that clock, as at the top's sign-off.
    write_sdc -no_timestamp $out/$label.sdc
    set references {}
    set unreferenced 0
    set stream [open $out/$label.sdc]
    while {[gets $stream line] >= 0} {
        # names stand in braces, or bare where they hold no bracket
        if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> braced bare]} continue
        set clock $braced$bare
        if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> braced bare]} {
            dict set references $clock [string map {\\ {}} $braced$bare] 1
        } else {
            incr unreferenced
        }
    }
    close $stream
    set wrong {}
    if {$unreferenced} { lappend wrong "$unreferenced port delays count from the clock port, not a register" }
    if {![dict exists $references $budget_clock]} { lappend wrong "no port delay counts from a register of $budget_clock" }
    dict for {clock pins} $references {
        if {![dict exists $means $clock top]} {
            lappend wrong "$clock reaches no register of the top"
            continue
        }
        set top_mean [dict get $means $clock top]
        set nearest [tcl::mathfunc::min {*}[lmap time [dict values [dict get $arrivals $clock top]] { expr {abs($time - $top_mean)} }]]
        foreach reference [dict keys $pins] {
            set pin [get_pins -quiet $reference]
            if {$pin eq ""} {
                lappend wrong "$clock counts from $reference, which is no pin"
                continue
            }
            set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            say [format "%s: %s counts from %s: %.1f ps early, %.1f ps late, midway %.1f ps; mean of the top's %d registers %.1f ps" \
                $label $clock $reference [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $time \
                [dict size [dict get $arrivals $clock top]] $top_mean]
            # 0.1 ps allowed: the rounding of the figures printed here
            if {![dict exists $arrivals $clock top $reference]} {
                lappend wrong "$clock counts from $reference, which is no register of the top"
            } elseif {abs($time - $top_mean) > $nearest + 0.1} {
                lappend wrong [format "%s counts from %s, %.1f ps from the top's mean, where a register lies %.1f ps from it" \
                    $clock $reference [expr {$time - $top_mean}] $nearest]
            }
        }
    }
    foreach text $wrong { say "$label: reference: $text" }

    # Slack
    say "$label: timing"
    set setup [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
        -digits 1 > $out/$label.paths.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
        -digits 1 >> $out/$label.paths.rpt
    set report [read [set stream [open $out/$label.paths.rpt]]]
    close $stream
    foreach side {max min} {
        if {[string first "Path Type: $side" $report] < 0} { error "$out/$label.paths.rpt has no $side paths" }
    }

    # Slack by kind of path
    # Inside the slices, flat reading can cost hold that the slice's own sign-off does not see. Only
    # endpoints within reach of the worst are listed, which keeps the listing short.
    foreach {side worst reach} [list max $setup 60.0 min $hold 25.0] {
        set kinds [slack_by_kind $side $worst $reach $blocks]
        foreach kind {"port to top" "port to slice" "port to port" "top to port" "top to top" "top to slice"
                "slice to port" "slice to top" "slice to slice"} {
            set figure [expr {[dict exists $kinds $kind] ? [format "%.1f ps" [dict get $kinds $kind]] : [format "over %.1f ps" [expr {$worst + $reach}]]}]
            say [format "%s: %s slack, %-14s %s" $label [expr {$side eq "max" ? "setup" : "hold"}] $kind $figure]
        }
    }

    # Slice ports
    # Wires between the two levels count to the top: an input's time is taken at the slice's first
    # cell, an output's at the slice's last cell.
    set period [get_property [get_clocks $budget_clock] period]
    set table [open $out/$label.ports.tsv w]
    puts $table "# label\t$label"
    puts $table "# period_ps\t$period"
    foreach owner [concat top $blocks] { puts $table "# mean_arrival_ps\t$owner\t[dict get $means $budget_clock $owner]" }
    puts $table "instance\tport\tdirection\tarrival_ps\trequired_ps"
    set crossings {}
    foreach instance $blocks {
        foreach pin [get_pins $instance/*] {
            set port [string range [get_full_name $pin] [string length $instance/] end]
            if {$port in $block_clocks} continue
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                set loads [inside_pins $instance $port input]
                lassign [boundary $loads $loads] arrival required
            } else {
                lassign [boundary [inside_pins $instance $port output] [outside_loads $instance $port]] arrival required
            }
            # a port tied off or left unread carries no path
            if {$arrival < -1e29} continue
            puts $table "$instance\t$port\t$direction\t[format %.1f $arrival]\t[format %.1f $required]"
            dict incr crossings "$instance $direction"
        }
    }
    close $table
    set empty {}
    foreach instance $blocks {
        foreach direction {input output} {
            if {![dict exists $crossings "$instance $direction"]} { lappend empty "$instance ${direction}s" }
        }
    }
    say "$label: [tcl::mathop::+ 0 {*}[dict values $crossings]] slice port paths written to $out/$label.ports.tsv"
    if {[llength $empty]} { say "$label: no port path for [join $empty {, }]" }

    say "$label: setup WNS [format %.1f $setup] ps, TNS [format %.1f $setup_tns] ps"
    say "$label: hold WNS [format %.1f $hold] ps, TNS [format %.1f $hold_tns] ps"
    say "$label: worst paths in $out/$label.paths.rpt"
    set failed [expr {$setup < 0 || $hold < 0 || [llength $missing] || [llength $unclocked] || [llength $wrong] || [llength $empty]}]
    say "$label: [expr {$failed ? "FAIL" : "pass"}]"
} message]} {
    say "FAIL, $message"
    exit 1
}
exit $failed
