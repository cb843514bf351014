# Density blockages out before legalization: they guide global placement, and the detailed placer takes them as hard

set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    puts "Dropping the [$blockage getMaxDensity]% blockage at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Density blockages dropped: $dropped"
