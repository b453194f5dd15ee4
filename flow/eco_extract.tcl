# ==============================================================================
# eco_extract.tcl  Parasitics of the routed database for an ECO round
# ==============================================================================

# Run through ORFS with WDS_ECO_IN naming the routed database and
# WDS_ECO_SPEF the SPEF to write. The database is not written again, so the
# marks that extraction leaves on its nets never reach the repair's input
# (see flow/eco.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WDS_ECO_IN)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(WDS_ECO_SPEF)
