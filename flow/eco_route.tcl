# ==============================================================================
# eco_route.tcl  Detailed routing and fill after the ECO repair
# ==============================================================================

# Run through ORFS with WDS_ECO_IN naming the repaired database and
# WDS_ECO_OUT the routed result. The router takes every net again from the
# guides of the incremental global route. Run with the old wires kept, it
# routed every net over them as well: 40 GB within four minutes and markers
# on untouched nets (run 08), so the signal wires are removed first.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WDS_ECO_IN)

set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "eco_route: wires of $removed nets removed"

detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(WDS_ECO_OUT)
