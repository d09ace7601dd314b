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

# M7 straps of 0.544 um take 10% of the layer's tracks. Without them the
# stacks from M5 to M8 left wide M6 and M7 landing pads, which broke M6.W.2
# and V7.M7.EN.1 in run R4. Each M8 strap sits in the gap between two M6
# pairs, one net per gap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 3.277
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.749 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that meet the deck's via spacing: pdngen's default V6 array
# stands its cuts 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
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
