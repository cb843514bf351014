# Block plan shared by the slice and top generators

# from the Liger-AMBR requirements (Targets) and architecture (First floorplan)
UTILIZATION = 0.54
DIE_ASPECT = 1.5
WEST_STRIP = 12.0
EAST_STRIP = 8.0
COLUMNS = 4

# spine of 44 rows (0.27 um each), the largest row count within the 12 um of the plan
SPINE = 11.88

# derived in the floorplan document, section Die
COLUMN_GAP = 3.456
EDGE_MARGIN = 0.54
