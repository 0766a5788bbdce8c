# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_phy$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set phy_box [[$block findInst u_phy] getBBox]
set core_west [[$block getCoreArea] xMin]

# M7 straps on free tracks
# Straps sit between reserved tracks, VDD and VSS in neighbouring gaps. pdngen drops a strap on
# the track right of a reserved one, so every strap takes the track left of one.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set m7_width [expr {[$m7 getWidth] / 1000.0}]
set m7_spacing [expr {(3 * $m7_pitch - [$m7 getWidth]) / 1000.0}]
# The first strap stands a strap's width inside the core. One on the core's edge got M7-M8 vias cut to the
# core, narrower than a V7 cut, which broke V7.AUX.1 at sign-off.
set index 2
while {[lindex $m7_tracks $index] - 2 * $m7_half_width < $core_west + [$m7 getWidth]} {
  incr index 3
}
set m7_offset [expr {([lindex $m7_tracks $index] - $m7_half_width - $core_west) / 1000.0}]
set index 2
while {[lindex $m7_tracks $index] - $m7_half_width < [$phy_box xMin]} {
  incr index 3
}
set phy_offset [expr {([lindex $m7_tracks $index] - $m7_half_width - $core_west) / 1000.0}]
set phy_straps [expr {int([$phy_box getDX] / (6.0 * $m7_pitch))}]

# M9 above the PHY is VDDA's, so the digital M9 is blocked over the PHY's outline while the core grid
# is drawn. The straps beside it then run the whole height of the block.
set mesh_blockages {}
lappend mesh_blockages [odb::dbObstruction_create $block [$tech findLayer M9] \
  [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]]

# M8 across the PHY
# The PHY draws 12 mA from its M6 bars. M8 straps cross it on both sides of its analog M8 bar and carry
# that current out to the M9 straps beside it. pdngen trims a strap that comes within about 2 um of the
# bar, so the VDD strap below the bar is placed 2.4 um from it, and the three straps next above it are
# trimmed. Three VDD and two VSS straps then cross the PHY.
# The 4 um pitch also keeps the current in each thin M7 strap to 2 um of travel, which set the drop over
# the dense logic east of the buffer SRAMs.
set analog_bar [[[$block findInst u_phy] findITerm VDDA] getBBox]
set core_south [[$block getCoreArea] yMin]
set m8_pitch 4.0
set m8_width 1.2
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set vdd_below_bar [expr {([$analog_bar yMin] - $core_south) / 1000.0 - 2.4 - $m8_width / 2}]
set m8_offset [expr {fmod($vdd_below_bar - $m8_width - $m8_spacing, $m8_pitch)}]

# core grid, M9 straps are the block's supply pins
# The M9 straps are 3.2 um wide, as M9 carries each feed point's current along the strap for up to 10.8 um,
# and the pattern is placed so that the straps on both sides of the PHY clear its outline by over 1 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {42 * $m7_pitch / 1000.0}] \
  -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 2.2 -pitch 10.8 -offset 3.2 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Every gap above the PHY carries an M7 strap, joined to its M6 bars below and to the M8 straps above.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {6 * $m7_pitch / 1000.0}] \
  -offset $phy_offset -number_of_straps $phy_straps -nets {VDD VSS}

# SRAMs, 4 mA each on M4 pins, with dense M5 straps of their own
# The core grid stops at the SRAM grid's halo. The rows stop 1.08 um from an SRAM, so with a halo of
# 1.08 at the top and bottom the rail on the rows' last edge got no M5 strap, and fed the row beside the
# coefficient SRAM from 30 um away. A halo of 0.81 there takes the core straps over that rail.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} \
  -halo {1.08 0.81 1.08 0.81}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PHY digital bars to the M7 straps
define_pdn_grid -name phy -voltage_domains CORE -macro -instances u_phy -halo {0 0 0 0}
add_pdn_connect -grid phy -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach blockage $mesh_blockages {
  odb::dbObstruction_destroy $blockage
}

# analog supply, its own M9 straps above the PHY down to its M8 bar, drawn by the flow's pdngen
pdngen -reset
set_voltage_domain -name CORE -power VDDA -ground VSS
define_pdn_grid -name analog -voltage_domains CORE -macro -instances u_phy -halo {0 0 0 0}
add_pdn_stripe -grid analog -layer M9 -width 1.6 -pitch 8.0 -offset 2.4 -nets VDDA
add_pdn_connect -grid analog -layers {M8 M9} -cut_pitch 0.114
