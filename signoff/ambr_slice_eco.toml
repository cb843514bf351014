# Liger-AMBR slice partition with the encapsulation overhead (ECO), function checks
include = "signoff/ambr_slice.limits.toml"
# The patched copy of the sources: make eco-source writes it.
design = "designs/ambr_slice_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/ambr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ambr_slice.shift.sdc"]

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
