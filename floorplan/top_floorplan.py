#!/usr/bin/env python3
# Top floorplan: netlist, cell LEFs and the slice LEF in; floorplan.mk, macros.tcl, pins.tcl, placement.tcl and
# floorplan.json out

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7  # noqa: E402
from plan import (COLUMN_GAP, COLUMNS, EAST_STRIP, EDGE_MARGIN, SPINE,  # noqa: E402
                  WEST_STRIP)

SLICE = "ambr_slice"
SLICES = 8

# rows stop half a column gap from a slice, so the gaps hold no cells
HALO_X = COLUMN_GAP / 2
HALO_Y = 0.54
CORE_MARGIN = 0.54

# top power straps on M7 over the whole die, derived in the floorplan document, section Power
M7_WIDTH = 0.544
M7_PITCH = 10.8
M7_OFFSET = 2.7
# a pin stays this far from a strap's edge
M7_CLEAR = 0.2
# beside each strap, a narrow strap of the other net in the first pass-through gap east of it;
# a slice's M6 pins then meet a strap of their own net every half pitch
M7_PARTNER_WIDTH = 0.288
# the deck's spacing of an M7 wire wider than 0.033 um, and half a pass-through wire
M7_WIDE_SPACING = 0.072
M7_WIRE_HALF = 0.016
# The grid drops a partner closer than about 0.15 um to its 0.544 um strap, though the deck asks
# for 0.072 um, so a partner keeps 0.16 um.
M7_PARTNER_CLEAR = 0.16

PB_BITS = 576

# west edge, north to south; the ingress pins sit near the spine
WEST_GROUPS = [
    "s_axi_aw*", "s_axi_w*", "s_axi_b*",
    "clk", "axi_clk", "rst_n",
    "in_valid", "in_ready", "in_data*",
    "s_axi_ar*", "s_axi_r*",
    "scan_en", "scan_in*", "scan_out*",
]
EAST_GROUPS = ["out_valid", "out_ready", "out_data*"]

# Placement by data flow (Liger-AMBR architecture, section Top level). Each column's registers stand in
# front of the slice pins that they serve, held there during global placement so that the column's logic
# gathers around them and not along the spine: name pattern, ranges of bus indices (none: all), the slice
# pins that set the x, the spine rows (none: ANCHOR_ROWS) and the x range: over the pins, from them to the
# slice's east edge, or west of them. Column c holds slices c (north, index 0 of a column register) and
# c + 4 (south, index 1); its answer register is bits 32 c to 32 c + 31.
COLUMN_REGISTER = r"^gen_column\\?\[{c}\\?\]\."
# the release registers of the south slice, the merge register and those of the north slice share the
# out_data pins' x range, so they take the spine's rows from south to north in that order, and reach east
# to the slice's edge: 143 flops over the pins' 18 um alone made a block that global routing filled to
# 133% of its tracks (runs/place_top_3.rst)
RELEASE_SOUTH_ROWS = range(6, 14, 2)
MERGE_ROWS = range(14, 24, 2)
RELEASE_NORTH_ROWS = range(24, 34, 2)
# The egress registers of a column spread from its out_data pins to the slice's east edge: over the pins'
# 18 um alone their block met an M5 strap pair of the grid at 312.1 um, whose V2-V4 stacks take spine
# tracks, and overflowed there by 6 tracks (run record Top route 5)
ANCHORS = [
    ("egress", [(r"^u_egress\.gen_column\\?\[{c}\\?\]\.u_column\.column_(data|valid|backlog)_q", lambda c: [])],
     "out_data", None, "edge"),
    ("answer", [(r"^u_config\.column_rdata_q\\?\[(\d+)\\?\]", lambda c: [(32 * c, 32 * c + 31)]),
                (r"^u_config\.column_valid_q\\?\[(\d+)\\?\]", lambda c: [(c, c)])],
     "cfg_rsp_", None, "west"),
    ("time", [(r"^u_tick\.slice_tick_q\\?\[(\d+)\\?\]", lambda c: [(c, c), (c + COLUMNS, c + COLUMNS)]),
              (r"^u_reset\.slice_n_q\\?\[(\d+)\\?\]", lambda c: [(c, c), (c + COLUMNS, c + COLUMNS)])],
     "tick", None, "pins"),
]
# An answer register over its cfg_rsp pins shared their x with the west end of the column fence, and 462
# nets crossed the spine there (run record Top global route 4). Its outputs run west, so it stands west of
# the pins, as wide as they are, and this far west of the slice's clk pin, which sits beside them and
# takes the leaf of the clock tree.
CLOCK_PIN_CLEAR = 2.0
# anchors take every other row between the spine's pass-through bands (rows 5 to 34 of its 40), and
# spread across the x range of the pins they serve, so that the flops' pins and the merge logic around
# them use the spine's tracks no more densely than the pins do
ANCHOR_ROWS = range(6, 34, 2)
# at least 28 sites (1.512 um) between anchored flops, so that SDFHx1 flops (1.35 um) never touch
ANCHOR_PITCH = 28 * asap7.SITE_WIDTH
# each egress anchor row is shifted east by a quarter of the step from the row below it, four rows a cycle,
# so that the egress flops stand on diagonals and not in upright stacks: stacked, those of column 0 filled
# one gcell edge 2 tracks over its 20 (x 113.4 um, y 150.5 um), and column 2's stack was the die's
# tightest area (run record Top route 7). The other anchors keep their x: the answer registers stay 2 um
# clear of the slice's clk pin.
ANCHOR_STAGGER = 4
# rows at each edge of the spine that pass_through.tcl fills with the pass-through stages: one stage of
# 144 bits a column takes about 2.2 rows of cells (buffer and flop, 1.62 um a bit, 0.75 um apart)
PASS_ROWS = 5
# the east merge and the east buffers are fenced in the east strip, beside the egress pins
EAST_PATTERN = r"^u_egress\.(?!gen_column\\?\[\d\\?\]\.u_column\.)"
EAST_REGION_HALF_HEIGHT = 100.0
# each column's merge, its slice FIFOs and release registers are fenced into the spine between the slice's
# cfg_rsp pins and its east edge during global placement: spread along the spine, the FIFOs' 46-bit
# buses crossed its cuts, and 547 nets met 538 tracks at x = 92 um (runs/place_top_3.rst)
COLUMN_PATTERN = r"^(u_egress\.gen_column\\?\[{c}\\?\]\.u_column\.|gen_column\\?\[{c}\\?\]\.out_)"
COLUMN_FENCE_PINS = "cfg_rsp_"


def slice_places(slice_w, slice_h):
    places = []
    x0 = asap7.snap(WEST_STRIP, asap7.X_STEP)
    step = asap7.snap(slice_w + COLUMN_GAP, asap7.X_STEP)
    south_y = EDGE_MARGIN
    north_y = round(EDGE_MARGIN + slice_h + SPINE, 3)
    for index in range(SLICES):
        column = index % COLUMNS
        north = index < COLUMNS
        places.append((index, round(x0 + column * step, 3), north_y if north else south_y,
                       "R0" if north else "MX"))
    return places


def strap_clear(x, core_x0, width):
    # M7 straps: VSS at the offset, VDD half a pitch later, both every M7_PITCH
    for start in (M7_OFFSET, M7_OFFSET + M7_PITCH / 2):
        phase = (x - core_x0 - start) % M7_PITCH
        if phase < M7_WIDTH + M7_CLEAR or phase > M7_PITCH - M7_CLEAR:
            return False
    return 0 < x < width


def partner_straps(xs, core_x0, core_x1):
    # The grid centres a strap on its offset. A partner keeps the deck's spacing to its strap and
    # to the pass-through wires on both sides, so it takes the first gap east that is wide enough.
    pins = sorted(xs)
    keep = M7_PARTNER_WIDTH / 2 + M7_WIDE_SPACING + M7_WIRE_HALF
    partners = []
    for start, net in ((M7_OFFSET, "VDD"), (M7_OFFSET + M7_PITCH / 2, "VSS")):
        centre = core_x0 + start
        while centre < core_x1:
            x = round(centre + M7_WIDTH / 2 + M7_PARTNER_CLEAR + M7_PARTNER_WIDTH / 2, 3)
            while any(abs(x - pin) < keep for pin in pins):
                x = round(x + 0.002, 3)
            if x + M7_PARTNER_WIDTH / 2 + M7_WIDE_SPACING > centre + M7_PITCH / 2 - M7_WIDTH / 2:
                sys.exit("top_floorplan: no gap for a partner strap east of x %.3f" % centre)
            if x + M7_PARTNER_WIDTH / 2 < core_x1:
                partners.append((net, x))
            centre += M7_PITCH
    return sorted(partners, key=lambda item: item[1])


def write_partners(path, partners, core_x0):
    with open(path, "w") as tcl:
        tcl.write("# Partner straps on M7, generated by floorplan/top_floorplan.py: net and offset from the core\n\n")
        tcl.write("set m7_partners {\n")
        for net, x in partners:
            tcl.write("  %s %.3f\n" % (net, x - core_x0))
        tcl.write("}\n")


def pass_through_tracks(x_from, x_to, core_x0, width):
    pitch, offset = asap7.TRACKS["M7"]
    first = int((x_from - offset) / pitch) + 1
    last = int((x_to - offset) / pitch)
    free = [round(offset + k * pitch, 3) for k in range(first, last + 1)
            if strap_clear(offset + k * pitch, core_x0, width)]
    if len(free) < PB_BITS:
        sys.exit("top_floorplan: %d free M7 tracks for %d pass-through bits" % (len(free), PB_BITS))
    return [free[int(i * len(free) / PB_BITS)] for i in range(PB_BITS)]


def write_macros(path, places):
    with open(path, "w") as tcl:
        tcl.write("# Slice placement, generated by floorplan/top_floorplan.py\n\n")
        tcl.write("# u_slice0 to 3 in the north row, R0; u_slice4 to 7 in the south row, MX, pins toward the spine\n")
        tcl.write("set slices {}\n")
        tcl.write("foreach cell [get_cells -filter \"ref_name == %s\"] {\n" % SLICE)
        tcl.write("  lappend slices [get_full_name $cell]\n}\n")
        tcl.write("set slices [lsort -dictionary $slices]\n")
        tcl.write("if {[llength $slices] != %d} {\n" % SLICES)
        tcl.write("  error \"floorplan: [llength $slices] slices, %d expected\"\n}\n" % SLICES)
        tcl.write('puts "Placing [llength $slices] slices"\n')
        tcl.write("foreach inst $slices location {%s} orient {%s} {\n"
                  % (" ".join("{%.3f %.3f}" % (p[1], p[2]) for p in places), " ".join(p[3] for p in places)))
        tcl.write("  place_macro -macro_name $inst -location $location -orientation $orient -exact\n")
        tcl.write('  puts "  $inst at $location $orient"\n}\n')


def write_edge(tcl, groups, edge, layer, fixed, span):
    pitch, offset = asap7.TRACKS[layer]
    tcl.write("\n# %s edge, %s\n" % (edge.capitalize(), layer))
    tcl.write("set ports {}\n")
    tcl.write("foreach pattern {%s} {\n" % " ".join(groups))
    tcl.write("  set names {}\n")
    tcl.write("  foreach port [get_ports $pattern] {\n    lappend names [get_name $port]\n  }\n")
    tcl.write("  lappend ports {*}[lsort -dictionary $names]\n}\n")
    tcl.write("lappend placed {*}$ports\n")
    tcl.write("set step [expr {(%.3f - %.3f) / ([llength $ports] - 1)}]\n" % (span[1], span[0]))
    tcl.write('puts "Placing [llength $ports] pins on the %s edge, [format %%.3f $step] um apart"\n' % edge)
    tcl.write("set index 0\nforeach port $ports {\n")
    tcl.write("  set track [expr {round((%.3f - $index * $step - %.3f) / %.3f)}]\n" % (span[1], offset, pitch))
    tcl.write("  set y [expr {%.3f + $track * %.3f}]\n" % (offset, pitch))
    tcl.write("  place_pin -pin_name $port -layer %s -location [list %.3f $y] -pin_size {0.2 %.3f}\n"
              % (layer, fixed, pitch / 2))
    tcl.write("  incr index\n}\n")


def write_pins(path, width, height, places, slice_h, core_x0, xs):
    spine_mid = EDGE_MARGIN + slice_h + SPINE / 2
    with open(path, "w") as tcl:
        tcl.write("# Top pins, generated by floorplan/top_floorplan.py\n\n")
        tcl.write("set placed {}\n")
        write_edge(tcl, WEST_GROUPS, "west", "M4", 0.1, (0.06 * height, 0.94 * height))
        write_edge(tcl, EAST_GROUPS, "east", "M4", round(width - 0.1, 3),
                   (spine_mid - 0.12 * height, spine_mid + 0.12 * height))
        tcl.write("\n# Pass-through bus on M7: pb_in[i] north and pb_out[i] south at one x, between the straps\n")
        tcl.write('puts "Placing %d pass-through bits on M7, north and south"\n' % PB_BITS)
        tcl.write("set index 0\nforeach x {\n")
        for row in range(0, PB_BITS, 8):
            tcl.write("  %s\n" % " ".join("%.3f" % x for x in xs[row:row + 8]))
        tcl.write("} {\n")
        tcl.write("  place_pin -pin_name pb_in\\[$index\\] -layer M7 -location [list $x %.3f] -pin_size {0.032 0.2}\n"
                  % (height - 0.1))
        tcl.write("  place_pin -pin_name pb_out\\[$index\\] -layer M7 -location [list $x 0.1] -pin_size {0.032 0.2}\n")
        tcl.write("  lappend placed pb_in\\[$index\\] pb_out\\[$index\\]\n")
        tcl.write("  incr index\n}\n")
        tcl.write("\n# Every port has a place\n")
        tcl.write("if {[llength $placed] != [llength [get_ports *]]} {\n")
        tcl.write("  error \"floorplan: [llength [get_ports *]] ports, [llength $placed] placed\"\n}\n")


def read_pin_x(paths, master):
    xs = {}
    for path in paths:
        inside = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:2] == ["MACRO", master]:
                    inside = True
                elif inside and words[:1] == ["PIN"]:
                    pin = words[1]
                elif inside and pin and words[:1] == ["RECT"] and pin not in xs:
                    xs[pin] = (float(words[1]) + float(words[3])) / 2
                elif inside and words[:2] == ["END", master]:
                    inside = None
    return xs


def anchor_span(span, xs, pin_x, slice_w):
    if span == "pins":
        return min(xs), max(xs)
    if span == "edge":
        return min(xs), slice_w
    if span == "west":
        if "clk" not in pin_x:
            sys.exit("top_floorplan: the slice LEF has no clk pin")
        high = min(min(xs), pin_x["clk"]) - CLOCK_PIN_CLEAR
        return high - (max(xs) - min(xs)), high
    sys.exit("top_floorplan: unknown anchor span %s" % span)


def anchor_groups(places, pin_x, row_y, slice_w):
    groups = []
    for c in range(COLUMNS):
        for name, rules, pin_prefix, rows, span in ANCHORS:
            xs = [x for pin, x in pin_x.items() if pin.startswith(pin_prefix)]
            if not xs:
                sys.exit("top_floorplan: no slice pin starts with %s" % pin_prefix)
            low, high = anchor_span(span, xs, pin_x, slice_w)
            groups.append(("%s%d" % (name, c), [(pattern.replace("{c}", str(c)), ranges(c)) for pattern, ranges in rules],
                           round(places[c][1] + low, 3), round(places[c][1] + high, 3),
                           [row_y(r) for r in (rows or ANCHOR_ROWS)]))
    return groups


def write_placement(path, groups, east_box, column_boxes):
    with open(path, "w") as tcl:
        tcl.write("# Top placement guides, generated by floorplan/top_floorplan.py\n\n")
        tcl.write("set block [ord::get_db_block]\nset dbu [$block getDbUnitsPerMicron]\n")
        tcl.write("set site [expr {round(%.3f * $dbu)}]\n" % asap7.SITE_WIDTH)
        tcl.write("\n# Fence the east merge and east buffers into the east strip\n")
        tcl.write("set region [odb::dbRegion_create $block east]\n$region setRegionType INCLUSIVE\n")
        tcl.write("odb::dbBox_create $region %s\n" % " ".join("[expr {round(%.3f * $dbu)}]" % v for v in east_box))
        tcl.write("odb::dbGroup_create $region east\nset east [$block findGroup east]\n")
        tcl.write("set fenced 0\n")
        tcl.write("foreach inst [$block getInsts] {\n")
        tcl.write("  if {[regexp {%s} [$inst getName]]} {\n    $east addInst $inst\n    incr fenced\n  }\n}\n" % EAST_PATTERN)
        tcl.write("if {$fenced == 0} {\n  error \"placement: nothing in the east fence\"\n}\n")
        tcl.write('puts "East fence: $fenced instances"\n')
        tcl.write("\n# Fence each column's merge, slice FIFOs and release registers into its part of the spine\n")
        tcl.write("foreach {column box} {%s} {\n" % " ".join("%d {%s}" % (c, " ".join("%.3f" % v for v in box))
                                                         for c, box in enumerate(column_boxes)))
        tcl.write("  set region [odb::dbRegion_create $block column$column]\n  $region setRegionType INCLUSIVE\n")
        tcl.write("  odb::dbBox_create $region {*}[lmap v $box {expr {round($v * $dbu)}}]\n")
        tcl.write("  odb::dbGroup_create $region column$column\n  set group [$block findGroup column$column]\n")
        tcl.write("  set pattern [string map [list {{c}} $column] {%s}]\n" % COLUMN_PATTERN)
        tcl.write("  set fenced 0\n  foreach inst [$block getInsts] {\n")
        tcl.write("    if {[regexp $pattern [$inst getName]]} {\n      $group addInst $inst\n      incr fenced\n    }\n  }\n")
        tcl.write("  if {$fenced == 0} {\n    error \"placement: nothing in the fence of column $column\"\n  }\n")
        tcl.write("  puts \"Column fence $column: $fenced instances\"\n}\n")
        tcl.write("\n# Anchor each column's registers in front of their slice pins, FIRM until global placement ends:\n")
        tcl.write("# group, name patterns with bus index ranges, x range of the pins, rows\n")
        tcl.write("set pitch [expr {round(%.3f * $dbu)}]\n" % ANCHOR_PITCH)
        tcl.write("set groups {\n")
        for name, rules, low, high, rows in groups:
            tcl.write("  {%s {%s} %.3f %.3f {%s} %d}\n" % (name, " ".join("{{%s} {%s}}" % (pattern, " ".join("{%d %d}" % r for r in ranges))
                                                                     for pattern, ranges in rules), low, high,
                                                          " ".join("%.3f" % y for y in rows),
                                                          ANCHOR_STAGGER if name.startswith("egress") else 1))
        tcl.write("}\n")
        tcl.write("proc anchor_takes {ranges index} {\n")
        tcl.write("  if {[llength $ranges] == 0} {\n    return 1\n  }\n")
        tcl.write("  foreach range $ranges {\n")
        tcl.write("    if {$index >= [lindex $range 0] && $index <= [lindex $range 1]} {\n      return 1\n    }\n  }\n")
        tcl.write("  return 0\n}\n")
        tcl.write("foreach group $groups {\n")
        tcl.write("  lassign $group name rules low high rows stagger\n")
        tcl.write("  set members {}\n")
        tcl.write("  foreach inst [$block getInsts] {\n")
        tcl.write("    foreach rule $rules {\n")
        tcl.write("      lassign $rule pattern ranges\n")
        tcl.write("      if {[regexp $pattern [$inst getName] -> index] && [anchor_takes $ranges $index]} {\n")
        tcl.write("        lappend members [list [$inst getName] $inst]\n        break\n      }\n    }\n  }\n")
        tcl.write("  if {[llength $members] == 0} {\n    error \"placement: no register in anchor group $name\"\n  }\n")
        tcl.write("  # Fill the rows of a block over the pins' x range, in name order\n")
        tcl.write("  set across [expr {int(ceil(double([llength $members]) / [llength $rows]))}]\n")
        tcl.write("  set step [expr {max($pitch, round(($high - $low) * $dbu / $across))}]\n")
        tcl.write("  set step [expr {$step - $step % $site}]\n")
        tcl.write("  set left [expr {round(($low + $high) / 2 * $dbu) - ($across - 1) * $step / 2 - $pitch / 2}]\n")
        tcl.write("  set left [expr {$left - $left % $site}]\n")
        tcl.write("  set index 0\n")
        tcl.write("  foreach member [lsort -dictionary -index 0 $members] {\n")
        tcl.write("    set inst [lindex $member 1]\n")
        tcl.write("    set y [expr {round([lindex $rows [expr {$index / $across}]] * $dbu)}]\n")
        tcl.write("    set shift [expr {(($index / $across) % $stagger) * $step / $stagger}]\n")
        tcl.write("    set shift [expr {$shift - $shift % $site}]\n")
        tcl.write("    $inst setLocation [expr {$left + ($index % $across) * $step + $shift}] $y\n")
        tcl.write("    $inst setPlacementStatus FIRM\n")
        tcl.write("    incr index\n  }\n")
        tcl.write('  puts "Anchor $name: [llength $members] registers, $across a row, from x [format %.1f [expr {double($left) / $dbu}]] um"\n}\n')


def main():
    parser = argparse.ArgumentParser(description="Top floorplan generator")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = asap7.read_lef_sizes(args.lef)
    if SLICE not in sizes:
        sys.exit("top_floorplan: no LEF for %s" % SLICE)
    slice_w, slice_h = sizes[SLICE]
    measured = asap7.measure(args.netlist, sizes)
    if measured["unknown"]:
        sys.exit("top_floorplan: masters without a LEF size: %s" % " ".join(measured["unknown"]))

    places = slice_places(slice_w, slice_h)
    east_edge = max(p[1] for p in places) + slice_w
    width = asap7.snap(east_edge + EAST_STRIP, asap7.X_STEP)
    height = round(2 * EDGE_MARGIN + 2 * slice_h + SPINE, 3)
    core = [CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 3), round(height - CORE_MARGIN, 3)]
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - SLICES * slice_w * slice_h
    print("top_floorplan: die %.3f x %.3f um (%.2f:1), %d own cells (%d flops), %.0f um2 in %.0f um2 beside the slices"
          % (width, height, width / height, measured["cells"], measured["flops"], measured["cell_area"], free_area))

    xs = pass_through_tracks(places[0][1] + 1.0, east_edge - 1.0, core[0], width)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as mk:
        mk.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (width, height))
        mk.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % tuple(core))
        mk.write("export MACRO_ROWS_HALO_X = %.3f\n" % HALO_X)
        mk.write("export MACRO_ROWS_HALO_Y = %.3f\n" % HALO_Y)
        mk.write("export TOP_PASS_ROWS = %d\n" % PASS_ROWS)
        mk.write("export TOP_M7_STRAPS = %.3f %.3f %.3f\n" % (M7_WIDTH, M7_PITCH, M7_OFFSET))
    write_macros(os.path.join(args.out, "macros.tcl"), places)
    write_pins(os.path.join(args.out, "pins.tcl"), width, height, places, slice_h, core[0], xs)
    partners = partner_straps(xs, core[0], core[2])
    write_partners(os.path.join(args.out, "m7_partners.tcl"), partners, core[0])
    spine_row0 = EDGE_MARGIN + slice_h + HALO_Y
    spine_mid = EDGE_MARGIN + slice_h + SPINE / 2
    east_box = (round(east_edge + HALO_X, 3), round(spine_mid - EAST_REGION_HALF_HEIGHT, 3),
                core[2], round(spine_mid + EAST_REGION_HALF_HEIGHT, 3))
    groups = anchor_groups(places, read_pin_x(args.lef, SLICE), lambda r: round(spine_row0 + r * asap7.ROW_HEIGHT, 3), slice_w)
    fence_x = min(x for pin, x in read_pin_x(args.lef, SLICE).items() if pin.startswith(COLUMN_FENCE_PINS))
    column_boxes = [(round(places[c][1] + fence_x, 3), round(EDGE_MARGIN + slice_h, 3),
                     round(places[c][1] + slice_w + COLUMN_GAP / 2, 3), round(EDGE_MARGIN + slice_h + SPINE, 3))
                    for c in range(COLUMNS)]
    write_placement(os.path.join(args.out, "placement.tcl"), groups, east_box, column_boxes)
    record = dict(measured, width=width, height=height, core=core, halo=[HALO_X, HALO_Y],
                  utilization=(measured["cell_area"] + SLICES * slice_w * slice_h)
                  / ((core[2] - core[0]) * (core[3] - core[1])),
                  own_utilization=measured["cell_area"] / free_area,
                  slices=[{"index": p[0], "x": p[1], "y": p[2], "orient": p[3]} for p in places],
                  pass_through_x=xs, m7_partners=partners, east_fence=east_box, column_fences=column_boxes,
                  anchors={name: [low, high] for name, rules, low, high, rows in groups})
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(record, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main()
