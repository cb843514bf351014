# Flat timing across both levels: final netlists, SPEFs and the top's SDC in; slack, worst paths and slice port times out
#
# Settings by environment: FLAT_LIBS (one corner), FLAT_NETLISTS, FLAT_TOP, FLAT_SPEF, FLAT_BLOCK (the
# hardened module), FLAT_BLOCK_CLOCKS (its clock ports), FLAT_BLOCK_SPEF (read once per instance),
# FLAT_SDC (one mode), FLAT_LABEL (mode and corner) and FLAT_OUT (report folder).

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

# Midway between early and late arrival of the active edge at each register clock pin, by instance prefix
proc mean_arrivals {blocks} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        # skip clock gates and SRAMs, as sign-off's mean does
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || ![string match *_ASAP7_75t_* $master]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} continue
        set owner top
        foreach block $blocks {
            if {[string first "$block/" [get_full_name $pin]] == 0} { set owner $block }
        }
        dict lappend arrivals $owner [expr {($early + $late) / 2}]
    }
    set means {}
    foreach owner [concat top $blocks] {
        if {![dict exists $arrivals $owner]} { error "no clocked register in $owner" }
        set times [dict get $arrivals $owner]
        dict set means $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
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
    set ::clock_tree_built 1
    foreach sdc [setting FLAT_SDC] {
        say "$label: reading $sdc"
        read_sdc $sdc
    }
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

    # Slice ports
    # Wires between the two levels count to the top: an input's time is taken at the slice's first
    # cell, an output's at the slice's last cell.
    set block_clocks [setting FLAT_BLOCK_CLOCKS]
    set period [get_property [get_clocks clk] period]
    set means [mean_arrivals $blocks]
    set table [open $out/$label.ports.tsv w]
    puts $table "# period_ps\t$period"
    foreach owner [concat top $blocks] { puts $table "# mean_arrival_ps\t$owner\t[dict get $means $owner]" }
    puts $table "instance\tport\tdirection\tarrival_ps\trequired_ps"
    set crossings 0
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
            incr crossings
        }
    }
    close $table
    say "$label: $crossings slice port paths written to $out/$label.ports.tsv"

    say "$label: setup WNS [format %.1f $setup] ps, TNS [format %.1f $setup_tns] ps"
    say "$label: hold WNS [format %.1f $hold] ps, TNS [format %.1f $hold_tns] ps"
    say "$label: worst paths in $out/$label.paths.rpt"
    set failed [expr {$setup < 0 || $hold < 0 || [llength $missing] > 0 || $crossings == 0}]
    say "$label: [expr {$failed ? "FAIL" : "pass"}]"
} message]} {
    say "FAIL, $message"
    exit 1
}
exit $failed
