# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 to M7 for the spine's cells, and the mesh on M8 and M9 over the whole die. M6 and
# M7 take the widest strap of their width table and M8 and M9 the widest that the rules allow. The M9 straps keep their
# centres on the bump grid (VDD at 7.4 um, VSS at 2.0 um, every 10.8 um), where the package lands its feed points.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.5
# the M6 straps start 1.5 um above the south slices' edge, so that none lies across a slice's edge, where its vias broke
# the cut spacing (V6) of the slices' own straps; the spine of 181.44 um then leaves the north slices' edge 6.2 um past
# the last strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lde_slice"} continue
  set slice_box [$inst getBBox]
  if {[$slice_box yMin] == [[$block getDieArea] yMin]} {
    set spine_bottom [expr {max($spine_bottom, [$slice_box yMax] / double($dbu))}]
  }
}
if {$spine_bottom == 0} {
  error "pdn: no slice stands on the south edge"
}
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset [expr {fmod($spine_bottom + 1.5, 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart where the rules ask for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array breaks the cut spacing of wide M8 over M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# each slice brings its supply up to upright M5 stripes, 0.12 um wide every 5.4 um a rail, which the M6 straps cross.
# Over the slices M6 and M7 straps lie four times as dense as the core grid's (every 2.7 um a rail), so that a slice's
# current leaves its thin M5 stripes after at most 2.7 um and rises through four times the cuts; sign-off's static
# analysis takes each slice's whole current at one node of its stripes, whose drop the core grid's density left at
# 2.19% (see the power grid record). The top's few wires over the slices keep more than half of each layer. Each set of
# straps is centred on the slice, so that every pair lies whole inside its outline; the offset is the first strap's
# centre line from the slice's lower or left edge
proc centred_offset {length width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(($length - $pair - 2.4) / $pitch)}]
  expr {($length - $pair - $count * $pitch) / 2 + $width / 2}
}

set slice_master [[ord::get_db] findMaster lde_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lde_slice -grid_over_boundary
add_pdn_stripe -grid slices -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset [centred_offset $slice_height 0.544 0.096 2.7]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset [centred_offset $slice_width 0.544 0.256 2.7]
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# context macros
# their M4 supply rails run across the macro under the M5 straps
define_pdn_grid -name context -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_connect -grid context -layers {M4 M5}
