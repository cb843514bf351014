# Top power grid: rails and M5/M6 straps in the spine and strips, M7 straps over the die, M8 and M9 meshes

# Supply nets, slices included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; pitches and widths are derived in the floorplan document
lassign $::env(TOP_M7_STRAPS) m7_width m7_pitch m7_offset
source $::env(TOP_FLOORPLAN)/m7_partners.tcl
puts "Top grid: M5 straps every 8.64 um, M6 every 8.64 um, M7 straps $m7_width um every [expr {$m7_pitch / 2}] um with [expr {[llength $m7_partners] / 2}] partners, M8 and M9 meshes of one VDD and one VSS strap every 6 um"
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 pairs every 8.64 um: each joins the M2 rails through a V2-V4 stack whose M4 pad takes a spine track,
# and at 4.32 um a pair met every plateau of demand along the spine (run record Top global route 4).
# Half a pitch from the core's edge, the pairs miss the peaks of columns 1 and 2 (x 165.6 and 286.7 um,
# run record Top route 8), where a pair at 1.08 um left the spine's cut full across its height.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 8.64 -offset 5.40
# M6 runs along the spine, whose tracks carry every east-west wire: one VDD and one VSS strap every 8.64 um
# leave a single pair in its 11.88 um and still cross every M5 strap of the strips
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with GROUND
# Partner straps of the other net beside each M7 strap, so that a slice's M6 pins meet a strap of
# their own net every half pitch; the floorplan generator finds each one a gap in the pass-through
foreach {net offset} $m7_partners {
  add_pdn_stripe -grid top -layer M7 -width 0.288 -nets $net -offset $offset -pitch $m7_pitch -number_of_straps 1
}
# M8 and M9 carry the block's 0.5 W from the bumps: straps of the deck's largest width (2 um), 1 um apart,
# cover two thirds of each layer; 1.6 um straps every 12.5 um left 4.3% of drop on VDD at sign-off
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 cuts at these pitches keep the deck's via spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name slices -macro -cells {ambr_slice} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
