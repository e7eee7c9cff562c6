# ============================================================================
# final_report.tcl
# Resistance of the power-only layers before the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report then stops (PSM-0021) on the top's mesh. Both layers get the
# values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
