# ==============================================================================
# handoff_timing.tcl  Liberty view of the routed block at one corner
# ==============================================================================

# Run through ORFS with one corner in CORNERS: with several loaded, the fast
# view gets the slow clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
read_db $::env(WDS_HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The view comes from the handed-off functional constraints without the port
# driver, because write_timing_model would count its delay into every arc.
read_sdc $::env(WDS_HANDOFF_SDC)
read_spef $::env(WDS_HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

write_timing_model -library_name wds_$corner $::env(WDS_HANDOFF_DIR)/wds_$corner.lib
puts "handoff: wds_$corner.lib"
