# ============================================================================
# pdn.tcl -- power grid, M1/M2 rails to M9 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails under the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 runs over the macros too, where it meets their M4 supply bars
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 carry power only; M7 stays for signals. Each M8 strap sits in
# the gap between two M6 pairs, one net per gap, so that the via stacks from
# M5 to M8 never land on an M6 strap of the other net (pdngen drops those).
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.749 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 are both horizontal, so M8 lands on M5 through stacked V5 to V7.
# V6 and V7 arrays need a 0.078 um cut pitch, and V8 0.114 um, to meet the
# deck's cut spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supply bars are horizontal M4 across each macro; the core M5
# straps pass over them and take vias down.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

# ----------------------------------------------------------------------------
# M8 and M9 resistance
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021). These are the extraction rules' values; the database
# keeps them for the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
