# ==============================================================================
# pre_final_report.tcl  Resistance of the upper supply layers
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the supply pins are M8
# straps, so the drop analysis of the final report would stop. The values are
# those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L-shaped die keeps obstructions of its own over the notch, which the
# report's clean-up of routing obstructions cannot delete (ODB-1111), so the
# clean-up passes them by.
if {[info commands ::wds_obstruction_destroy] eq ""} {
  rename ::odb::dbObstruction_destroy ::wds_obstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} { return }
    ::wds_obstruction_destroy $obstruction
  }
}
