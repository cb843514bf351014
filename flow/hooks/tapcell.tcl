# Taps and end caps: rows cut around macros, taps in every row piece

# Distance 25 um keeps every cell within 12.5 um of a tap, inside the kit's 30 um rule
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
puts "Cutting rows $halo_x um beside and $halo_y um above and below macros, taps every 25 um"
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Count taps and rows
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts "Taps and end caps: $taps in [llength [$block getRows]] row pieces"
