# Liger-AMBR top level with the encapsulation overhead (ECO), function checks
include = "signoff/ambr_top.limits.toml"
# The patched copy of the sources: make eco-source writes it.
design = "designs/ambr_top_eco.json"
# Eight hardened slices and 207,000 cells in all: tools get four times their time.
patience = 4
# axi_clk is divided from the source of clk outside the block, with every rising edge on one of clk.
related_clocks = [["clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/ambr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ambr_top.shift.sdc"]

# The hardened slice: views from its own layout, one timing view per corner. The ECO layout names its own views here.
[[macro]]
name = "ambr_slice"
lef = "build/pnr/ambr_slice/views/ambr_slice.lef"
gds = "build/pnr/ambr_slice/views/ambr_slice.gds"
lib = { slow = "build/pnr/ambr_slice/views/ambr_slice_slow.lib", typical = "build/pnr/ambr_slice/views/ambr_slice_typical.lib", fast = "build/pnr/ambr_slice/views/ambr_slice_fast.lib" }

# SRAMs inside each slice: the kit's abstracts and typical timing, the project's simulation models.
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

# Scan chains are stitched after placement. In the RTL each top chain input feeds its slices' chain
# inputs, and scan_out comes from the slices' chain ends, which the slice ties low.
# The stitch also rewires each slice's scan_in pins to the top's flops. With scan_en at 0 every slice's
# scan flops take D, so its scan_in pins are not read in functional mode and are held alike in both netlists.
[[inserted]]
hold = { scan_en = 0, "ambr_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en at 0"
