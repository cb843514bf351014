# ECO fill step: the repaired, routed database (ECO_IN) in, the filled database (ECO_OUT) and the
# flow's 6_1_fill.odb and its SDC (in ECO_RESULTS) out, for the flow's final report and GDS

source $::env(ECO_STEPS)/common.tcl
eco_load

# Fill the rows with the flow's fillers and decaps (the platform's FILL_CELLS), in both
# threshold voltages, since a gap beside an SLVT cell takes SLVT fill
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] ne "NULL"} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "eco: fill step, [llength [[ord::get_db_block] getInsts]] instances"
write_db $::env(ECO_OUT)

# Hand the database to the flow as its filled stage
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(ECO_RESULTS)/5_route.sdc
