add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The distributor broadcast and the context push own the M6 tracks of the
# reserved band over the lanes' north edge. An M8 blockage there keeps the
# mesh's straps, and with them every via stack down to the lanes, out of it.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $reserved_band {expr {round($value * $dbu)}}] band_x0 band_y0 band_x1 band_y1
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] $band_x0 $band_y0 $band_x1 $band_y1

# rails, M5 straps over the top's own cells, and the M8 and M9 mesh whose
# M9 straps are the supply pins under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set mesh_pitch $::env(MESH_PITCH)
set mesh_spacing [expr {$mesh_pitch / 2.0 - 1.6}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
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
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# the kit's M8 and M9 have no resistance of their own
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
