# ============================================================================
# power.tcl
# moira_sve power grid from the M1 rails to the M9 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M1 rails are doubled on M2, as in the kit's own grid, so that the
# rails reach M5 without a four-cut stack on the 18 nm rail. Sparse M7
# straps carry M6 up to M8, since pdngen leaves M6 unconnected without a
# layer between them.
# The M5 straps stand 2.7 um apart. At 5.4 um, R15's sign-off read 2.60%
# of static drop on VDD and 2.03% on VSS (limit 2%) at the west end of the
# rows in the clock hub's channel between u_abuf0 and u_abuf1: those rows
# (x = 128.25 to 138.19 um) met one strap of each rail, 5.2 um from two
# BUFx24 clock buffers at their end. On R15's final database with the grid
# rebuilt and the signal wires left out, an own estimate (flat input
# activity of 0.1, the flow's RC, not the sign-off's power) read 21.8 mV
# on VDD and 18.4 mV on VSS at that buffer with 5.4 um and 12.5 and
# 10.4 mV with 2.7 um; its worst over the die fell from 41.6 and 49.4 mV
# to 24.9 and 23.8 mV.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.0   -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.0   -pitch 20.0 -offset 4.0

# Cut pitches keep V6 cuts 45 nm apart and V8 cuts 57 nm apart
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply stripes run east-west on M4 in every allowed orientation.
# Vertical M5 straps cross them, M6 straps join the M5 straps, and M7
# straps of the macro grid carry them to the core's M8. The core's M7
# straps stop at the macro grid and would miss the narrow SRAMs.
define_pdn_grid -name sram -macro -cells $macro_cells -orient {R0 R180 MX MY} \
    -halo {1.0 1.0 1.0 1.0} -voltage_domains Core
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5   -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
