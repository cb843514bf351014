# Before the final report: resistance on M8 and M9, which carry the top's supply meshes

# The platform gives them none, which stops the report's drop analysis (PSM-0021); the values are the
# ASAP7 extraction rules' sheet resistance for the two layers, in the units of the platform's setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
