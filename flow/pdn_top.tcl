# Top grid: M1 and M2 rails, M5 and M6 straps in the south band, M7 straps onto the lanes' M6 pins, M8 and M9 mesh under the bumps

# resistance of the upper layers, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# rails and straps of the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the die, joining the top's M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 mesh under the bumps, at eight pairs a bump pitch
# Bumps stand every 50 um from 25 um, so each VSS strap centre lies 1.5625 um past a bump's centre plus a
# multiple of 6.25 um, and each bump's 16 um pad covers three straps of its own net.
# The offset is the first strap's centre from the core's corner.
set bump_pitch 50.0
set bump_first 25.0
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 8}]
set core_origin [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set mesh_offset [expr {fmod($bump_first + $mesh_pitch / 4 - $core_origin + 10 * $mesh_pitch, $mesh_pitch)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with GROUND
}

# vias, with cut pitches that keep the deck's via spacing above M6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps over them onto their M4 supply straps
define_pdn_grid -name sram -macro -cells {fakeram7_256x34 fakeram7_64x256} -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# lanes: M7 straps every 2.16 um onto their M6 pins
# A lane's current comes up through its pins in the middle of each, so the straps stand close there.
define_pdn_grid -name lanes -macro -cells rsp_lane -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8}
