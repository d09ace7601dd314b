# ============================================================================
# final_report.tcl -- M8 and M9 resistance for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021); these are the extraction rules' figures in ohm a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
