#!/usr/bin/env python3
# Functional patch of a routed netlist
#
# Inputs: the frozen layout's netlist (--frozen), the patched synthesis netlist (--patched), the
# cell and macro LEFs (--lef, for pin directions), the cells' Liberty (--liberty, for their
# functions). Outputs: a Tcl file of edit lists for the layout database (--tcl) and a JSON
# summary (--summary).
#
# Synthesis of the patched RTL does not repeat the frozen netlist's structure, and the layout's
# repairs restructured that too, so nets are paired by function: both netlists are simulated on
# the same random values of registers, macro outputs and ports, and nets with equal values on
# every pattern are taken as equal. A register, clock gate or macro input whose values differ has
# changed. Its fan-in cone is copied from the patched netlist down to the nets that the layout
# already holds, the endpoint is moved to the copy, and gates that drive nothing afterwards are
# swept. Only nets that are neither nearly constant nor driven by a tie are paired, since rare
# differences hide there; the equivalence check of the result proves the pairing.
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")
# Flop and clock-gate pins that carry data in functional mode
DATA_PINS = {"D", "ENA"}
SCAN_PINS = {"SI", "SE"}


def base_name(master):
    """Cell function without drive strength, flavour and threshold voltage."""
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p\d+|\d+(p\d+)?)(f|DC)?$", "", name)


def read_lef(paths):
    """Pin directions of every macro: {master: {pin: 'INPUT'|'OUTPUT'|...}}."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[(){};,.=\[\]:]")


class Netlist:
    """A flat gate-level netlist: instances, ports and nets."""

    def __init__(self, path, lef):
        self.lef = lef
        self.insts = {}           # name -> (master, {pin: net})
        self.inputs = set()       # input port nets
        self.outputs = set()      # output port nets
        self.alias = {}           # assign lhs -> rhs
        self.parse(open(path).read())
        self.index()

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                lhs, rhs = words[1].split("=", 1)
                self.alias[unescape(lhs)] = unescape(rhs.rstrip(";"))
            else:
                self.instance(statement)

    def declare(self, kind, rest):
        rest = rest.rstrip(";").strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), unescape(match.group(3))
            names = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            names = [unescape(rest)]
        if kind == "input":
            self.inputs.update(names)
        elif kind == "output":
            self.outputs.update(names)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;?\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"netlist_patch: cannot read: {statement[:120]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        self.insts[name] = (master, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        return self.lef.get(master, {}).get(pin, "INPUT")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            if master not in self.lef:
                raise SystemExit(f"netlist_patch: no LEF for {master} ({name})")
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        master = self.insts[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(tuple(["_L", "_R", "_SL", "_SRAM"]))

    def is_macro(self, name):
        return not re.search(r"_ASAP7_75t_\w+$", self.insts[name][0])


def read_liberty(paths):
    """Boolean function of each output pin: {master: {pin: Python expression over input pins}}."""
    functions = defaultdict(dict)
    for path in paths:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            master = chunk[:chunk.index(")")].strip().strip('"')
            for pin, body in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", chunk, re.S):
                match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if match and "direction : output" in body:
                    expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions[master][pin] = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
    return functions


class Simulator:
    """Values of every net on PATTERNS random patterns, one bit a pattern."""

    # Patterns: a condition that holds on one pattern in 1,000 still shows about 16 times
    PATTERNS = 16384

    def __init__(self, functions, seed):
        self.functions = functions
        self.seed = seed
        self.mask = (1 << self.PATTERNS) - 1
        self.compiled = {}

    def leaf(self, name):
        return random.Random(f"{self.seed}:{name}").getrandbits(self.PATTERNS)

    def evaluate(self, master, pin, values):
        code = self.compiled.get((master, pin))
        if code is None:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"netlist_patch: no function for {master}/{pin}")
            code = compile(expression.strip(), master, "eval")
            self.compiled[(master, pin)] = code
        return eval(code, {}, {"v": values}) & self.mask

    def run(self, netlist):
        """Values of the nets that cells and ports drive; registers and macros are leaves."""
        values = {"1'b0": 0, "1'h0": 0, "1'b1": self.mask, "1'h1": self.mask}
        for net in netlist.inputs:
            values[net] = self.leaf(("port", net))
        for net, (name, pin) in netlist.driver.items():
            base = base_name(netlist.insts[name][0])
            if netlist.is_register(name):
                values[net] = self.leaf(("reg", name, pin))
            elif base == "TIEHI":
                values[net] = self.mask
            elif base == "TIELO":
                values[net] = 0
        for net in list(netlist.driver):
            if net not in values:
                self.walk(netlist, net, values)
        return values

    def walk(self, netlist, start, values):
        stack = [(start, False)]
        busy = set()
        while stack:
            net, ready = stack.pop()
            if net in values:
                continue
            if net not in netlist.driver:
                values[net] = self.leaf(("open", net))
                continue
            name, out_pin = netlist.driver[net]
            master, pins = netlist.insts[name]
            inputs = {pin: n for pin, n in pins.items() if netlist.direction(master, pin) == "INPUT"}
            if not ready:
                if net in busy:
                    raise SystemExit(f"netlist_patch: combinational loop through {net}")
                busy.add(net)
                stack.append((net, True))
                stack.extend((n, False) for n in inputs.values() if n not in values)
                continue
            busy.discard(net)
            values[net] = self.evaluate(master, out_pin, {pin: values[n] for pin, n in inputs.items()})


def endpoints(netlist):
    """Pins whose driving function the patch must keep: (kind, instance or port, pin) -> net."""
    points = {}
    for name, (master, pins) in netlist.insts.items():
        if not (netlist.is_register(name) or netlist.is_macro(name)):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "INPUT" or pin in SCAN_PINS:
                continue
            if netlist.is_register(name) and not netlist.is_macro(name) and pin not in DATA_PINS:
                continue
            points[("pin", name, pin)] = net
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            continue
        points[("port", port, "")] = netlist.resolve(port)
    return points


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed netlist")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--seed", default="ambr_slice_eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    print(f"netlist_patch: reading {args.frozen}")
    frozen = Netlist(args.frozen, lef)
    print(f"netlist_patch: reading {args.patched}")
    patched = Netlist(args.patched, lef)
    # A register that synthesis now names with another cell suffix keeps its layout name
    frozen_by_source = defaultdict(list)
    for name in frozen.insts:
        if frozen.is_register(name):
            frozen_by_source[REGISTER_SUFFIX.sub("", name)].append(name)
    renames = {}
    for name in list(patched.insts):
        twins = frozen_by_source.get(REGISTER_SUFFIX.sub("", name), [])
        if patched.is_register(name) and name not in frozen.insts and len(twins) == 1 \
                and twins[0] not in patched.insts:
            renames[name] = twins[0]
    for name, twin in renames.items():
        patched.insts[twin] = patched.insts.pop(name)
    patched.index()
    if renames:
        print(f"netlist_patch: {len(renames)} registers keep their layout names under another cell suffix")

    simulator = Simulator(read_liberty(args.liberty), args.seed)
    print(f"netlist_patch: simulating {Simulator.PATTERNS} patterns")
    frozen_keys = simulator.run(frozen)
    patched_keys = simulator.run(patched)
    # A nearly constant net is never paired: under 1% of patterns apart from a constant
    floor = Simulator.PATTERNS // 100

    # Nets of the frozen layout by key; the unbuffered source wins, or a port's input buffer
    holder = {}
    for net, key in frozen_keys.items():
        if net not in frozen.driver and net not in frozen.inputs:
            continue
        ones = bin(key).count("1")
        if ones < floor or ones > Simulator.PATTERNS - floor:
            continue
        rank = 1
        if net in frozen.driver:
            master = frozen.insts[frozen.driver[net][0]][0]
            if BUFFER.match(base_name(master)):
                source = frozen.insts[frozen.driver[net][0]][1].get("A")
                rank = 0 if source in frozen.inputs else 2
        elif net in frozen.inputs:
            rank = 3
        if key not in holder or rank < holder[key][0]:
            holder[key] = (rank, net)
    holder = {key: net for key, (rank, net) in holder.items()}

    # Changed and new endpoints
    frozen_points = endpoints(frozen)
    patched_points = endpoints(patched)
    changed = []
    for point, net in sorted(patched_points.items()):
        old = frozen_points.get(point)
        if point[0] == "pin" and point[1] not in frozen.insts:
            continue
        if old is None:
            raise SystemExit(f"netlist_patch: endpoint {point} is missing in the frozen netlist")
        if frozen_keys.get(old) != patched_keys.get(net):
            changed.append((point, old, net))
    new_registers = sorted(n for n in patched.insts if patched.is_register(n) and n not in frozen.insts)
    removed_registers = sorted(n for n in frozen.insts if (frozen.is_register(n) or frozen.is_macro(n))
                               and n not in patched.insts)
    if any(frozen.is_macro(name) for name in removed_registers):
        raise SystemExit(f"netlist_patch: macros without a twin in the patched netlist: {removed_registers}")
    print(f"netlist_patch: {len(changed)} endpoints changed, {len(new_registers)} new registers")

    # Copy cones from the patched netlist, reusing every net whose key the layout holds
    new_insts = {}      # name -> master
    new_nets = []
    connects = []       # (instance, pin, net)
    made = {}           # patched instance -> new instance name
    net_of = {}         # patched net -> layout net

    def layout_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_of:
                stack.pop()
                continue
            key = patched_keys.get(current)
            if key in holder and not (current in patched.driver
                                      and patched.driver[current][0] in new_registers):
                net_of[current] = holder[key]
                stack.pop()
                continue
            if current not in patched.driver:
                raise SystemExit(f"netlist_patch: patched net {current} has no driver and no twin")
            name, _ = patched.driver[current]
            master, pins = patched.insts[name]
            pending = []
            if not patched.is_register(name):
                pending = [n for p, n in pins.items()
                           if patched.direction(master, p) == "INPUT" and n not in net_of]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            create(name)

    def create(name):
        master, pins = patched.insts[name]
        copy = name if patched.is_register(name) else f"eco{name}"
        twin = SCAN_TWIN.match(master)
        made[name] = copy
        new_insts[copy] = f"SDF{twin.group(1)}x{twin.group(2)}_ASAP7_75t_{twin.group(3)}" if twin else master
        for pin, net in pins.items():
            if patched.direction(master, pin) == "OUTPUT":
                layout = f"eco_net{len(new_nets)}"
                new_nets.append(layout)
                net_of[net] = layout
                connects.append((copy, pin, layout))
        if not patched.is_register(name):
            for pin, net in pins.items():
                if patched.direction(master, pin) == "INPUT":
                    connects.append((copy, pin, net_of[net]))

    for name in new_registers:
        create(name)
    for name in new_registers:
        master, pins = patched.insts[name]
        for pin, net in pins.items():
            if pin in DATA_PINS:
                layout_net(net)
                connects.append((made[name], pin, net_of[net]))
    moves = []
    for point, old, net in changed:
        layout_net(net)
        moves.append((point, old, net_of[net]))

    # Endpoints onto their new nets
    disconnects = []
    loads = {n: list(v) for n, v in frozen.loads.items()}
    for (kind, name, pin), old, new in moves:
        if kind == "port":
            raise SystemExit(f"netlist_patch: output port {name} changed; the patch keeps ports as they are")
        disconnects.append((name, pin))
        connects.append((name, pin, new))
        loads[old] = [load for load in loads.get(old, []) if load != (name, pin)]
    reused = {new for _, _, new in moves} | set(net_of.values())

    # Sweep gates that drive nothing once the endpoints moved and the dropped registers went;
    # a dropped register leaves its scan chain, which the layout step closes behind it
    removed = []
    gone = set(removed_registers)
    work = [old for _, old, _ in moves]
    for name in removed_registers:
        for pin, net in frozen.insts[name][1].items():
            if frozen.direction(frozen.insts[name][0], pin) == "INPUT" and pin not in SCAN_PINS | {"CLK"}:
                loads[net] = [load for load in loads.get(net, []) if load[0] != name]
                work.append(net)
    while work:
        net = work.pop()
        if loads.get(net) or net in frozen.outputs or net not in frozen.driver or net in reused:
            continue
        name, _ = frozen.driver[net]
        if name in gone or frozen.is_register(name) or frozen.is_macro(name):
            continue
        master, pins = frozen.insts[name]
        outputs = [n for p, n in pins.items() if frozen.direction(master, p) == "OUTPUT"]
        if any(loads.get(n) or n in reused for n in outputs):
            continue
        gone.add(name)
        removed.append(name)
        for pin, n in pins.items():
            if frozen.direction(master, pin) == "INPUT":
                loads[n] = [load for load in loads.get(n, []) if load[0] != name]
                work.append(n)
    dead_nets = sorted({n for name in removed for p, n in frozen.insts[name][1].items()
                        if not loads.get(n) and n not in frozen.outputs and n not in frozen.inputs
                        and not (n in frozen.driver and frozen.driver[n][0] not in gone)
                        and n not in reused})

    # Clock siblings of new registers: layout flops on the same clock source in the patched netlist
    clock_root = {}
    for netlist, tag in ((frozen, "frozen"), (patched, "patched")):
        for name, (master, pins) in netlist.insts.items():
            if "CLK" in pins and netlist.is_register(name) and not netlist.is_macro(name):
                net = pins["CLK"]
                while net in netlist.driver:
                    source, _ = netlist.driver[net]
                    smaster, spins = netlist.insts[source]
                    if netlist.is_register(source) or not (BUFFER.match(base_name(smaster))
                                                            or INVERTER.match(base_name(smaster))):
                        net = f"{source}/{netlist.driver[net][1]}"
                        break
                    net = spins.get("A")
                clock_root[(tag, name)] = net
    siblings = {}
    for name in new_registers:
        root = clock_root.get(("patched", name))
        siblings[name] = sorted(n for (tag, n), r in clock_root.items()
                                if tag == "frozen" and r == root and n in frozen.insts)
        if not siblings[name]:
            raise SystemExit(f"netlist_patch: no layout flop shares the clock {root} of {name}")

    # Check the edited netlist against the patched one on patterns of another seed
    edited = frozen
    for name in removed + removed_registers:
        del edited.insts[name]
    for name, master in new_insts.items():
        edited.insts[name] = (master, {})
    for name, pin, net in connects:
        edited.insts[name][1][pin] = net
    edited.index()
    checker = Simulator(simulator.functions, args.seed + ":check")
    edited_values = checker.run(edited)
    patched_values = checker.run(patched)
    edited_points = endpoints(edited)
    wrong = [point for point, net in patched_points.items()
             if edited_values.get(edited_points.get(point)) != patched_values.get(net)]
    print(f"netlist_patch: edited netlist against patched on new patterns: {len(wrong)} endpoints differ")
    if wrong:
        raise SystemExit(f"netlist_patch: the edit is wrong at {wrong[:10]}")

    # Write the edit lists
    def tcl_list(items):
        return " \\\n  ".join("{" + " ".join("{%s}" % word for word in item) + "}"
                              if isinstance(item, tuple) else "{%s}" % item for item in items)

    with open(args.tcl, "w") as out:
        out.write("# Edit lists of the functional patch, from the patched and the frozen netlist\n")
        out.write(f"set eco_new_nets [list \\\n  {tcl_list(new_nets)}]\n")
        out.write(f"set eco_new_insts [list \\\n  {tcl_list(sorted(new_insts.items()))}]\n")
        out.write(f"set eco_disconnects [list \\\n  {tcl_list(disconnects)}]\n")
        out.write(f"set eco_connects [list \\\n  {tcl_list(connects)}]\n")
        out.write(f"set eco_removed_insts [list \\\n  {tcl_list(removed)}]\n")
        out.write(f"set eco_removed_nets [list \\\n  {tcl_list(dead_nets)}]\n")
        out.write(f"set eco_removed_flops [list \\\n  {tcl_list(removed_registers)}]\n")
        out.write(f"set eco_new_flops [list \\\n  {tcl_list([(n, ' '.join(siblings[n][:50])) for n in new_registers])}]\n")
    summary = {
        "endpoints_changed": [" ".join(p for p in point if p) for point, _, _ in changed],
        "registers_changed": sorted({point[1] for point, _, _ in changed if point[0] == "pin"}),
        "registers_new": new_registers,
        "registers_removed": removed_registers,
        "registers_renamed": renames,
        "cells_added": len(new_insts),
        "cells_removed": len(removed),
        "nets_added": len(new_nets),
        "nets_removed": len(dead_nets),
        "added_by_master": dict(sorted(defaultdict(int, {m: sum(1 for x in new_insts.values() if x == m)
                                                      for m in set(new_insts.values())}).items())),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"netlist_patch: {len(summary['registers_changed'])} registers and pins changed, "
          f"{len(new_insts)} cells to add, {len(removed)} to remove")
    for point in summary["endpoints_changed"][:40]:
        print(f"netlist_patch: changed {point}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
