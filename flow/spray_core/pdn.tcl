# spray_core grid, M1 to M7 with the supply pins on M7

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps
# M5 crosses the banks' M4 supply bars, and the top's M8 straps land on the
# M7 pins. At 5.4 um of M5 and 10.8 um of M7 the banks dropped 0.64%, over
# the 0.5% limit, so both pitches are halved.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts need 45 nm, and pdngen packs them at 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Cost banks
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}
