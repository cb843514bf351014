#!/usr/bin/env python3
# Cell models that Liberty lacks: final netlists in, a Verilog file of clock gates and physical cells out

import argparse
import re
import sys

# Liberty gives ASAP7's clock gates no function, and the tap, filler and decap cells no view at all
INSTANCE = re.compile(r"^\s*((ICG|TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s+\S+\s*\(")

# latch open while CLK is low, as the Liberty's clock gate statetable
CLOCK_GATE = """module {name} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

PHYSICAL = """module {name} ();
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Clock gate and physical cell models for the scan bench")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = {}
    for path in args.netlists:
        with open(path) as text:
            for line in text:
                found = INSTANCE.match(line)
                if found:
                    masters[found.group(1)] = found.group(2)
    with open(args.out, "w") as out:
        for name in sorted(masters):
            out.write((CLOCK_GATE if masters[name] == "ICG" else PHYSICAL).format(name=name))
    print("cell_stubs: %d clock gate and %d physical cell models in %s"
          % (sum(kind == "ICG" for kind in masters.values()), sum(kind != "ICG" for kind in masters.values()), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
