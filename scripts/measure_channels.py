#!/usr/bin/env python3
# Channels between partitions: the top's DEF and the LEFs in, each channel's width against the limit, and
# the spine's horizontal tracks against the nets that cross it, out

import argparse
import gzip
import re
import sys

# plain channels between partitions at most 12 um (Liger-AMBR requirements, Targets)
CHANNEL_LIMIT_UM = 12.0

# a row or cell that reaches less than this into a channel is only touching its edge
EDGE_TOLERANCE_UM = 0.001

# the spine's east-west wires run on the horizontal layers (ASAP7: M2, M4, M6); a cut every 10 um
HORIZONTAL_LAYERS = ("M2", "M4", "M6")
CUT_STEP_UM = 10.0
# a net counts as a long one where its pins span more than this along the spine
LONG_NET_UM = 50.0


def read_lef(paths, pins=None):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        site = None
        pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and pins is not None and len(words) >= 5:
                    pins.setdefault(macro, {}).setdefault(pin, ((float(words[1]) + float(words[3])) / 2,
                                                                (float(words[2]) + float(words[4])) / 2))
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                if words[0] == "MACRO":
                    macro, site = words[1], None
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "END" and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    elif site:
                        sites[site] = size
    return sizes, blocks, sites


def read_def(path):
    design = {"components": [], "rows": [], "tracks": [], "straps": [], "nets": {}}
    inside = False
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] in (["SPECIALNETS"], ["NETS"]):
                section = None
                continue
            if section == "SPECIALNETS":
                # horizontal supply wires: LAYER WIDTH + SHAPE ... ( x0 y ) ( x1 y )
                found = re.search(r"(M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and found.group(4) == found.group(6):
                    design["straps"].append((found.group(1), float(found.group(2)), float(found.group(3)),
                                             float(found.group(5)), float(found.group(4))))
                continue
            if section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    design["nets"][net] = []
                if net is not None:
                    design["nets"][net] += re.findall(r"\( (\S+) (\S+) \)", line.split("+ ROUTED")[0])
                if "+ ROUTED" in line or line.rstrip().endswith(";"):
                    net = None
                continue
            if words[0] == "TRACKS" and words[1] == "Y":
                # TRACKS Y start DO count STEP step LAYER layer
                design["tracks"].append((words[8], float(words[2]), int(words[4]), float(words[6])))
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(v) for v in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                       float(words[11]), float(words[12])))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    design["components"].append((words[1], words[2], float(found.group(2)),
                                                 float(found.group(3)), found.group(4)))
    if "dbu" not in design or not design["components"]:
        raise ValueError("no units or no placed components in %s" % path)
    return design


def box_of(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]) > EDGE_TOLERANCE_UM
            and min(a[3], b[3]) - max(a[1], b[1]) > EDGE_TOLERANCE_UM)


def channels(partitions):
    found = []
    for name_a, a in partitions:
        for name_b, b in partitions:
            # b east of a, sharing some height
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if b[0] >= a[2] and high - low > EDGE_TOLERANCE_UM:
                found.append((name_a, name_b, "east-west", (a[2], low, b[0], high)))
            # b north of a, sharing some width
            left, right = max(a[0], b[0]), min(a[2], b[2])
            if b[1] >= a[3] and right - left > EDGE_TOLERANCE_UM:
                found.append((name_a, name_b, "north-south", (left, a[3], right, b[1])))
    # a channel holds no third partition
    return [c for c in found if not any(overlap(c[3], box) for name, box in partitions if name not in c[:2])]


def spine_tracks(design, spine, dbu):
    # horizontal tracks inside the spine, less those that a supply wire along the whole spine covers
    low, high = spine[1] * dbu, spine[3] * dbu
    tracks = {}
    for layer, start, count, step in design["tracks"]:
        if layer in HORIZONTAL_LAYERS:
            tracks.setdefault(layer, set()).update(start + k * step for k in range(count)
                                                   if low < start + k * step < high)
    supply = {}
    for layer, ys in tracks.items():
        ordered = sorted(ys)
        pitch = min(b - a for a, b in zip(ordered, ordered[1:]))
        covered = set()
        for strap_layer, width, x0, x1, y in design["straps"]:
            if strap_layer == layer and min(x0, x1) <= spine[0] * dbu and max(x0, x1) >= spine[2] * dbu:
                covered |= {t for t in ys if abs(t - y) < width / 2 + pitch / 2}
        supply[layer] = len(ys) - len(covered)
    return supply


def spine_crossings(design, spine, sizes, blocks, pins, dbu):
    # each net's span along the spine, from its pins: cell centres, block pins by their LEF place
    places = {}
    for name, master, x, y, orient in design["components"]:
        places[name] = (master, x / dbu, y / dbu, orient)
    spans = []
    for net, connections in design["nets"].items():
        xs = []
        inside = False
        for inst, pin in connections:
            if inst not in places:
                continue
            master, x, y, orient = places[inst]
            width, height = sizes[master]
            if master in blocks:
                px, py = pins.get(master, {}).get(pin, (width / 2, height / 2))
                px, py = x + px, y + (height - py if orient in ("FS", "MX") else py)
            else:
                px, py = x + width / 2, y + height / 2
            xs.append(px)
            inside = inside or spine[1] - 1.0 <= py <= spine[3] + 1.0
        if inside and len(xs) > 1:
            spans.append((min(xs), max(xs)))
    cuts = []
    x = spine[0] + CUT_STEP_UM
    while x < spine[2]:
        crossing = [span for span in spans if span[0] < x < span[1]]
        cuts.append((x, len(crossing), sum(1 for span in crossing if span[1] - span[0] > LONG_NET_UM)))
        x += CUT_STEP_UM
    return cuts


def main():
    parser = argparse.ArgumentParser(description="Width of every channel between partitions")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEFs with the partitions' and cells' sizes and the row site")
    parser.add_argument("--limit", type=float, default=CHANNEL_LIMIT_UM)
    args = parser.parse_args()

    print("measure_channels: reading %s" % args.def_file)
    try:
        pins = {}
        sizes, blocks, sites = read_lef(args.lef, pins)
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print("measure_channels: FAIL, can't read the inputs: %s" % error)
        return 1
    dbu = design["dbu"]

    missing = sorted({c[1] for c in design["components"]} - set(sizes))
    if missing:
        print("measure_channels: FAIL, no LEF size for %s" % " ".join(missing[:5]))
        return 1
    partitions = []
    cells = []
    for name, master, x, y, orient in design["components"]:
        box = box_of(x / dbu, y / dbu, orient, sizes[master])
        (partitions if master in blocks else cells).append((name, box))
    if len(partitions) < 2:
        print("measure_channels: FAIL, %d partitions (LEF CLASS BLOCK) in the DEF" % len(partitions))
        return 1
    rows = []
    for site, x, y, columns, count, step_x, step_y in design["rows"]:
        if site not in sites:
            print("measure_channels: FAIL, no LEF size for the row site %s" % site)
            return 1
        width, height = sites[site]
        rows.append((x / dbu, y / dbu, x / dbu + (columns - 1) * step_x / dbu + width,
                     y / dbu + (count - 1) * step_y / dbu + height))
    print("measure_channels: %d partitions, %d rows, %d other components" % (len(partitions), len(rows), len(cells)))

    found = channels(partitions)
    if not found:
        print("measure_channels: FAIL, no channel between the partitions")
        return 1
    failed = 0
    for name_a, name_b, direction, box in sorted(found, key=lambda c: (c[2], c[3][1], c[3][0])):
        width = box[2] - box[0] if direction == "east-west" else box[3] - box[1]
        row_count = sum(1 for row in rows if overlap(row, box))
        cell_count = sum(1 for _, cell in cells if overlap(cell, box))
        plain = row_count == 0 and cell_count == 0
        # a channel with rows holds logic, such as the spine's stages, and is no plain channel
        verdict = "pass" if not plain or width <= args.limit + 1e-6 else "FAIL"
        failed += verdict == "FAIL"
        kind = "plain" if plain else "with %d rows, %d cells" % (row_count, cell_count)
        print("  %-9s %-9s %-11s width %7.3f um at (%.3f, %.3f)  %s  %s"
              % (name_a, name_b, direction, width, box[0], box[1], kind, verdict))

    print("measure_channels: %d channels, %d plain ones wider than %.0f um: %s"
          % (len(found), failed, args.limit, "FAIL" if failed else "pass"))

    # The spine: the channels between the south and the north row, joined along x
    rows_between = [c[3] for c in found if c[2] == "north-south"]
    spine_failed = 0
    if rows_between:
        spine = (min(b[0] for b in rows_between), min(b[1] for b in rows_between),
                 max(b[2] for b in rows_between), max(b[3] for b in rows_between))
        supply = spine_tracks(design, spine, dbu)
        total = sum(supply.values())
        cuts = spine_crossings(design, spine, sizes, blocks, pins, dbu)
        worst = max(cuts, key=lambda cut: cut[1])
        longest = max(cut[2] for cut in cuts)
        print("  spine %.3f um tall from x %.1f to %.1f um: %s, %d horizontal tracks a cut"
              % (spine[3] - spine[1], spine[0], spine[2],
                 ", ".join("%s %d" % (layer, supply[layer]) for layer in sorted(supply)), total))
        for x, count, long_count in cuts[::4]:
            print("  spine cut at x %6.1f um: %4d nets cross, %4d of them span over %.0f um"
                  % (x, count, long_count, LONG_NET_UM))
        spine_failed = worst[1] > total
        print("measure_channels: spine crossed by at most %d nets (at x %.1f um; at most %d long ones) on %d tracks: %s"
              % (worst[1], worst[0], longest, total, "FAIL" if spine_failed else "pass"))
    return 1 if failed or spine_failed else 0


if __name__ == "__main__":
    sys.exit(main())
