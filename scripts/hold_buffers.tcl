# Hold buffers of the top by the end that they serve
#
# Settings by environment: HOLD_LIBS (one corner), HOLD_NETLIST, HOLD_SPEF, HOLD_SDC, HOLD_OUT (a table of
# buffer, end, class and the end's hold slack in ps).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc say {text} { puts "hold_buffers: $text"; flush stdout }

# Read the corner's views, the netlist and its parasitics
foreach lib [setting HOLD_LIBS] { read_liberty $lib }
read_verilog [setting HOLD_NETLIST]
link_design ambr_top
set divider /
set stream [open [setting HOLD_SPEF]]
while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
}
close $stream
sta::set_path_divider $divider
read_spef [setting HOLD_SPEF]
sta::set_path_divider /

# The SDC after the parasitics: its ports' delays count from the registers' mean clock arrival, which
# read before them came out without the clock wires: the input-fed u_ingress.u_skid.first_q[43] read
# -5.9 ps of hold at FF against +5.2 ps so (run record Top route 7)
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }

# Name the kind of an end as the run records do
proc end_class {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        foreach prefix {pb_out scan_out} { if {[string match $prefix* $name]} { return $prefix } }
        return "other port"
    }
    if {[get_property $pin lib_pin_name] eq "SI"} { return "scan input" }
    if {[string match u_pbw_pipe.first_q* $name]} { return "pass-through first stage" }
    if {[string match u_pbw_pipe.second_q* $name]} { return "pass-through second stage" }
    if {[string match u_slice* $name]} { return "slice port" }
    if {[string match u_axi.* $name]} { return "AXI slave" }
    return "other register"
}

# Take each buffer's worst hold end among those that it reaches
set out [open [setting HOLD_OUT] w]
puts $out "buffer\tend\tclass\thold_ps"
set count 0
foreach cell [get_cells hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst ""
    set worst_slack 1e30
    foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path slack]
        if {abs($slack) > 1e20} continue
        if {$slack < $worst_slack} { set worst [$path pin]; set worst_slack $slack }
    }
    if {$worst eq ""} {
        puts $out "[get_full_name $cell]\t-\tnot traced\t-"
    } else {
        puts $out "[get_full_name $cell]\t[get_full_name $worst]\t[end_class $worst]\t[format %.2f [sta::time_sta_ui $worst_slack]]"
    }
    incr count
}
close $out
say "$count hold buffers traced into [setting HOLD_OUT]"
