#!/usr/bin/env python3
# Ports off a netlist's top module, for the equivalence checker
#
# Inputs: a flat Verilog netlist, the top module's name, port names. Output: the netlist with each
# named output turned into a wire, so that it matches a reference written with --remove-port.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} output declarations of {port}")
        print(f"drop_ports: {port} is now a wire of {args.top}")
    open(args.out, "w").write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
