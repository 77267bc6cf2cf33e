# Macro power grid: rails and M5 straps in the spine, M6 straps over everything to join the tile pins,
# and an M8 and M9 mesh under the bumps, whose M9 straps are the macro's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps of each rail sit on a 50 um grid, VDD at 12.5 um and VSS at 37.5 um from the origin in both axes,
# so every copy in the array lands on the same bumps. The mesh straps run centred under them: pdngen's offset is
# the strap's centre, counted from the core's corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mesh_width 1.6
set mesh_x [expr {12.5 - [$core xMin] / double($dbu)}]
set mesh_y [expr {12.5 - [$core yMin] / double($dbu)}]

# Spine and mesh
define_pdn_grid -name macro -voltage_domains CORE -pins M9
add_pdn_stripe -grid macro -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid macro -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid macro -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M8 and M9 straps run to the die edge, so that abutted copies share one mesh.
# M8 carries the force memories' current sideways to the bump straps and holds no signal wire, so its straps
# repeat nine times a bump pitch. Each rail still has one under its bumps.
set m8_pitch [expr {50.0 / 9}]
add_pdn_stripe -grid macro -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch -offset $mesh_y -starts_with POWER \
  -extend_to_boundary
add_pdn_stripe -grid macro -layer M9 -width $mesh_width -spacing [expr {25 - $mesh_width}] -pitch 50 -offset $mesh_x -starts_with POWER \
  -extend_to_boundary

# pdngen stacks no vias from M6 straight to M8 and leaves M6 unconnected (PDN-0179), so narrow M7 straps
# under the M9 straps carry the mesh down. They take about 4% of the M7 tracks.
add_pdn_stripe -grid macro -layer M7 -width 0.544 -spacing [expr {25 - 0.544}] -pitch 50 -offset $mesh_x -starts_with POWER
add_pdn_connect -grid macro -layers {M1 M2}
add_pdn_connect -grid macro -layers {M2 M5}
add_pdn_connect -grid macro -layers {M5 M6}

# The default via arrays break the cut spacing above M6, so these connections set their own cut pitch.
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid macro -layers {M7 M8}
add_pdn_connect -grid macro -layers {M8 M9} -cut_pitch 0.114

# Tiles: the M6 straps land on their M5 supply pins
define_pdn_grid -name tiles -macro -cells emt_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# Position memories: the spine's M5 straps land on their M4 supply pins
define_pdn_grid -name position_memories -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid position_memories -layers {M4 M5}

# Force memories
# The six of them draw most of the spine's current in one column 8 um wide. Carried along M6 to the M7 straps
# under the bumps, 12 um away, it dropped 5.6% of the supply (run 018), so two M7 pairs over each memory take
# it straight up to the M8 straps.
define_pdn_grid -name force_memories -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid force_memories -layer M7 -width 0.544 -spacing 1.584 -pitch 4.256 -offset 0.8 -starts_with POWER
add_pdn_connect -grid force_memories -layers {M4 M5}
add_pdn_connect -grid force_memories -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid force_memories -layers {M7 M8}
