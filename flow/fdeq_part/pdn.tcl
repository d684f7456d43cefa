# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins. The top lands its M7 straps on them.
# Each SRAM counts 2 mW, and the M6 pitch of 2.16 um keeps its M5 feed short.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The macros' supply pins are M4 rails across their full width. M5 straps on a
# 0.96 um pitch cross them, so every rail has a strap close to any point.
# The first strap's centre sits at the offset from the macro's west edge. The
# offsets keep the straps at least 0.24 um from the signal pin edge, which is
# the west edge in R0 and the east edge in MY, so the router keeps its M5 access
# to the pins.
foreach {master orientation offset} {
  fakeram7_64x28 R0 0.4
  fakeram7_64x28 MY 0.72
  fakeram_256x64 R0 0.4
  fakeram_256x64 MY 0.96
} {
  set grid sram_${master}_$orientation
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -orient $orientation \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $grid -layer M5 -width 0.312 -spacing 0.168 -pitch 0.96 -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
