# Top power grid
# An M8 and M9 mesh over the whole die carries the supply. M7 straps drop
# from it to the M1 and M2 rails of the top's own rows, to the banks' M6
# supply pins and, through a strap stack of their own, to the victim store
# SRAMs, whose supply runs on M4. Vias through V6 and between M8 and M9 are spread to the deck's
# cut spacing, and the wide M8 and M9 straps keep the 1 um that the LEF asks
# between wires over 1 um wide.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top rows and mesh
# At 1 GHz the slice draws about 5% more than at 900 MHz, and with 1.6 um
# straps the drop on VSS came to 2.56% against 2.5%. M8 and M9 carry no
# signals, so their straps are widened to 2.0 um, the widest that the LEF allows.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: the partition's supply pins are its M6 straps
# Each bank draws about 80 mA, and at the top's 10.8 um M7 pitch the drop to
# the far bank pins was 2.87% against 2.5%, so the banks get M7 straps of
# their own at half that pitch.
define_pdn_grid -name banks -macro -cells sf_bank -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 2.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# victim store: M5 straps across its M4 supply lines, then M6 and M7 straps of
# its own up to the M8 mesh, since the top's M7 straps stop at the SRAM's halo.
# A direct M5 to M8 stack would leave 1.6 um tall M6 pads under the M8 straps,
# wider than M6 may be, so every via of the stack lands on a strap of its
# own layer.
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid store -layer M7 -width 0.544 -spacing 0.224 -pitch 4.0 -offset 1.0
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid store -layers {M7 M8}
