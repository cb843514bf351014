# ECO fill step: the repaired, routed database (ECO_IN) in, the filled database (ECO_OUT) and the
# flow's 6_1_fill.odb and its SDC (in ECO_RESULTS) out, for the flow's final report and GDS

source $::env(ECO_STEPS)/common.tcl
eco_load

# Fill the rows with the slice flow's fillers and decaps (the platform's FILL_CELLS)
filler_placement "FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L"
global_connect
check_placement -verbose
puts "eco: fill step, [llength [[ord::get_db_block] getInsts]] instances"
write_db $::env(ECO_OUT)

# Hand the database to the flow as its filled stage
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(ECO_RESULTS)/5_route.sdc
