# Liger-AMBR slice partition with the encapsulation overhead (ECO)
include = "signoff/ambr_slice.limits.toml"
# The patched copy of the sources: make eco-source writes it.
design = "designs/ambr_slice_eco.json"

# The ECO layout on the frozen routed slice, and the synthesis of the patched RTL
[files]
synth = "build/synth/ambr_slice_eco/ambr_slice.v"
def = "build/pnr/ambr_slice_eco/results/asap7/ambr_slice/eco/6_final.def"
gds = "build/pnr/ambr_slice_eco/results/asap7/ambr_slice/eco/6_final.gds"

# The ECO keeps the frozen slice's pins, their order and its outline (Liger-AMBR requirements,
# the late change). Cells and wires inside may change.
[frozen]
start = "build/pnr/ambr_slice/results/asap7/ambr_slice/base/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Moved and resized cells: at most 5% of the frozen slice's 23,110 placed standard cells (sign-off's count)
[[goal]]
figure = "eco_cells_moved_resized"
value = "cells_moved + cells_resized"
max = 1155

[[mode]]
name = "func"
sdc = ["constraints/ambr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ambr_slice.shift.sdc"]

# Clock port: driver only.
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Port budgets of the partition, as for the frozen slice: the top owns 65% of the cycle on every
# slice input and output (722 ps of 1,111 ps), the slice 35% (Liger-AMBR architecture, section Interfaces).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift: 3 ns of the 10 ns shift clock outside the slice, as at the top.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# SRAMs: the kit's abstracts and typical timing, the project's simulation models.
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# Scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en at 0"
