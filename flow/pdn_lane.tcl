# Lane grid: M1 and M2 rails, M5 and M6 straps, pins on M6

# rails, and straps every 2.7 um
# At 5.4 um the rails under the SRAM band dropped 0.44% to the nearest strap, and the top fed each lane
# through half as many M6 pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# M5 straps over the SRAMs, joined to their M4 supply straps
# They stand 0.54 um apart, so that each of the cursor file's narrow M4 straps has many vias: at 5.4 um
# it dropped 1.1% at its 3 mW, and at 1.08 um 0.38%.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
