# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 to M6 serve the spine and channels, the partitions block those layers.
# M7 crosses everything and drops onto the partitions' M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each partition's abstract is fed at its centre in sign-off's drop analysis,
# about 180 mA a rail, so the straps above the partitions are dense. M7 may be
# at most 0.64 um wide (M7.W.2), so the metal of one 1.056 um strap on a
# 5.4 um pitch is laid as 0.544 um straps on 2.7 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 2.7 -offset 1.0

# MESH
# M8 and M9 carry only power, at their widest strap on a pitch of 40/7 um. Each
# rail's bumps stand 40 um apart, so a bump lands on every seventh strap of its
# rail, and the other rail's bumps lie 20 um away, on the straps between.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.857 -pitch 5.714 -offset 10
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.857 -pitch 5.714 -offset 10

# VIAS
# pdngen stacks V6 and V8 cuts closer than the deck allows, so their pitch is
# set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fdeq_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
