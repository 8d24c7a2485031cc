# Bank power grid
# M1 and M2 rails, M5 and M6 straps over the whole core, M5 straps over the
# tag arrays to reach their M4 straps, and the M6 straps as the partition's
# supply pins for the top level.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# tag arrays
# The arrays' straps run west-east on M4, so M5 straps at half the core
# pitch cross every one of them.
define_pdn_grid -name arrays -macro -cells fakeram_256x128 -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid arrays -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid arrays -layers {M4 M5}
add_pdn_connect -grid arrays -layers {M5 M6}
