# ==============================================================================
# eco_route.tcl  Detailed routing and fill after the ECO repair
# ==============================================================================

# Run through ORFS with WDS_ECO_IN naming the repaired database and
# WDS_ECO_OUT the routed result. Nets whose wires the repair removed are
# routed, and the rest stay as they are.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WDS_ECO_IN)

detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(WDS_ECO_OUT)
