add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The distributor broadcast and the context push own the M6 tracks of the
# reserved band over the lanes' north edge. An M8 blockage over each lane
# there keeps the pairs, and with them every via stack down to the lanes, out
# of it. The channels between the lanes keep their pairs, because the top's
# cells in them would otherwise be fed over 20 um of M5.
set dbu [$block getDbUnitsPerMicron]
set band_y0 [expr {round([lindex $reserved_band 1] * $dbu)}]
set band_y1 [expr {round([lindex $reserved_band 3] * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dlbp_lane"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] [$box xMin] $band_y0 [$box xMax] $band_y1
  }
}

# The sign-off drop analysis draws each lane's current at the middle of each
# of its M5 supply straps, 0.12 um wide and about 3.9 ohm/um, so the distance
# from there to the nearest via stack sets most of the lanes' drop. Each M8
# pair of VDD and VSS straps therefore straddles the lanes' mid-height, its
# straps as narrow as the stacks allow and M8's 1 um spacing apart.
set lane_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dlbp_lane"} {
    set box [$inst getBBox]
    lappend lane_middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
if {[llength [lsort -unique $lane_middles]] != 1} {
  utl::error FLW 90 "the lanes do not share one mid-height: $lane_middles"
}
set lane_middle [lindex $lane_middles 0]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pair_pitch $::env(MESH_PITCH)
set m8_width 0.8
set m8_spacing 1.0
set pair_offset [expr {fmod($lane_middle - ($m8_width + $m8_spacing) / 2.0 - $core_bottom, $pair_pitch)}]

# M9 carries the bumps' current to every pair at once, so it is as dense as
# its 2 um widest strap and 1 um spacing let it be
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch [expr {2 * ($m9_width + $m9_spacing)}]

# rails, M5 straps over the top's own cells, the M8 pairs and the M9 straps,
# which are the supply pins under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pair_pitch -offset $pair_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks from M5 to M8 take at most six cuts a layer, at a pitch that
# keeps V6 cuts 46 nm apart, so that their M6 landings stay within M6's
# widest shape (0.64 um); a stack as wide as the M8 strap breaks both rules.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: via stacks from the mesh to their M5 straps
define_pdn_grid -name lanes -macro -cells dlbp_lane -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# memories: M4 supply bars under the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
# The drop analysis draws a memory's current at its middle, on one M4 bar
# 0.096 um wide (about 5 ohm/um) with one V4 cut to each M5 strap that
# crosses it, so dense M5 straps over the memory, each with its own stack to
# the M8 pair above, carry it up.
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

pdngen

# the kit's M8 and M9 have no resistance of their own
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
