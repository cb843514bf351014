#!/usr/bin/env python3
# Floorplan check: placed DEF, LEFs, flow config and floorplan record in; one line per check, exit 1 on any failure
#
# Checks utilization, macro keep-outs, pin edges, macro orientation, scan chains and routing layers.

import argparse
import gzip
import json
import re
import sys

# limits, from the floorplan document, section Checks
START_UTILIZATION = (52.5, 55.5)
PLACED_UTILIZATION_MAX = 70.0
ROUTING_LAYERS = {"ambr_slice": ("M2", "M6"), "ambr_top": ("M2", "M7")}
SUPPLY_PIN_LAYER = {"ambr_slice": "M6"}
SCAN_CHAINS = {"ambr_slice": 4, "ambr_top": 16}

# DEF orientation of a macro whose LEF pins are on its left edge, and where they then face
PIN_SIDE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}

failures = []


def report(name, ok, detail):
    print("%-22s %s  %s" % (name, "pass" if ok else "FAIL", detail))
    if not ok:
        failures.append(name)


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "supply_pin_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END "):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, statement):
    if not statement.startswith("-"):
        return
    words = statement.split()
    name = words[1]
    if section == "COMPONENTS":
        found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        place = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
        design["components"][name] = (words[2], place)
    elif section == "PINS":
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        special = "+ SPECIAL" in statement
        if special:
            design["supply_pin_layers"].update(re.findall(r"\+ LAYER (\S+)", statement))
        else:
            design["pins"][name] = (net, (int(found.group(2)), int(found.group(3))) if found else None,
                                    layer.group(1) if layer else None)
    elif section == "NETS":
        body = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)


def check_utilization(record, design, sizes, level):
    dbu = design["dbu"]
    core = record["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocks = 0.0
    for master, _ in design["components"].values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area = sizes[master][0] * sizes[master][1]
            if master == "ambr_slice":
                blocks += area
            else:
                cells += area
    placed = 100 * (cells + blocks) / core_area
    die = "die %.1f x %.1f um" % (design["die"][2] / dbu, design["die"][3] / dbu)
    if level == "ambr_slice":
        start = 100 * record["utilization"]
        report("utilization", START_UTILIZATION[0] <= start <= START_UTILIZATION[1]
               and placed <= PLACED_UTILIZATION_MAX,
               "start %.1f%% (limits %.1f to %.1f), placed %.1f%% (at most %.0f), %s"
               % (start, START_UTILIZATION[0], START_UTILIZATION[1], placed, PLACED_UTILIZATION_MAX, die))
    else:
        # the slices, strips and spine set the top's outline; its own cells fill the area beside the slices
        own = 100 * cells / (core_area - blocks)
        report("utilization", own <= PLACED_UTILIZATION_MAX,
               "own cells %.1f%% of the area beside the slices (at most %.0f), all %.1f%%, %s"
               % (own, PLACED_UTILIZATION_MAX, placed, die))


def macro_boxes(design, sizes, record):
    dbu = design["dbu"]
    boxes = []
    for name, (master, place) in design["components"].items():
        if master in sizes and sizes[master][1] > 0.3 and place:
            w, h = sizes[master]
            if place[2] in ("W", "E", "FW", "FE"):
                w, h = h, w
            x, y = place[0] / dbu, place[1] / dbu
            boxes.append((name, master, place[2], [x, y, x + w, y + h]))
    return boxes


def check_keepouts(design, sizes, record, boxes):
    dbu = design["dbu"]
    halo_x, halo_y = record["halo"]
    inside = []
    for name, (master, place) in design["components"].items():
        if not place or master not in sizes or sizes[master][1] > 0.3:
            continue
        x, y = place[0] / dbu, place[1] / dbu
        w, h = sizes[master]
        for _, _, _, box in boxes:
            if (x < box[2] + halo_x - 1e-3 and x + w > box[0] - halo_x + 1e-3
                    and y < box[3] + halo_y - 1e-3 and y + h > box[1] - halo_y + 1e-3):
                inside.append(name)
                break
    report("keepouts", not inside, "%d cells inside a macro's halo of %.2f x %.2f um%s"
           % (len(inside), halo_x, halo_y, (": " + " ".join(inside[:5])) if inside else ""))


def check_orientation(design, boxes, level):
    dbu = design["dbu"]
    die_x = design["die"][2] / dbu / 2
    die_y = design["die"][3] / dbu / 2
    wrong = []
    for name, master, orient, box in boxes:
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if master.startswith("fake"):
            # SRAM pins face the logic: east of the die's middle they face west, and the other way
            want = "west" if centre_x > die_x else "east"
            if PIN_SIDE.get(orient) != want:
                wrong.append("%s %s (pins %s, want %s)" % (name, orient, PIN_SIDE.get(orient), want))
        elif master == "ambr_slice":
            # slice pins are on its south edge: R0 north of the spine, MX south of it
            want = "N" if centre_y > die_y else "FS"
            if orient != want:
                wrong.append("%s %s (want %s)" % (name, orient, want))
    report("macro_orientation", bool(boxes) and not wrong,
           "%d macros%s" % (len(boxes), (": " + "; ".join(wrong)) if wrong else ", pins face the logic"))


def check_pins(design, level):
    dbu = design["dbu"]
    width = design["die"][2] / dbu
    height = design["die"][3] / dbu
    bad = []
    edges = {}
    for name, (_, place, layer) in design["pins"].items():
        if place is None:
            bad.append(name + " unplaced")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        edge = ("south" if y < 0.5 else "north" if y > height - 0.5
                else "west" if x < 0.5 else "east" if x > width - 0.5 else "inside")
        edges[name] = (edge, x, layer)
    if level == "ambr_slice":
        bad += ["%s on %s" % (n, e[0]) for n, e in edges.items() if e[0] != "south"]
        detail = "%d signal pins on the spine edge (south)" % len(edges)
    else:
        for name, (edge, x, layer) in edges.items():
            base = name.split("[")[0]
            want = ("north" if base == "pb_in" else "south" if base == "pb_out"
                    else "east" if base.startswith("out_") else "west")
            if edge != want:
                bad.append("%s on %s" % (name, edge))
            if base in ("pb_in", "pb_out") and layer != "M7":
                bad.append("%s on %s" % (name, layer))
        for name, (edge, x, layer) in edges.items():
            if name.startswith("pb_in["):
                partner = edges.get(name.replace("pb_in", "pb_out"))
                if partner is None or abs(partner[1] - x) > 1e-3:
                    bad.append("%s and its pb_out at other x" % name)
        detail = "%d signal pins; pb_in north and pb_out south at one x on M7" % len(edges)
    report("pin_edges", not bad, detail + ((": " + "; ".join(bad[:5])) if bad else ""))


def check_chains(design, pins_of, level):
    # chain links pass buffers; they end on an SI pin, a block's scan_in pin or a scan_out port
    loads = {}
    driver_net = {}
    for net, connections in design["nets"].items():
        loads[net] = connections
        for inst, pin in connections:
            driver_net[(inst, pin)] = net
    components = design["components"]
    pin_net = {name: net for name, (net, _, _) in design["pins"].items()}

    def successors(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if re.match(r"scan_out\[\d+\]$", pin):
                    found.append(("port", pin))
                continue
            master = components.get(inst, ("", None))[0]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif master == "ambr_slice" and pin.startswith("scan_in"):
                found.append(("block", inst, pin))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                out = driver_net.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += successors(out, seen)
        return found

    expected = SCAN_CHAINS[level]
    flops = {n for n, (m, _) in components.items() if m.startswith("SDF")}
    plain = [n for n, (m, _) in components.items() if re.match(r"DFF|DHL|DLL", m)]
    visited = set()
    lengths = []
    problems = []
    for k in range(expected):
        net = pin_net.get("scan_in[%d]" % k)
        count = 0
        blocks = 0
        while net is not None:
            nexts = successors(net, {net})
            if len(nexts) != 1:
                problems.append("chain %d: %d successors after %d flops" % (k, len(nexts), count))
                break
            step = nexts[0]
            if step[0] == "port":
                if step[1] != "scan_out[%d]" % k:
                    problems.append("chain %d ends at %s" % (k, step[1]))
                break
            if step[0] == "flop":
                if step[1] in visited:
                    problems.append("chain %d loops at %s" % (k, step[1]))
                    break
                visited.add(step[1])
                count += 1
                net = driver_net.get((step[1], "QN"))
            else:
                blocks += 1
                net = driver_net.get((step[1], step[2].replace("scan_in", "scan_out")))
        lengths.append("%d%s" % (count, "+%db" % blocks if blocks else ""))
    missing = len(flops - visited)
    ok = not problems and missing == 0 and not plain
    report("scan_chains", ok, "%d chains of %s flops; %d scan flops off the chains, %d plain flops%s"
           % (expected, "/".join(lengths), missing, len(plain), (": " + "; ".join(problems[:4])) if problems else ""))


def check_layers(config_text, design, level):
    values = dict(re.findall(r"^export\s+(\w+)\s*=\s*(\S+)", config_text, re.M))
    low, high = ROUTING_LAYERS[level]
    got = (values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER"))
    ok = got == (low, high)
    detail = "signal routing %s to %s (want %s to %s)" % (got[0], got[1], low, high)
    if level in SUPPLY_PIN_LAYER:
        layers = design["supply_pin_layers"]
        ok = ok and layers == {SUPPLY_PIN_LAYER[level]}
        detail += ", supply pins on %s" % " ".join(sorted(layers))
    report("routing_layers", ok, detail)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(SCAN_CHAINS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--record", required=True, help="floorplan.json from the generator")
    args = parser.parse_args()

    print("check_floorplan: %s, %s" % (args.level, args.def_file))
    try:
        with open(args.record) as text:
            record = json.load(text)
        with open(args.config) as text:
            config_text = text.read()
        sizes, pins_of = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        report("inputs", False, str(error))
        return 1
    if "dbu" not in design or "die" not in design or not design["components"]:
        report("inputs", False, "no units, die or components in %s" % args.def_file)
        return 1
    missing = sorted({m for m, _ in design["components"].values()} - set(sizes))
    report("inputs", not missing, "%d components, %d LEF masters%s"
           % (len(design["components"]), len(sizes), (", no LEF for " + " ".join(missing[:5])) if missing else ""))

    boxes = macro_boxes(design, sizes, record)
    check_utilization(record, design, sizes, args.level)
    check_keepouts(design, sizes, record, boxes)
    check_pins(design, args.level)
    check_orientation(design, boxes, args.level)
    check_chains(design, pins_of, args.level)
    check_layers(config_text, design, args.level)

    print("check_floorplan: %s" % ("FAIL: " + " ".join(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
