# Top power grid: rails and M5 in the rows, M6 and M7 over everything, M8 and M9 mesh under the bumps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the spine and the edge strips
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3

# M6 repeats every 2.7 um, so that the 2.9 um strips of rows at the north and south edges
# hold a strap of each net. Over the slices every strap crosses their M5 supply pins.
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 1.19 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Near-solid mesh, 1.6 um straps at the 1 um spacing that wide metal needs, sized by the early
# drop analysis of the first floorplan
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 0.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 0.8

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays above M5 break the cut spacing of the sign-off deck, hence the cut pitches
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the M6 straps land on their M5 supply pins
define_pdn_grid -macro -name slice -cells cwe_slice -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid slice -layers {M5 M6}
