# ==============================================================================
# handoff_sdc.tcl  One mode's constraints as written out
# ==============================================================================

# Run through ORFS with every corner in CORNERS. The port delays then count
# from the register nearest the mean clock arrival at all of them, which at
# any one corner can sit a picosecond or so from the one sign-off picks.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode [file rootname [file tail $::env(WDS_HANDOFF_SDC)]]
read_db $::env(WDS_HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(WDS_HANDOFF_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mode is read with the tree built and written out with every object and
# value resolved. Three digits keep the periods exact in ps (937.0001 with
# four).
set ::clock_tree_built 1
read_sdc $::env(WDS_HANDOFF_SDC)
write_sdc -no_timestamp -digits 3 $::env(WDS_HANDOFF_DIR)/constraints/$mode.sdc
puts "handoff: constraints/$mode.sdc"
