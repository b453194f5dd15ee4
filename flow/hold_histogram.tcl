# ==============================================================================
# hold_histogram.tcl  Hold cells and FF hold slack of a globally routed database
# ==============================================================================

# Run through ORFS (make flow-hold-histogram), with WDS_TIMING_ODB naming the
# database. The functional constraints are read with the built tree and the
# global route's estimate, as the flow's own repair reads them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WDS_TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(WDS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set name [file tail $::env(WDS_TIMING_ODB)]

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# Hold repair names its cells hold*. Fill, tap and decap cells are no logic.
set cells 0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|FILL|TAPCELL|DECAP)} $master]} continue
  incr cells
  if {[string match "hold*" [$inst getName]]} { incr hold_cells }
}
puts "hold_histogram: $name cells $cells hold_cells $hold_cells"

# ------------------------------------------------------------------------------
# Histogram
# ------------------------------------------------------------------------------

puts [format "hold_histogram: %s worst FF hold %.1f ps" $name [expr {[sta::worst_slack_scene fast min] * 1e12}]]
foreach limit {2 5 10 12 15 18 20} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit]
  puts "hold_histogram: $name FF hold endpoints under $limit ps: [llength $paths]"
}
